Portico-FBD release notes
=========================

Release 6.0
-----------

Release 6.0 mends two faults of the RTL that every level is built from, and lays every level out again.

- Labeling: a label that merges into another is now folded into its survivor and freed once nothing names it, while
  judging is idle, instead of staying allocated until its blob is judged. Long objects with many merges no longer take
  all 255 labels: ten lines with 80 teeth each and a diagonal wire three pixels wide, which lost 590 and 5 labels and
  were cut into several records, now give 45 and 43 records with no label lost (case ``merges``). The interface states
  when a merged label comes back (*Blob records*).
- Status: the first snapshot after a core reset waits for the ring side through a halt that the ring side reports,
  instead of a fixed eight core cycles, which let the ring side copy the snapshot register 1 to 2 ns after it changed
  with the ring clock at 50 or 60 ns. The timed testbench of ``make snapshot-sim`` checks the order of every copy and
  change at seven clock pairs through 625 resets each.
- The interface note gets seven corrections (snapshot age 11 Tr + 6 Tc, status valid after the later release, a
  tuser mismatch after the 512th beat, ``min_area`` 4,095, when a record is queued, the row field, the first sampling
  edge after a reset, when each counter counts) and states the ring clock's lower limit for the status crossing.
- The base levels place routability-driven and take the hand-off level's TopMetal1 strap rule, since the fold's
  cells overflowed their first layouts. The supply pins of ``fbd``, ``fbd_130``, ``fbd_eco`` and ``fbd_130_eco``
  therefore move (integration notes, *Release 6.0*). The ECO change list now copies every gate of its cones back to
  registers, since the layout's repair can leave a synthesized net name on other logic.

Run r45 recorded the figures of all seven levels with SIGNOFF PASS at each, from a clean clone beside the lock with an
empty HOME (``fbd_130`` at commit 7fb233b, the derivative at 159baed, the others at 72c1600). Release runs r46 and r47
gave SIGNOFF PASS at all seven levels under the release bars, with every view check and own check passed and final DEFs
equal to r45's (``fbd_130``, ``fbd_eco`` and ``fbd_130_eco`` at commit 2b025d6, the other four at 5290c63, which
changes only the derivative's settings besides documents and records; ``runs/r45_release_6_0.rst``). The kit's extra
DRC rules passed on the hand-off level's GDS in 5,217 s. The trial layouts before them are run r44.

.. list-table::
   :header-rows: 1

   * - Level (r45)
     - Setup slack, slow corner
     - Hold slack, fast corner
     - Power, workload run
     - Static IR drop (sign-off)
     - Cells placed
     - Release 5.0 setup, power
   * - ``fbd_handoff``
     - +1.041 ns
     - +0.090 ns
     - 42.44 mW (limit 42.5 mW)
     - 0.031%
     - 55,249
     - +0.929 ns, 41.54 mW
   * - ``fbd_130_eco``
     - +0.167 ns
     - +0.065 ns
     - 48.22 mW (target 49.4 mW)
     - 0.040%
     - 54,864
     - +0.168 ns, 47.93 mW
   * - ``fbd``
     - +0.880 ns
     - +0.093 ns
     - 44.71 mW
     - 0.038%
     - 54,057
     - +0.737 ns, 44.48 mW
   * - ``fbd_130``
     - +0.167 ns
     - +0.065 ns
     - 50.19 mW
     - 0.040%
     - 54,737
     - +0.168 ns, 49.89 mW
   * - ``fbd_eco``
     - +0.886 ns
     - +0.094 ns
     - 42.95 mW (target 44.0 mW)
     - 0.038%
     - 54,182
     - +0.713 ns, 42.73 mW
   * - ``fbd_compact``
     - +0.453 ns
     - +0.093 ns
     - 41.60 mW (limit 44.0 mW)
     - 0.063%
     - 54,657
     - +0.953 ns, 41.42 mW
   * - ``fbd_2048``
     - +0.253 ns
     - +0.089 ns
     - 50.46 mW (limit 52.0 mW)
     - 0.100%
     - 55,387
     - +0.338 ns, 50.70 mW

