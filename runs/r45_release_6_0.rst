r45 to r47: the fold and the status halt at every level, and release 6.0
=========================================================================

Run r45 signed every level off with ``RECORD=--record`` from a clean clone beside the lock, with an empty HOME, and
renewed ``runs/signoff.csv`` (commits 2b025d6 and, for the derivative, 5290c63). It ran in three passes on one build folder, since the layouts are
deterministic and each pass rebuilt only what its commit changed:

- Pass 1, commit 7fb233b, ``make -j2 signoff CORES=6 RECORD=--record``: ``fbd_130`` passed; ``fbd_eco`` failed the
  ``equiv`` and ``rtl`` items on ``u_label.current_read``, and make stopped::

      FAIL  equiv        5 of 6 items passed, 416 s
              fail registers: 1 of 8888 registers' next states differ from the synthesised netlist: u_label.current_read
      SIGNOFF FAIL fbd_eco (not signed off): 29 passed; failed: equiv, rtl; not applicable: rebuilt, levels, record

  The ECO change list had read the base net ``_02118_`` by its synthesized name, the inverse of
  ``u_label.stage_valid[5]``, but the base layout's repair had put an inverting rebuffer (``rebuffer3255``) ahead of the
  inverter that drives it, so in the layout ``_02118_`` carries ``stage_valid[5]`` itself. The change list now reads
  only ports, registers and macro outputs of the base (commit 4ec05bf); ``signoff --only equiv`` then passed on the
  trial build of ``fbd_eco``.
- Pass 2, commit 72c1600, the six other levels: all passed. The derivative's own check ``placement-moves`` failed::

      largest share of other cells moved 35.6% (cts), limit 10.0%
      cts moved 35.6% of the other cells after the tree was built, over the 10.0% limit

  The repair after the clock tree spread the derivative's seed 4 as it had spread seeds 1 to 3 before (run r37), now
  that the netlist changed. Run r41 traced that spread to the repair's own cell moves, so the derivative now runs the
  repair without them, as the hand-off level does (commit 159baed).
- Pass 3, commit 159baed, the derivative alone: SIGNOFF PASS, and the repair after the tree moved 2.4% of the other
  cells, the largest single move 484 um::

      SIGNOFF PASS fbd_2048: 30 passed; not applicable: frozen, rebuilt, levels, record
      largest share of other cells moved 2.4% (cts), limit 10.0%
      tightest global-route area: 92%, limit 95%

::

    SIGNOFF PASS fbd_130: 30 passed; not applicable: frozen, rebuilt, levels, record
    SIGNOFF PASS fbd: 30 passed; not applicable: frozen, rebuilt, levels, record
    SIGNOFF PASS fbd_eco: 31 passed; not applicable: rebuilt, levels, record
    SIGNOFF PASS fbd_130_eco: 31 passed; not applicable: rebuilt, levels, record
    SIGNOFF PASS fbd_compact: 30 passed; not applicable: frozen, rebuilt, levels, record
    SIGNOFF PASS fbd_handoff: 30 passed; not applicable: frozen, rebuilt, levels, record
    pin check: passed on build/fbd_handoff/final/fbd.def
    largest share of other cells moved 4.1% (cts), limit 5.0%
    tightest global-route area: 89%, limit 95%

.. list-table::
   :header-rows: 1

   * - Level
     - Setup slack (ns)
     - Hold slack (ns)
     - Power (mW)
     - IR drop, sign-off / own check
     - Cells placed
     - Final DEF (r45)
   * - ``fbd``
     - +0.880
     - +0.093
     - 44.71
     - 0.038% / 0.050%
     - 54,057
     - d12c6de85d289d93
   * - ``fbd_130``
     - +0.167
     - +0.065
     - 50.19
     - 0.040% / 0.058%
     - 54,737
     - 7839f46a9e1fcc83
   * - ``fbd_eco``
     - +0.886
     - +0.094
     - 42.95
     - 0.038% / 0.050%
     - 54,182
     - b5c3811729cf587c
   * - ``fbd_130_eco``
     - +0.167
     - +0.065
     - 48.22
     - 0.040% / 0.058%
     - 54,864
     - 051433ff05290a85
   * - ``fbd_compact``
     - +0.453
     - +0.093
     - 41.60
     - 0.063% / 0.067%
     - 54,657
     - b40e72b9bc17189b
   * - ``fbd_handoff``
     - +1.041
     - +0.090
     - 42.44
     - 0.031% / 0.050%
     - 55,249
     - 1fa61ff7acfb697d
   * - ``fbd_2048``
     - +0.253
     - +0.089
     - 50.46
     - 0.100% / 0.053%
     - 55,387
     - 51aab105ee2a07ff

