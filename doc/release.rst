Portico-FBD release notes
=========================

Release 4.0
-----------

Release 4.0 adds ``fbd_2048``, the 115 MHz grade's function on rows of 2,048 pixels for a wider detector line, built
from the same RTL under the define ``FBD_2048`` with the kit's 1024-word two-port macros and a sixth macro, M5, for the
columns' top bits. The five released levels keep their RTL, netlists and layouts: their synthesized netlists are
byte-identical to release 3.1's, and their final DEFs rebuild to release 3.1's checksums. Run r39, ``make signoff
RELEASE=--release`` from a clean checkout of commit 24f592d, signed off all six levels in 100 minutes, and the kit's
extra DRC rules passed on the derivative's GDS.

Changes:

- The derivative counts 1,024 beats a row with 10-bit addresses, 12-bit areas, 11-bit columns and 15-bit row and
  sequence fields; the blob record keeps 64 bits in a new layout, and the latency is one row plus 24 cycles. The
  interface note's section *2,048-pixel derivative* gives every figure that changes.
- The model takes the row length, and the derivative has benches and cases of its own (twelve cases in ten runs,
  478,459 core cycles), written from the locked ones, with seven planted faults. The released cases stay
  byte-identical.
- Six macros in two strips (plan B of two judged to the routed layout), the outline derived from the frozen RTL
  (3,609,088 um2 against 3.70 mm2), capture registers held within 60 um of the macros' read pins, every read clock
  bounded against its capture registers, TopMetal1 straps centred on the global router's gcell boundaries, and the
  compact level's production practice with a spare pool that also covers the core's sparse corners.
- The flow takes the level's macros, defines and benches from its design file, lays out any number of macros per
  strip, and reports each macro's clock lead and read-path slack. The shared sign-off settings are split so that a
  level with other macros can use them.

.. list-table::
   :header-rows: 1

   * - Item
     - Limit or goal
     - ``fbd_2048`` (r38)
   * - row cycles, workload
     - at most 1,024
     - 1,024
   * - die
     - at most 3.70 mm2
     - 3,609,088 um2
   * - power, workload at 8.70 ns, ``delay`` 0 (``delay`` 1)
     - at most 52.0 mW
     - 50.70 mW (51.43 mW)
   * - setup slack, slow corner
     - positive
     - +0.338 ns
   * - hold slack, fast corner
     - at least the flow's 0.05 ns margin
     - +0.079 ns
   * - worst read-path slack of the 1024-word macros
     - positive, read clocks bounded
     - +0.343 ns (M0)
   * - static IR drop, sign-off and own check
     - 3% per rail
     - 0.042%, 0.052%
   * - tightest global-route area after the router's iterations
     - at most 95%
     - 89%
   * - coverage, mutants
     - 90%; 26 of 30 and 14 of 20
     - 99.8% of lines, 99.1% of branches; 27 of 30, 19 of 20 (r39)

Open at this release: the items of release 3.1; in the derivative the wrap of the 15-bit sequence field is untested,
four mutants survive within the bars for the reasons in the test notes, the repair after the tree moves some single inverters by hundreds of microns for
a cause inferred and not confirmed, and why seeds 1 to 3 let that repair spread a third of the cells is not known.
Records: r36 to r39.

Release 3.1
-----------

Release 3.1 makes the compact level ready for tape-out with the same function, constraints, outline and macro places.
Its clock tree is now built on the places it keeps: no stage after the tree places every cell again, and no register,
clock gate or tree buffer moves once the tree stands. The tree is cheaper, the route stage has a stated margin, and the
two static IR figures are reconciled. Run r35, ``make signoff RELEASE=--release`` from a clean checkout of commit
a1eaa6d, signed off all five levels in 109 minutes; the four levels of release 2.1 rebuilt to their final DEFs, and the compact
level to run r34's. ``clk`` and ``rst_n`` stand 4.8 um apart in the compact level, and its TopMetal1 straps 0.62 um
further east, so its LEF view changes there.

Changes:

- The repair after the clock tree placed every cell again because the label table's logic below M4 asked more tracks
  than the die has (103% after placement, 112% after the tree). The compact placement now aims at 85% of the routing
  capacity where routes crowd, and the registers, clock gates and tree buffers are fixed once the tree is built. A
  new own check, ``make placement-moves``, fails when a sink or tree cell moves after the tree or a stage moves over
  10% of the other cells. None of the four released levels carries that placement of every cell in its logs.
