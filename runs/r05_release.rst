r05: release 1.0
================

Two runs make the release record, both on the layout of run r04 (the routed DEF is the same file, and the GDS differs only in
its time stamps).

The kit's extra DRC rules
-------------------------

The whole sign-off leaves the kit's extra rules out at this size, so they ran once on their own with ``make drc-extra``
(``signoff/fbd_drc_extra.toml``, ``--only drc``) on the GDS built from the layout of commit 78ee59e, which r04 rebuilt
unchanged. 62 minutes.

.. code-block:: text

    PASS  drc          3 of 3 items passed, 3706 s
      gds/wires  0 shapes of the database are missing from the GDS
      gds/cells  0 cells differ between the GDS and the database
      deck       ran 862 KLayout rules

The whole sign-off ran 590 rules, so 272 extra rules ran here, with no marker. Density was not checked.

Release run
-----------

``make signoff RELEASE=--release`` from a clean clone of the release commit d4479f5, which builds the layout to GDS, runs the
sign-off command with ``--release``, the view checks and the own checks. 25 minutes.

.. code-block:: text

    PASS  bench        16 of 16 items passed
    PASS  mutants      2 of 2 items passed
    PASS  equiv        6 of 6 items passed
    PASS  slack        36 of 36 items passed
    PASS  electrical   19 of 19 items passed
    PASS  ir           2 of 2 items passed
    PASS  lvs          12 of 12 items passed
    PASS  drc          3 of 3 items passed
      note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  goals        2 of 2 items passed
    PASS  record       16 of 16 items passed
    SIGNOFF PASS fbd: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every figure equals r04's (setup +0.998 ns, hold +0.085 ns, 52,260 placed cells, 53.6 mW, IR 0.05%, die 2.744 mm2), and
the record check holds them to ``runs/signoff.csv``. The view checks, the clock report, the routed stage report (spread
0.207 ns) and the own checks passed in the same run: scan shift through nine chains, the four-state reset run and TopMetal2,
each with its bad case refused. Nothing is on the pending list.