The fold adds about 1,800 cells at synthesis (43,577 at 8.70 ns against 41,796) and 74 registers. The hand-off level's
power rose by 0.90 mW, 0.58 mW of it in its clock network (power record of r45), and stands 0.06 mW under its limit,
over release 5.0's goal of 42.0 mW. The compact level's 41.60 mW is 0.002 mW over release 3.1's goal of 41.6 mW, under
its limit. Run r45's levels and the final DEFs of r46 are in the run record.

Release 5.0
-----------

Release 5.0 adds ``fbd_handoff``, the 115 MHz grade laid out afresh at the released outline (die 2021.76 x 1357.02 um)
from release 2.1's RTL, with a spare pool, a clock tree held on its places once it is built, a stated route margin and
a tree of buf_2 to buf_8. It takes over from ``fbd_eco`` as the 115 MHz hand-off, and ``fbd_130_eco`` stays the 130
MHz hand-off. The six released levels keep their RTL, netlists and layouts: with the changed shared scripts they rebuilt to release
4.0's final DEFs. Run r43, ``make -j2 signoff RELEASE=--release`` from a clean checkout of commit 1381772 beside the
lock, gave SIGNOFF PASS at all seven levels in 130 minutes, with every view check and own check passed, and the kit's
extra DRC rules passed on the hand-off level's GDS in 3,457 s (final DEF equal to r43's).

Changes:

- A level of its own, ``make HANDOFF=1``, with ``signoff/fbd_handoff.toml`` and its locked limits: the 115 MHz grade's
  limits with the die at most 2,744,000 um2 and power at most 42.5 mW in the workload run (release goal 42.0 mW). Its
  settings (``flow/settings_handoff.tcl``) keep the 115 MHz grade's outline and macro strips, and take the compact level's and the derivative's practice: ``clk`` and ``rst_n`` ten tracks apart, the TopMetal1
  straps on gcell boundaries with a single VDD strap for the west strip, routability-driven placement, placer seed 3
  and the repair before detailed routing without its own cell moves.
- The compact level's production practice at the released outline: 572 spare cells in 52 groups, the
  registers, clock gates and tree buffers held in place once the tree is built, a tree of buf_2 to buf_8, and a route
  stage whose tightest global-route area stays at or under 95% (``make placement-moves``, ``make route-margin``).
- CI runs the hand-off level's lock, design and testbench checks and its flow through scan stitching with the floorplan
  check and the early sign-off, and ``make signoff`` signs it off beside the other six levels.

.. list-table::
   :header-rows: 1

   * - Item
     - Limit or goal
     - ``fbd_eco`` (r15)
     - ``fbd_handoff`` (r42, reproduced by r43)
   * - setup slack, slow corner, 8.70 ns
     - positive
     - +0.713 ns
     - +0.929 ns
   * - hold slack, fast corner
     - at least the flow's 0.05 ns margin
     - +0.088 ns
     - +0.092 ns
   * - power, workload run
     - at most 42.5 mW (release goal 42.0 mW)
     - 42.7 mW
     - 41.54 mW
   * - die
     - at most 2,744,000 um2
     - 2,743,569 um2
     - 2,743,569 um2
   * - clock sinks moved after the tree
     - none
     - not measured (base ``fbd``: 856)
     - none
   * - tightest global-route area after the router's iterations
     - at most 95%
     - 104% (base ``fbd``)
     - 88%
   * - spare cells
     - about 1% of placed cells
     - none
     - 572 (1.1%), farthest cell 208 um from a spare flop
   * - static IR drop, sign-off (typical) and own check (slow)
     - 3% per rail
     - 0.13%, 0.045% (r35)
     - 0.030%, 0.043%
   * - decomposition stage spread
     - within 1.5 ns
     - 0.19 ns
     - 0.165 ns
   * - cells placed
     - 62,000 ceiling
     - 51,545
     - 53,140

Open at this release: the items of release 4.0, and for the hand-off level the trigger of the repair's cell-move
pass, the single cells that the repair still moves by hundreds of microns, the supply pins and IR nodes that no check
compares, the strap rule's split on one placement, and the two power levers not tried. Records: runs r40 to r43, the
power record of r42 and the register duplication table of the hand-off level.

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

Figures of release 5.0's levels
-------------------------------

Release 6.0 laid every level out again, so its figures are those of the table under *Release 6.0*, with the run
records r45 and r46. The tables below are release 5.0's and earlier, kept for comparison.