- The pin-edge bands, which the detailed placer took as hard blockages and left empty with cells piled at 90 to 100%
  density against them, are drawn as blocked rows; the TopMetal1 straps are shifted by 0.62 um. The first global
  route's overflow fell from 3,408 tracks on 1,670 gcell edges to 1,146 on 886, placer seeds 1 to 4 route, and the
  route stage keeps its tightest area at or under 95% (``make route-margin``; 90% in r34).
- The clock tree uses buf_2 to buf_8 with a buf_8 root instead of buf_16: clock network 9.14 mW against 9.90, and the
  compact level's power 41.42 mW against release 3.0's 42.14, within the release's goal of 41.6 mW.
- The own slow-corner IR check took its wire resistances from the platform's RC script, ten times Metal1's sheet
  resistance; it now takes the technology LEF's and agrees with hand calculations within 10%. The sign-off's figures
  depart from the hand calculations on the strips worked; the integration notes give the higher figure of each level.
- A synchronizer's second stage is placed beside its first in the compact level, the power estimate classes spare
  flops as logic, the clock report counts tree buffers above and below the gates by size, and ``make spare-room``
  reports the cell density beside each spare group.
- A review before the level's sign-off found cases E-1 to E-17; the faults are fixed.

.. list-table::
   :header-rows: 1

   * - Item
     - Goal
     - ``fbd_compact`` 3.0 (r19)
     - ``fbd_compact`` 3.1 (r34)
   * - power, workload run
     - at most 41.6 mW (release goal; limit 44.0 mW)
     - 42.14 mW
     - 41.42 mW
   * - setup slack, slow corner, 8.70 ns
     - positive
     - +0.965 ns
     - +0.953 ns
   * - hold slack, fast corner
     - at least the flow's 0.05 ns margin
     - +0.076 ns
     - +0.090 ns
   * - clock sinks moved after the tree
     - none beyond a legalization step
     - 8,466, up to 113 um
     - none
   * - first global route, overflow and tightest area after the router's iterations
     - tightest area at most 95%
     - 3,408 tracks on 1,670 edges; 90%
     - 1,146 tracks on 886 edges; 90%
   * - clock insertion mean and spread, sign-off skew
     -
     - 1.694 ns, 0.332 ns, 0.209 ns
     - 2.232 ns, 0.297 ns, 0.237 ns
   * - static IR drop, sign-off (typical) and own check (slow)
     - 3% per rail
     - 0.048%, 0.061% (own check as corrected)
     - 0.072%, 0.055%
   * - ``clk`` to ``rst_n``
     - at least 4.2 um
     - 3.84 um
     - 4.80 um

Open at this release: the items of release 2.1; in the compact level how the strap shift helps routing, and a buffer
between a synchronizer's stages after placement is not checked on the final netlist; the sign-off's static IR figures
depart from hand calculations (``tool:``); the released levels keep ``clk`` and ``rst_n`` 3.84 um apart. Records: r21
to r35.

Release 3.0
-----------

Release 3.0 adds ``fbd_compact``, a cost-down layout of the 115 MHz grade that carries release 2.1's function in a die
of 2,299,806 um2, 16.2% under the 2.744 mm2 outline, with a pool of spare cells for metal-only ECOs. Run r20, ``make
signoff RELEASE=--release`` from a clean checkout of commit b3a66e8, signed off all five levels, and every view check
and own check passed at each. The four levels of release 2.1 rebuilt to final DEFs equal to release 2.1's, and the
compact level to run r19's. The kit's extra DRC rules passed on the compact layout. Nothing at the ports changes, but
the compact level's outline, pin places and macro places are its own.

Changes:

- A level of its own, ``make COMPACT=1``, with ``signoff/fbd_compact.toml`` and its locked limits: die area at most
  2,300,000 um2 and power at most 44.0 mW besides the 115 MHz grade's limits. Its settings
  (``flow/settings_compact.tcl``) override the shared ones: a core of 1823.52 x 1224.72 um (68.1% at placement start),
  the macro plan, the placement density and the spare pool.
- The floorplan groups the macros by the unit that reads them: both row buffers side by side on the south edge, the
  label table and label memory on the north edge, co-registration's memory at the north-west corner. Three plans were
  compared at placement, global route and the sign-off's power (runs r16 to r19).
- 48 spare groups of common gates and one scan flop with reset, 528 cells with their ties, placed after global placement
  to cover the core and lie denser in the label table, the median window and the dividers, held in place once
  legalized, and checked for a reach of 250 um to every cell after placement and on the final layout.
- Two reviews of the compact plan (C-1 to C-18, D-1 to D-11). Review row R6-6 of release 2.1 is corrected: M3's write
  enable carries the skip; its finding stands.