The fold's cost shows in the hand-off level: 74 more registers and a larger clock tree (426 buffers above the gates
and 3,030 below, against 360 and 2,827) raise its power from 41.54 to 42.44 mW, 0.06 mW under its 42.5 mW limit
(``runs/power_r45_handoff.rst`` against ``runs/power_r42_handoff.rst``). Its setup slack rose from +0.929 to +1.041 ns.
The base and ECO levels gain setup slack at 115 MHz (+0.880 against +0.737 ns at ``fbd``), keep it at 130 MHz
(+0.167 ns, the SRAM read paths), and their sign-off IR drop falls from 0.13% to 0.038% at ``fbd_eco`` with the
hand-off level's straps, whose single VDD strap feeds the west strip. The compact level lost setup slack (+0.453
against +0.953 ns) and holds its route margin (92%). The ECO adds 89 cells to ``fbd`` and 92 to ``fbd_130``, reads 26
base nets and copies 61 gates, and moves, removes or resizes no base cell (sign-off ``frozen``).

The kit's extra DRC rules passed on the hand-off level's GDS of r45 (``make drc-extra HANDOFF=1``, 5,217 s, beside
the other runs)::

    PASS  drc          3 of 3 items passed, 5217 s

Not run in r45: the kit's extra DRC rules on levels other than the hand-off level. The duplication tables of every
level were written again from r45's stage reports (``make duplication-table``).

Release runs r46 and r47
------------------------

The release runs signed every level off again under the release bars (``RELEASE=--release``), from clean clones beside
the lock with an empty HOME, against the figures that r45 recorded:

- Run r46, a clone of commit 2b025d6, ``make -j2 signoff CORES=6 RELEASE=--release``: ``fbd_130``, ``fbd_eco`` and
  ``fbd_130_eco`` passed with their views and own checks. Make then started the derivative at that commit's settings,
  which r45 had shown to fail its moves check, so that job was stopped. The same clone, brought to commit 5290c63
  (which changes only the derivative's settings, documents and records), then ran ``make -k -j3 signoff-115
  signoff-compact signoff-handoff CORES=5 RELEASE=--release`` and ``make HANDOFF=1 pins-eco`` for the other three
  levels.
- Run r47, a clone of commit 5290c63, ``make signoff-2048 CORES=6 RELEASE=--release``: the derivative.

Every final DEF equals r45's (table above), so r45's figures and the kit's extra DRC rules on the hand-off level's GDS
hold for the release.

::

    SIGNOFF PASS fbd_130: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS fbd_eco: 32 passed; not applicable: rebuilt, levels
    SIGNOFF PASS fbd_130_eco: 32 passed; not applicable: rebuilt, levels
    SIGNOFF PASS fbd_compact: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS fbd_handoff: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS fbd: 31 passed; not applicable: frozen, rebuilt, levels
    pin check: passed on build/fbd_handoff/final/fbd.def
    SIGNOFF PASS fbd_2048: 31 passed; not applicable: frozen, rebuilt, levels

Every view check and own check passed at every level in r46 and r47 (the ``make`` of each pass ended with exit 0, the
first pass's apart from the stopped derivative). r46 took 97 minutes with its restart, beside r47 (41 minutes) and
beside CI. ``.ci/run`` passed from a clean clone of commit 2b025d6 with an empty HOME in 19 minutes 24 seconds,
beside r46, and from a clean clone of 5290c63 in 10 minutes 30 seconds.