Release 4.0 adds ``fbd_2048`` for a detector line of 2,048 pixels: 1,024 beats a row, one row every 1,024 cycles, the
1024-word macros for the row buffers and the label memory, and M5 beside the label table for the columns' top bits
(specification, *2,048-pixel derivative*; runs r36 to r39; review cases DR-11 to DR-14 and F-1 to F-23). Release 3.1
made ``fbd_compact`` ready for tape-out: its clock tree is built on the places it keeps, its tree is cheaper (41.42
mW), its route stage has a stated margin and the two static IR figures are reconciled (runs r21 to r34). Release 3.0
added ``fbd_compact`` (runs r16 to r19). The ECO levels ``fbd_130_eco`` and ``fbd_eco`` were the hand-off at the
released outline up to release 4.0. Release 2.1 writes the label memory M3 only where a word changes (design review
R4-11), as a functional ECO on the routed layouts of release 2.0 (``runs/r15_release_2_1.rst``). The base levels
``fbd_130`` and ``fbd`` still build from the unchanged RTL and constraints with release 2.0's figures. The locked
testbench passes unchanged at every released level. Releases 1.0 (r05, d4479f5), 1.1 (r08, 7aaa4cd), 2.0 (r12,
2cc5e4c), 2.1 (r15, eb95606), 3.0 (r20, b3a66e8), 3.1 (r35, a1eaa6d) and 4.0 (r39, 24f592d) stay rebuildable from
their commits.

Run r39, ``make -j2 signoff RELEASE=--release`` from a clean checkout of the release commit 24f592d beside the lock,
gave SIGNOFF PASS for ``fbd_130``, ``fbd_130_eco``, ``fbd``, ``fbd_eco``, ``fbd_compact`` and ``fbd_2048`` under the
release bars, with the lock compared, and every view check and own check passed at every level in 100 minutes
(``runs/r39_release_4_0.rst``). The five levels released before 4.0 kept their RTL, netlists and layouts: their
synthesized netlists are byte-identical to release 3.1's, and they rebuilt to release 3.1's final DEFs. ``fbd_2048``
rebuilt to run r38's. The kit's extra DRC rules passed on the derivative's GDS (``make drc-extra PIXELS=2048``, 8,260
s, final DEF equal to r39's), and on every other level's layout in earlier releases. At release 4.0, ``make ci`` took
12 minutes from a clean clone with an empty HOME at commit 7402236, and 17 minutes at the release commit 24f592d beside
the release run.

The figures of the four levels of release 2.1 come from run r15 at commit eb95606, which runs r35 (commit a1eaa6d)
and r39 (commit 24f592d) reproduced on equal final DEFs. The IR rows come from r35, whose own check was corrected in
release 3.1. The compact level's figures come from run r34 at commit 0a1b43d, which r35 and r39 reproduced on an equal
final DEF. The derivative's come from r38 and r39 (its table names each). The ECO levels' recorded figures in
``runs/signoff.csv`` are r14's, the base levels' r11's, the compact level's r34's and the derivative's r38's, all met
by r39 within the record's 2%.