- Shared scripts gained parameters only: the macro plan and a level's settings file, the north strip's gaps in a narrow
  core, the spare pool, and the scan checks' spare pattern. The four levels of release 2.1 rebuild to their final DEFs.
- A new own check at every level, ``make ir-slow``: the static IR drop at the slow corner, which the sign-off command
  prices at the typical corner (0.27% to 0.39% over the five levels).

.. list-table::
   :header-rows: 1

   * - Item
     - Specification
     - ``fbd_eco`` (r15, r20)
     - ``fbd_compact`` (r19, r20)
   * - die
     - at most 2,300,000 um2 (compact)
     - 2021.76 x 1357.02 um, 2,743,569 um2
     - 1843.68 x 1247.40 um, 2,299,806 um2
   * - core, aspect, utilization at placement start and final
     - about 1.5:1
     - 2001.60 x 1334.34 um, 1.50, 56.8%, 60.2%
     - 1823.52 x 1224.72 um, 1.49, 68.1%, 72.6%
   * - core clock, slow corner
     - 8.70 ns
     - setup slack +0.713 ns
     - +0.965 ns
   * - hold, fast corner
     - 0.05 ns uncertainty
     - +0.088 ns
     - +0.076 ns
   * - power, workload run
     - at most 44.0 mW
     - 42.7 mW
     - 42.1 mW
   * - static IR drop, typical corner (sign-off) and slow corner (own check)
     - 3% per rail
     - 0.13%, 0.27%
     - 0.05%, 0.39%
   * - cells placed (spare)
     - 62,000 ceiling
     - 51,545 (0)
     - 52,391 (528)
   * - decomposition stage spread
     - within 1.5 ns
     - 0.19 ns
     - 0.16 ns

Open at this release: the items of release 2.1, and in the compact level a clock tree built before the clock tree
stage's re-placement and a first global route that needs the router's iterations (review D-8). Records: r16 to r20.

Release 2.1
-----------

Release 2.1 writes the label memory M3 only where a word changes, as a functional ECO on the routed layouts of
release 2.0 in both grades. The hand-off levels are ``fbd_130_eco`` and ``fbd_eco``. The base levels ``fbd_130`` and
``fbd`` build from the unchanged RTL, constraints and layout scripts and keep release 2.0's figures. Run r15, ``make
signoff RELEASE=--release`` from a clean checkout of commit eb95606, signed off all four levels, and every view check
and own check passed at each. The kit's extra DRC rules passed on both ECO layouts. Nothing at the ports changes.

Changes:

- One RTL patch (``eco/m3_write_skip.patch``) skips M3's write of a word when the read of the same word at the previous
  beat was made and returned the word to be written (design review R4-11). It adds 28 registers. A fresh review found
  no functional fault in it (R6-1 to R6-14); its findings on the ECO stage are fixed.
- ``make ECO=1`` patches a copy of the RTL, synthesizes it with the block's settings, compares the netlist with the
  base's by random-pattern values of every net, and takes the changed logic into the base's final database. New cells
  go into free sites with every base cell locked, new registers join scan chain 6 and clock leaves beside their
  drivers, the changed nets are routed incrementally, and the repair touches only the new cells and nets.
- Sign-off configurations ``signoff/fbd_130_eco.toml`` and ``signoff/fbd_eco.toml`` with the locked limits, a
  ``[frozen]`` table against the base's final layout, power goals of release 2.0's figures less 0.5 mW, and three
  planted faults of the skip. A new case, ``reset_word0``, runs beside ``resets`` in the ECO levels.
- CI also runs the 130 MHz ECO level's lock, design and testbench checks on the patched RTL.

.. list-table::
   :header-rows: 1

   * - Item
     - Specification
     - 2.0, 130 MHz (r11)
     - 2.1, 130 MHz ECO (r15)
     - 2.0, 115 MHz (r11)
     - 2.1, 115 MHz ECO (r15)
   * - core clock, slow corner
     - 7.69 ns or 8.70 ns
     - setup slack +0.168 ns
     - +0.168 ns
     - +0.737 ns
     - +0.713 ns
   * - hold, fast corner
     - 0.05 ns uncertainty
     - +0.094 ns
     - +0.094 ns
     - +0.088 ns
     - +0.088 ns
   * - power, workload run
     - at most 49.4 or 44.0 mW (ECO levels)
     - 49.9 mW
     - 47.9 mW
     - 44.5 mW
     - 42.7 mW
   * - M3 writes in 512 cycles, M3 power
     -
     - 428, 3.79 mW
     - 21, 1.65 mW
     - 432, 3.40 mW
     - 21, 1.48 mW
   * - cells placed
     - 62,000 ceiling
     - 52,107
     - 52,210
     - 51,441
     - 51,545
   * - static IR drop
     - 3% per rail
     - 0.06%
     - 0.06%
     - 0.13%
     - 0.13%
   * - decomposition stage spread
     - within 1.5 ns
     - 0.53 ns
     - 0.53 ns
     - 0.19 ns
     - 0.19 ns

Open at this release: the short-row closing latency (R3-6), two mutants that no case can separate from the design,
the snapshot wait after a core reset (R4-6), the 130 MHz grade's margin on the SRAM read paths, the IR step's cause in
the 115 MHz grade, and corner parasitics that rest on scaled nominal extraction. Records: r13, r14 and r15.

Release 2.0
-----------

Release 2.0 adds a 130 MHz speed grade of ``fbd`` in the released outline, with the same function, ports, cycle counts,
macro places and supply grid, and keeps the 115 MHz grade signed off from the same commit. Run r12, ``make signoff
RELEASE=--release`` from a clean checkout of commit 2cc5e4c, signed off both grades with the figures recorded by run
r11. The locked testbench and cases pass unchanged on both grades, beside five new cases.

Changes:

- A sign-off configuration for each grade (``signoff/fbd_130.toml``, ``signoff/fbd.toml``) with the shared settings in
  one file, and one constraint file for each grade's period. ``make GRADE=130`` and ``make GRADE=115`` build the
  grades, and ``make signoff`` signs off both.
- The closure scan holds its last member decoded by halves, which took the only failing path at 7.69 ns (-0.087 ns in
  r09) to +0.25 ns. The search finds the same member in the same cycle; a fresh review found no functional fault
  (design review R5-1 to R5-13).
- The repair after routing repairs setup on the extracted wires before hold.
- New cases for the paths that no locked case exercised (design review R4-6, R4-8, R4-9, R4-12), each seen to fail on
  its planted fault in every sign-off run, and the workload at 7.69 ns for the 130 MHz grade's power.

.. list-table::
   :header-rows: 1

   * - Item
     - Specification
     - Release 1.1 (r08)
     - 2.0, 130 MHz (r11)
     - 2.0, 115 MHz (r11)
   * - core clock, slow corner
     - 8.70 ns or 7.69 ns
     - setup slack +0.567 ns
     - +0.168 ns
     - +0.737 ns
   * - hold, fast corner
     - 0.05 ns uncertainty
     - +0.092 ns
     - +0.094 ns
     - +0.088 ns
   * - power, workload run
     - at most 48.0 mW (115 MHz), 54.0 mW (130 MHz)
     - 45.0 mW
     - 49.9 mW
     - 44.5 mW
   * - scan shift and ring clock
     - 25 MHz
     - setup slack +7.31 ns
     - +6.51 ns
     - +7.45 ns
   * - throughput
     - one row per 512 cycles
     - 512 cycles
     - 512 cycles
     - 512 cycles
   * - decomposition stage balance
     - within 1.5 ns
     - 0.32 ns
     - 0.53 ns
     - 0.19 ns
   * - outline
     - fixed at RTL freeze
     - die 2.744 mm2, 56.7%
     - die 2.744 mm2, 57.0%
     - die 2.744 mm2, 56.8%
   * - static IR drop
     - 3% per rail
     - 0.11%
     - 0.06%
     - 0.13%
   * - cells
     - 62,000 ceiling
     - 41,544, 51,641
     - 42,206, 52,107
     - 41,538, 51,441

Each grade's hand-off views are the set of release 1.0, in the grade's own folder. The kit's extra DRC rules
(``make drc-extra``, 862 rules) passed on both layouts.

Release 1.1
-----------

Release 1.1 lowers the power of ``fbd`` in the workload run from 53.6 mW to 45.0 mW, below the 48.0 mW that it aims at,
and keeps every target of release 1.0. The figures come from run r08, ``make signoff RELEASE=--release`` from a clean
checkout of commit 7aaa4cd, with the figures recorded by run r07. The testbench and its cases are those of release 1.0
and pass unchanged.

Changes:

- The label table's six state vectors have a clock gate for every vector and group of 16 labels (96 gates), opened only
  by the events that can change a bit of the group. Assertions in the RTL check every cycle that a closed gate holds back
  no change, and ``make gate-proof`` proves it for any state and input. A fresh review of every clock gate and SRAM enable
  found no fault (design review R4-1 to R4-16).