130 MHz grade, hand-off level (``fbd_130_eco``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. image:: ../runs/pictures/r15_routed_130_eco.png
   :width: 480
   :alt: Routed layout of the 130 MHz ECO level

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Measured
     - Source
   * - Core clock, slow corner
     - 7.69 ns
     - setup slack +0.168 ns (base +0.168 ns)
     - r15 sign-off
   * - Hold, fast corner
     - 0.05 ns uncertainty
     - hold slack +0.094 ns (flow margin 0.05 ns)
     - r15 sign-off
   * - Ring clock, scan shift
     - 25 MHz
     - setup slack +6.51 ns in ``shift``
     - r15 sign-off
   * - Throughput
     - one row per 512 cycles
     - 512 cycles (``bench_row_cycles``, ``workload_130`` at 7.69 ns)
     - r15 sign-off
   * - Decomposition latency
     - at most 10 cycles
     - 7 cycles
     - specification, testbench
   * - Pixel-to-flag latency
     - one row plus a fixed constant
     - one row plus 5 beats plus 19 cycles, checked on every beat
     - testbench
   * - Decomposition stage balance
     - within 1.5 ns
     - 0.53 ns spread, routed with the shipped SPEF
     - r15 ``make stage-slack-final``
   * - Register duplication table
     - fanout and slack before and after
     - base layout: no register met the criterion (``runs/duplication_130.rst``); the ECO duplicates none
     - r11
   * - Outline
     - the released outline
     - core 2001.6 x 1334.3 um, 60.4% after the ECO; die 2.744 mm2 (goal at most 2.744 mm2)
     - r15 sign-off
   * - Static IR drop
     - 3% per rail
     - 0.06% at the sign-off's typical corner; 0.062% at the slow corner (VSS)
     - r35 sign-off; r35 ``make ir-slow``
   * - Cells
     - 62,000 ceiling
     - 41,898 at synthesis of the patched RTL, 52,210 placed (base 52,107)
     - r15 sign-off
   * - Power
     - at most 49.4 mW in the workload run at 7.69 ns (release 2.0's 49.9 mW less 0.5 mW)
     - 47.9 mW
     - r15 sign-off
   * - ECO
     - no base cell moved, removed or resized; ports, pins, outline and clock tree kept
     - 103 cells added, 0 removed, 0 resized, 0 moved; 191 nets rerouted
     - r15 sign-off (``frozen``)
   * - Layers
     - Metal1 to Metal5 and TopMetal1
     - signals on Metal2 to Metal5; no TopMetal2 shape
     - r15 sign-off, own check
   * - Hand-off views
     - GDS, LEF, Liberty slow and fast, netlist, SPEF, SDC
     - all built by ``make views ECO=1`` and checked by ``make view-checks ECO=1``
     - r15

115 MHz grade, ECO level (``fbd_eco``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``fbd_eco`` was the 115 MHz hand-off level from release 2.1 to release 4.0.

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Measured
     - Source
   * - Core clock, slow corner
     - 8.70 ns
     - setup slack +0.713 ns (base +0.737 ns)
     - r15 sign-off
   * - Hold, fast corner
     - 0.05 ns uncertainty
     - hold slack +0.088 ns (flow margin 0.05 ns)
     - r15 sign-off
   * - Ring clock, scan shift
     - 25 MHz
     - setup slack +7.45 ns in ``shift``
     - r15 sign-off
   * - Throughput
     - one row per 512 cycles
     - 512 cycles (``bench_row_cycles``)
     - r15 sign-off
   * - Decomposition latency
     - at most 10 cycles
     - 7 cycles
     - specification, testbench
   * - Pixel-to-flag latency
     - one row plus a fixed constant
     - one row plus 5 beats plus 19 cycles, checked on every beat, short rows included
     - testbench
   * - Decomposition stage balance
     - within 1.5 ns
     - 0.19 ns spread, routed with the shipped SPEF
     - r15 ``make stage-slack-final``
   * - Register duplication table
     - fanout and slack before and after
     - base layout: no register met the criterion (``runs/duplication.rst``); the ECO duplicates none
     - r11
   * - Outline
     - about 1.5:1 at 56%, fixed at RTL freeze
     - core 2001.6 x 1334.3 um, 1.50:1, 56.8% at placement start, 60.2% after the ECO; die 2.744 mm2 (goal at most 2.744 mm2)
     - r15 sign-off
   * - Static IR drop
     - 3% per rail
     - 0.13% at the sign-off's typical corner (VDD, west strip, see Open work); 0.045% at the slow corner
     - r35 sign-off; r35 ``make ir-slow``
   * - Cells
     - 31,000 estimated, 62,000 ceiling
     - 41,796 at synthesis of the patched RTL, 51,545 placed (base 51,441); by unit in the specification
     - r15 sign-off
   * - Power
     - at most 44.0 mW in the workload run (release 2.0's 44.5 mW less 0.5 mW)
     - 42.7 mW
     - r15 sign-off
   * - ECO
     - no base cell moved, removed or resized; ports, pins, outline and clock tree kept
     - 104 cells added, 0 removed, 0 resized, 0 moved; 238 nets rerouted
     - r15 sign-off (``frozen``)
   * - Layers
     - Metal1 to Metal5 and TopMetal1
     - signals on Metal2 to Metal5; no TopMetal2 shape
     - r15 sign-off, own check
   * - Hand-off views
     - GDS, LEF, Liberty slow and fast, netlist, SPEF, SDC
     - all built by ``make views ECO=1 GRADE=115`` and checked by ``make view-checks ECO=1 GRADE=115``
     - r15

Base levels (``fbd_130``, ``fbd``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The base levels keep release 2.0's figures (``runs/r12_release_2_0.rst``), recorded by run r11. Release 2.0's note
gives their full table.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``fbd_130``
     - ``fbd``
   * - setup slack, slow corner
     - +0.168 ns
     - +0.737 ns
   * - hold slack, fast corner
     - +0.094 ns
     - +0.088 ns
   * - power, workload run
     - 49.9 mW
     - 44.5 mW

115 MHz grade, compact level (``fbd_compact``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Figures come from run r34 at commit 0a1b43d, reproduced by the release run r35.

.. image:: ../runs/pictures/fbd_compact_routed.png
   :width: 480
   :alt: Routed layout of the compact level

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Measured
     - Source
   * - Die area
     - at most 2,300,000 um2
     - 2,299,806 um2 (1843.68 x 1247.40 um); ``fbd``: 2,743,569 um2
     - r34 sign-off
   * - Outline
     - about 1.5:1 (1.4 to 1.6), starting utilization derived
     - core 1823.52 x 1224.72 um, 1.49:1, 68.1% at placement start, 72.4% final
     - r34 floorplan, flow
   * - Core clock, slow corner
     - 8.70 ns
     - setup slack +0.953 ns
     - r34 sign-off
   * - Hold, fast corner
     - 0.05 ns uncertainty
     - hold slack +0.090 ns (flow margin 0.05 ns)
     - r34 sign-off
   * - Ring clock, scan shift
     - 25 MHz
     - setup slack +6.81 ns in ``shift``
     - r34 sign-off
   * - Throughput
     - one row per 512 cycles
     - 512 cycles (``bench_row_cycles``)
     - r34 sign-off
   * - Decomposition stage balance
     - within 1.5 ns
     - 0.14 ns spread, routed with the shipped SPEF
     - r34 ``make stage-slack-final``
   * - Register duplication table
     - fanout and slack before and after
     - criterion derived again; no register met it (``runs/duplication_compact.rst``)
     - r34
   * - Power
     - at most 44.0 mW in the workload run; release 3.1's goal at most 41.6 mW
     - 41.42 mW (clock network 9.14 mW)
     - r34 sign-off
   * - Clock tree on the places it keeps
     - no sink moves after the tree beyond a legalization step
     - no register, clock gate or tree buffer moved after the tree; each later stage moved at most 5.3% of the other cells (median 0.96 um); mean insertion 2.232 ns, spread 0.297 ns, sign-off skew 0.237 ns
     - r34 ``make placement-moves``, ``make clock-report``, sign-off
   * - Route margin
     - no overflow; tightest global-route area at most 95% after the router's iterations
     - 90%; first pass 1,146 tracks over on 886 gcell edges; placer seeds 1 to 4 route
     - r34 ``make route-margin``; r33
   * - Static IR drop
     - 3% per rail
     - 0.072% (0.86 mV, VDD, west strip) at the sign-off's typical corner; 0.055% (0.60 mV, VSS) at the slow corner
     - r34 sign-off; r34 ``make ir-slow``
   * - Cells
     - 62,000 ceiling
     - 41,796 at synthesis; 52,374 placed: 40,457 function, 528 spare, 2,853 clock tree, 8,536 repair
     - r34 sign-off, ``scripts/cell_classes.py``
   * - Spare cells
     - about 1% of placed cells, spread and denser in the label table, median window and dividers
     - 528 (1.0%) in 48 groups, 48 scan flops off the chains and the clock tree; every cell within 232 um of a spare flop; cells fill a median 76.6% (at most 89.4%) of the free area within 20 um of a group
     - r34 flow, ``make spare-room``
   * - Scan
     - chains re-ordered for the placement, balanced
     - 8 chains of 1,039 or 1,040 flops on ``clk``, 498 on ``ring_clk``; shift passes through all
     - r34 own check
   * - Pins
     - spread pins at least 4.2 um apart
     - every pin at least 4.2 um from the next; ``clk`` and ``rst_n`` 4.80 um apart
     - r34 final DEF, floorplan check
   * - Layers
     - Metal1 to Metal5 and TopMetal1
     - signals on Metal2 to Metal5; no TopMetal2 shape
     - r34 sign-off, own check
   * - Hand-off views
     - GDS, LEF, Liberty slow and fast, netlist, SPEF, SDC
     - built by ``make views COMPACT=1`` and checked by ``make view-checks COMPACT=1``
     - r34
   * - Kit's extra DRC rules
     - pass
     - passed on the r34 layout (equal to r35's) in 134 minutes
     - ``make drc-extra COMPACT=1``

2,048-pixel derivative (``fbd_2048``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Figures come from run r38 at commit 657e1bb (final DEF ``50bacf56433fbf0b``), which the release run r39 at commit
24f592d reproduced on an equal final DEF (``runs/r39_release_4_0.rst``). The testbench row is r39's, whose derivative
cases gained the median windows.

.. image:: ../runs/pictures/fbd_2048_routed.png
   :width: 480
   :alt: Routed layout of the 2,048-pixel derivative

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Measured
     - Source
   * - Throughput
     - one row of 2,048 pixels per 1,024 cycles
     - 1,024 cycles (``bench_row_cycles``, ``workload`` at 8.70 ns)
     - r38 sign-off
   * - Die area
     - at most 3,700,000 um2
     - 3,609,088 um2 (2317.44 x 1557.36 um)
     - r38 sign-off
   * - Outline
     - 1.5:1 at 56% starting utilization, fixed at the RTL freeze (33f4048)
     - core 2297.28 x 1534.68 um, 1.50:1, 55.9% at placement start, 58.9% final
     - r38 floorplan, sign-off
   * - Core clock, slow corner
     - 8.70 ns
     - setup slack +0.338 ns, no failing endpoint
     - r38 sign-off
   * - Hold, fast corner
     - at least the flow's 0.05 ns margin
     - hold slack +0.079 ns
     - r38 sign-off
   * - Ring clock, scan shift
     - 25 MHz
     - setup slack +6.83 ns in ``shift``
     - r38 sign-off
   * - SRAM read paths
     - positive; each read clock no later than its earliest capture register and at most 0.30 ns ahead of their mean
     - worst slack +0.343 ns (M0), +0.394 (M2), +0.419 (M1), +0.611 (M3), +2.64 (M4), +2.86 (M5); leads +0.146 to +0.215 ns; capture registers within 43 um of their pins
     - r38 ``make clock-report``, placement stage
   * - Decomposition latency
     - at most 10 cycles
     - 7 cycles
     - specification, testbench
   * - Pixel-to-flag latency
     - one row plus a constant that the specification fixes
     - one row plus 5 beats plus 19 cycles (1,048 cycles at full rate), checked on every beat
     - testbench
   * - Decomposition stage balance
     - within 1.5 ns
     - 0.514 ns spread, routed with the shipped SPEF
     - r38 ``make stage-slack-final``
   * - Register duplication table
     - criterion derived for the level
     - D 1,200 um, S 0.65 ns; no register met it (``runs/duplication_2048.rst``)
     - r38
   * - Power
     - at most 52.0 mW in the workload run at 8.70 ns, ``delay`` 0
     - 50.70 mW (clock network 9.95 mW, SRAMs 21.11 mW); 51.43 mW with ``delay`` 1 (``runs/power_r38_2048.rst``)
     - r38 sign-off, ``make power-delay1``
   * - Static IR drop
     - 3% per rail
     - 0.042% (0.51 mV) at the sign-off's typical corner; 0.052% (0.56 mV, VDD, west edge) at the slow corner
     - r38 sign-off; ``make ir-slow``
   * - Cells
     - 62,000 ceiling
     - 41,860 at synthesis; 53,384 placed: 40,703 function, 660 spare, 3,301 clock tree, 8,720 repair
     - r38 sign-off, ``scripts/cell_classes.py``
   * - Clock tree on the places it keeps
     - no sink, gate or tree buffer moves after the tree
     - none moved; each later stage moved at most 2.7% of the other cells; insertion mean 1.995 ns, spread 0.340 ns, sign-off skew 0.197 ns
     - r38 ``make placement-moves``, ``make clock-report``, sign-off
   * - Route margin
     - no overflow; tightest area at most 95% after the router's iterations
     - 89%; first pass 324 tracks over on 252 gcell edges
     - r38 ``make route-margin``
   * - Spare cells
     - about 1% of placed cells, spread, within 250 um of every cell
     - 660 (1.2%) in 60 groups; farthest cell 194 um from a spare flop
     - r38 flow
   * - Scan
     - chains re-ordered for the placement, balanced
     - 8 chains of 1,044 or 1,045 flops on ``clk``, 498 on ``ring_clk``; shift passes through all
     - r38 own check
   * - Pins
     - spread pins at least 4.2 um apart
     - ``clk`` and ``rst_n`` 4.80 um apart
     - r38 floorplan check
   * - Testbench
     - own cases under the locked bench's 529,000 cycles and 40 seconds
     - 478,459 cycles in ten runs, 23.3 s of RTL simulation; coverage 99.8% of lines, 99.1% of branches; mutants 27 of 30 and 19 of 20; seven planted faults caught
     - r39 sign-off
   * - Hand-off views
     - GDS, LEF, Liberty slow and fast, netlist, SPEF, SDC
     - built by ``make views PIXELS=2048`` and checked by ``make view-checks PIXELS=2048``
     - r38
   * - Kit's extra DRC rules
     - pass
     - passed in 8,260 s on r38's GDS (final DEF equal to r39's); the macros are the kit's black boxes
     - ``make drc-extra PIXELS=2048``

Open work in detail
-------------------

These items stand open at release 6.0, and the README lists each in one line.

- The status crossing holds at any clock ratio only with a ring period above a third of the core period (2.9 ns at
  8.70 ns): the ring side copies a snapshot three ring periods after a change at the earliest, and the constraints
  give the path one core period. The timed testbench passes at 8.70 and 3 ns (closest copy 9.135 ns after a change);
  at 8.70 and 2.5 ns a copy came 7.6 ns after a change (design review L-8). The interface states the limit.
- The case ``fold_timing`` reaches every corner of the fold that a review found unreached, with the fold's present
  timing; the model does not follow that timing, so a change of it can lose a corner without a run failing. A fold
  dropped by judging after its entry was read is still reached by no run (L-6).
- The model labels pixel by pixel, while the RTL decides a beat at once. Where lane 0 has no neighbour of its own and
  lane 1 links to column 2k + 2 of the row above, the model counts one more held label for about a row. No case's
  outcome depends on it; near the 255 limit the model could expect a lost label that the RTL allocates (L-13).
- The locked ``ratio`` case checks status against a snapshot age of 660 ns, where the interface's bound at its
  periods is 740 ns. The design passes it; a design that used the whole bound could fail it (L-14).
- The 1,024-pixel testbench takes about 28 s of the sign-off's 40 s guidance (r45), most of it in ``merges``, whose
  inputs are the two objects that ran out of labels before the fold.
- Hand-off level: 42.44 mW in the workload run against its 42.5 mW limit, 0.44 mW over release 5.0's goal of 42.0 mW.
  The fold's registers and their clock tree cost 0.90 mW (power record of r45). The power levers left after the plan
  and seed, the tree's slew aim at the registers and the clock gates' places, were not tried.
- Hand-off level: the repair after the tree has a pass of its own that moves cells for shorter wires after new logic.
  On the derivative's seed 1 it mirrored 12,253 cells and moved 15,392 along their rows, and switched off it moved 2.5%
  of them (run r41). The hand-off level runs without it. What makes the pass spread some placements and not others is
  not reported by the tool, and was not found.
- Hand-off level: the same repair still moves single cells by hundreds of microns (899 um at most in r45), and the
  moves check gives the largest move without bounding it.
- Release 6.0 moved the supply pins of ``fbd``, ``fbd_130``, ``fbd_eco`` and ``fbd_130_eco`` to the hand-off level's
  gcell rule, which the integration notes state; no check compares supply pins between levels or releases (review
  H-2), and nothing fails if an IR worst node stands ahead of a net's first strap (review H-11).
- Derivative: the wrap of the 15-bit sequence field is untested, since it needs 32,768 records in one case and the
  testbench keeps 8,192 (``tests/README.rst``).
- Derivative: four mutants survive within the bars, each listed with its reason in ``tests/README.rst``: M1's write
  clock inverted and M3's capture enable stuck at 1, hidden by the collision bypass and the macro's held output; the
  record queue's entry 6 with sequence bit 0 stuck at 0, which is always 0 there; and the judging threshold's load
  condition, which moves inside the window that the interface leaves open.
- Derivative: the repair after the clock tree moves single inverters by hundreds of microns to the places of cells
  that it removes; the cause is inferred from the layouts and not confirmed (run r37). With placer seeds 1 to 3 the
  same repair moved a third of the unfixed cells by a median 3.84 um. Release 5.0 traced this to the repair's own cell
  moves (run r41), but what triggers them in some placements is unknown; the layout keeps seed 4.
- Derivative: the TopMetal1 strap rule (straps centred on gcell boundaries) routed where the 75.6 um straps left one
  overflowing gcell, on one placement only.
- Derivative: the record-queue bound of 600 cycles is carried over from the released interface, where it is not
  derived either; the model checks it at one row above the closing row on a full-row case, and no case measures the
  worst queue time (review F-5).
- The closing latency of a short row: a short row is known to have ended only at the next row start, so after a short
  row followed by a gap, or at the end of a frame, the last results of the row before it wait for that row start
  (review case R3-6, specified in the interface).
- Two mutants survive at the 1,024-pixel levels, each shown unobservable under the interface (listed in
  ``tests/README.rst``).
- The 130 MHz grade meets its clock by +0.167 ns, on the SRAM read paths: the macros' clock-to-output is 6.97 ns at the
  slow corner, and each read word goes straight into a capture register. Only the clock tree's arrival at the macros
  can widen that margin; no useful skew is built.
- The planned power step of smaller root buffers under the clock gates is made in the compact and hand-off levels only;
  the base and ECO levels keep their trees. The M3 write skip's ``north_*`` registers could load only on a decided beat
  to save a little more (R6-14). The ECO levels' worst clock slew is 129 ps at ``fbd_eco`` (150 ps allowed).
- The corner SPEFs and the Liberty views rest on the kit's single nominal extraction rules scaled by the sign-off
  command's corner factors, and the fast SRAM views are characterized at -55 C; both are estimates (integration notes).
- The crossing bounds of the interface hold at the nominal clock periods of both grades; other periods follow the
  stated formulas.
- In the compact level the strap shift of release 3.1 let placer seeds 1 to 4 route where seed 1 had not, but the
  gcell columns that had overflowed still hold a strap inside one gcell, so how it helps is not established (run r33).
  A change to the compact layout, a metal-only ECO among them, should be routed globally and judged by ``make
  route-margin`` (95%; 92% in r45).
- In the compact level the net between a synchronizer's stages is kept from repair only while the cells are placed;
  a buffer put there by a later repair would not be caught on the final netlist (review E-14).
- ``clk`` and ``rst_n`` stand 3.84 um apart on the south edge of the base and ECO levels, under the 4.2 um of the
  spread pins; both route and pass DRC, and those levels keep their pins (review D-4). The compact and hand-off levels
  have 4.80 um.
- tool: the sign-off command's static IR figures depart from hand calculations on the rail strips worked, under half
  on the compact level's west strip and two and a half times on the 115 MHz grade's, with steps in its drop map where
  the layout's rail is continuous (run record *Static IR drop: the own check against the sign-off*). The project's own
  slow-corner check, corrected in release 3.1, agrees with the hand figures within 10% and stands in. No pending row
  can stand for it, since the sign-off's IR item passes at every level; all figures lie far under 3%, and the
  integration notes give the higher figure of each level for the chip's budget. Tried again in release 5.0 with the
  sign-off command 1.6d on ``fbd_eco``'s r39 layout: the same 0.125% at (28.4, 665.6) um in the west strip. Release
  6.0's straps feed that strip from a strap at 14.4 um and the sign-off reads 0.038% at ``fbd_eco``, so the departure
  was not tried again on a released layout.
- The own IR check's cell currents come from the layout tool's power report, which prices the registers' internal
  power at about 0.6 of the sign-off's (tools README), so its figure may be low by up to a third.
- The first review of the compact plan read the level's first routed run (r16) rather than coming before it. Release
  6.0's review read the RTL after it was written, while the record run r45 was signing the levels off (design review,
  Release 6.0 review).