- Decap cells stand beside the clock tree's drivers (2,525 cells), placed before detailed routing. The sign-off's DRC and
  the kit's extra rules (``make drc-extra``, 862 rules) found no marker.
- ``make power-record`` and ``make power-estimate`` report power by class, clock tree region, unit and SRAM, from the
  sign-off's report and from the flow's own estimate at placement, after the clock tree and on the final layout.

.. list-table::
   :header-rows: 1

   * - Item
     - Specification
     - Release 1.0 (r05)
     - Release 1.1 (r08)
   * - power, workload run
     - at most 48.0 mW (1.1)
     - 53.6 mW
     - 45.0 mW
   * - core clock, slow corner
     - 8.70 ns
     - setup slack +0.998 ns
     - +0.567 ns
   * - hold, fast corner
     - 0.05 ns uncertainty
     - +0.085 ns
     - +0.092 ns
   * - scan shift and ring clock
     - 25 MHz
     - setup slack +7.66 ns
     - +7.31 ns
   * - throughput
     - one row per 512 cycles
     - 512 cycles
     - 512 cycles
   * - decomposition stage balance
     - within 1.5 ns
     - 0.21 ns
     - 0.32 ns
   * - outline
     - fixed at RTL freeze
     - die 2.744 mm2, 56.8% at placement start
     - die 2.744 mm2, 56.7%
   * - static IR drop
     - 3% per rail
     - 0.05%
     - 0.11%
   * - cells
     - 62,000 ceiling
     - 42,356 at synthesis, 52,260 placed
     - 41,544, 51,641

The hand-off views are the same set as in release 1.0. Open items are those of release 1.0, plus the paths that no
locked case exercises (design review R4-6, R4-8, R4-9, R4-12) and the power steps that were planned but not made
(*Portico-FBD power*, Results).

Release 1.0
-----------

Release 1.0 hands over ``fbd``, the foreign-body detection block of the inspection chip, on IHP SG13G2 at 115 MHz: co-registration,
decomposition into thickness and Zeff codes, the 3 x 5 median background, detection and single-pass labeling, with five two-port
SRAMs. The figures below come from run r05, ``make signoff RELEASE=--release`` from a clean checkout of commit d4479f5, and equal
those of run r04 at commit d079af9; the run records in ``runs/`` give the reports behind them.

Figures of release 1.0
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Specification
     - Release 1.0
   * - core clock, slow corner
     - 8.70 ns
     - setup slack +0.998 ns
   * - hold, fast corner
     - 0.05 ns uncertainty
     - +0.085 ns
   * - scan shift and ring clock
     - 25 MHz
     - setup slack +7.66 ns in ``shift``
   * - throughput
     - one row per 512 cycles
     - 512 cycles
   * - decomposition stage balance
     - within 1.5 ns
     - 0.21 ns, routed
   * - outline
     - 1.5:1 at 56%, fixed at RTL freeze
     - die 2021.76 x 1357.02 um (2.744 mm2), 56.8% at placement start
   * - static IR drop
     - 3% per rail
     - 0.05%
   * - cells
     - 31,000 estimated, 62,000 ceiling
     - 42,356 at synthesis, 52,260 placed
   * - power, workload run
     -
     - 53.6 mW

The whole sign-off gave SIGNOFF PASS in run r04 and again in the release run r05 with the release bars, with nothing on the
pending list. The kit's extra DRC rules, which the whole run leaves out at this size, ran once on the same layout and found
no marker (862 rules, 62 minutes).

Hand-off views
~~~~~~~~~~~~~~

``make views`` writes every view from the final database into ``build/fbd/views/``, and ``make view-checks`` checks each against
what it stands for. The integration notes list how each is made and checked.

- GDS (``make gds``), LEF abstract, Liberty at the slow and the fast corner
- final netlist, SPEF for the slow and the fast corner
- SDC for ``func`` and ``shift``

Open items and known limits of release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- After a short row that ends in a gap, and at the end of a frame, the last results of the row before it leave only at
  the next row start (design review case R3-6); the interface states the rule.
- A result row of fewer than 8 beats is not connected to the next for labeling, so a blob that crosses such a row gives two
  records. Judging near short rows has no time bound.
- The crossing bounds are stated at the nominal clock periods, with formulas for other periods.
- The corner SPEFs and the timing views rest on the kit's nominal extraction rules scaled by the sign-off command's corner
  factors, and the fast SRAM views are characterized at -55 C against -40 C for the cells. These figures are estimates.
- Two mutants survive; each is shown unobservable under the interface in the test notes.
