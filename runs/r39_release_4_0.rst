r39: release 4.0, six levels from one commit
============================================

Release run
-----------

Run r39, ``make -j2 signoff CORES=6 RELEASE=--release`` from a clean clone of commit 24f592d beside the lock, with an
empty HOME, built all six levels from the committed files and signed them off under the release bars in 100 minutes
on 15 cores (09:59 to 11:40 UTC)::

    SIGNOFF PASS fbd: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS fbd_130: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS fbd_eco: 32 passed; not applicable: rebuilt, levels
    SIGNOFF PASS fbd_130_eco: 32 passed; not applicable: rebuilt, levels
    SIGNOFF PASS fbd_2048: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS fbd_compact: 31 passed; not applicable: frozen, rebuilt, levels

The lock and the record (within 2% of ``runs/signoff.csv``) passed at every level, as did every view check and own
check: scan shift through every chain, the four-state run, the clock reports (the derivative's with its bound on the
read clocks), routed stage slack, TopMetal2 spacing, the gate proof, the slow-corner IR check, and at the compact level
and the derivative the moves after the tree and the route margin, each with its bad case. The derivative's workload
with ``delay`` 1 read 51.429 mW, as in r38. A first release run from commit 1d1118b was stopped after ``fbd`` and
``fbd_130`` had passed, when a surviving mutant of the derivative got its test (commit 24f592d), so that all six
levels are signed off from one commit.

.. list-table::
   :header-rows: 1

   * - Level
     - Final DEF, SHA-256 (first 16 digits)
     - Equal to
   * - ``fbd``
     - 85c7448a50326eea
     - r15, r35
   * - ``fbd_130``
     - 3fc1267a362aad86
     - r15, r35
   * - ``fbd_eco``
     - 9942a5ad50f47d57
     - r15, r35
   * - ``fbd_130_eco``
     - eb411ef50a691efd
     - r15, r35
   * - ``fbd_compact``
     - 33f9937409610da4
     - r34, r35
   * - ``fbd_2048``
     - 50bacf56433fbf0b
     - r38

The derivative's figures equal r38's: setup +0.338 ns, hold +0.079 ns, 50.70 mW, die 3,609,088 um2, IR 0.042%, with
coverage of 99.8% of lines and 99.1% of branches, mutants 27 of 30 (26 needed) and 19 of 20 (14 needed), seven planted
faults caught and 23.3 s of RTL simulation in its ten bench runs.

The kit's extra DRC rules ran on their own on the derivative's GDS of r38 (``make drc-extra PIXELS=2048``, final DEF
50bacf56433fbf0b, equal to this run's)::

    PASS  drc          3 of 3 items passed, 8260 s
            note: black boxes, not checked inside: RM_IHPSG13_2P_1024x16_c2_bm_bist, RM_IHPSG13_2P_1024x32_c2_bm_bist,
            RM_IHPSG13_2P_256x32_c2_bm_bist, RM_IHPSG13_2P_256x8_c2_bm_bist (the kit's)
            note: density was not checked

The extra rules of the five other levels passed in releases 2.0 to 3.1 on final DEFs equal to this run's.

Released levels unchanged
-------------------------

The first step of the job compared the five released levels' synthesized netlists before and after the derivative's
RTL change (commit 33f4048), each synthesized with the block's settings at 4 threads into a folder of its own. Every
netlist and register record is byte-identical:

.. list-table::
   :header-rows: 1

   * - Level
     - Netlist, SHA-256 (first 16 digits), before and after
   * - ``fbd``
     - f33035ea410f344e
   * - ``fbd_130``
     - 9c6406e6fc0eb1ee
   * - ``fbd_eco``
     - 1418bd8efe454f24
   * - ``fbd_130_eco``
     - dbb67720cfdb5f2d
   * - ``fbd_compact``
     - 1418bd8efe454f24 (the same patched RTL and constraints as ``fbd_eco``)

The patch in ``eco/`` was re-cut to apply without fuzz (its added and removed lines unchanged), and the flow now
refuses a fuzzy patch. With the changed shared scripts (floorplan, placement, clock report), the five layouts were
rebuilt to final DEFs equal to release 3.1's (``85c7448a50326eea``, ``3fc1267a362aad86``, ``9942a5ad50f47d57``,
``eb411ef50a691efd``, ``33f9937409610da4``) before the derivative was laid out; the release run repeats that from the
release commit.

fbd_eco against fbd_2048
------------------------

The 1,024-pixel ECO level ``fbd_eco`` is taken from release 3.1's run r35 (final DEF 9942a5ad50f47d57, equal to
r15's) and the derivative ``fbd_2048`` from run r38 at commit 657e1bb (final DEF 50bacf56433fbf0b). The ECO level
starts from its base level's routed layout, so its outline, placement, duplication and first global route are those
of ``fbd`` in the same run r35. Sign-off figures come from each run's sign-off report. The clock report, the stage
report and the own IR check are the flow's, on the routed and extracted layout at the slow corner.

The derivative's die is 31.5% larger (3.609 against 2.744 mm2). Nearly all of the growth is macro area. The four
1024-word macros and the sixth macro M5 hold 1,082,070 um2 against 636,699 um2, while the standard cells grow by
2.2%. The outline rule gives both the same starting utilization of about 56%. The larger core, with the compact
level's practice (routability-driven placement, blocked pin-edge bands, straps on gcell boundaries), routes far more
easily than ``fbd``, whose layout dates from release 2.1. The first global route overflows by 324 tracks against
2,600, the tightest area is 89% against 104%, and the routed wire is 3.7% shorter on the larger die.

Setup margin falls from +0.713 ns to +0.338 ns, and the worst path moves into M0's read path. The 1024x32 macro's
read clock-to-output is about 0.85 ns longer than the 512x32 macro's, so the 1024-word read paths keep +0.34 to
+0.61 ns where the 512-word ones kept +1.15 to +1.51 ns. The 256-word macros M4 and M5 keep over 2.6 ns. Power at
``delay`` 0 rises by 7.97 mW to 50.70 mW, of which 7.35 mW is the SRAMs. Static IR drop stays far inside 3% at both
levels. The sign-off's worst node moves from ``fbd_eco``'s west strip (0.125%) to the middle of the core (0.042%).
The decomposition stages spread over 0.514 ns against 0.189 ns, inside the 1.5 ns limit. The cause was not
traced.

Outline and utilization
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - ``fbd_eco`` (r35)
     - ``fbd_2048`` (r38)
     - Source
   * - die
     - 2021.76 x 1357.02 um, 2,743,569 um2
     - 2317.44 x 1557.36 um, 3,609,088 um2
     - sign-off report
   * - core
     - 2001.60 x 1334.34 um, 2,670,815 um2
     - 2297.28 x 1534.68 um, 3,525,590 um2
     - sign-off report
   * - die limit
     - 2.744 mm2
     - 3.70 mm2
     - sign-off report, goals
   * - macro area
     - 636,699 um2 (5 macros)
     - 1,082,070 um2 (6 macros)
     - sign-off report
   * - standard cells at placement start, with scan flops
     - 41,538 cells, 881,441 um2
     - 41,860 cells, 887,594 um2
     - outline report of the floorplan stage
   * - utilization at placement start, cells and macros over core
     - 56.8%
     - 55.9%
     - outline report of the floorplan stage
   * - utilization after the placement stage's legalization
     - 58.8%
     - 57.5%
     - placement stage log
   * - standard-cell area, final
     - 972,030 um2
     - 993,400 um2
     - sign-off report
   * - utilization, final
     - 60.2%
     - 58.9%
     - sign-off report

Macro places
~~~~~~~~~~~~

Lower-left corner of each macro in the final DEF, in um from the die origin. DEF orientation N is the plan's R0 and FS
its MX. Every macro is FIXED with a 20 um halo.

.. list-table::
   :header-rows: 1

   * - Macro
     - Instance
     - ``fbd_eco`` master, x, y, orientation
     - ``fbd_2048`` master, x, y, orientation
   * - M0
     - ``u_coreg.u_coreg_ram.u_macro``
     - RM_IHPSG13_2P_512x32_c2_bm_bist, 10.08, 1125.91, N
     - RM_IHPSG13_2P_1024x32_c2_bm_bist, 10.08, 1160.65, N
   * - M1
     - ``u_background.u_line1_ram.u_macro``
     - RM_IHPSG13_2P_512x32_c2_bm_bist, 735.57, 1125.91, N
     - RM_IHPSG13_2P_1024x32_c2_bm_bist, 452.23, 11.34, FS
   * - M2
     - ``u_background.u_line2_ram.u_macro``
     - RM_IHPSG13_2P_512x32_c2_bm_bist, 581.36, 11.34, FS
     - RM_IHPSG13_2P_1024x32_c2_bm_bist, 1179.72, 11.34, FS
   * - M3
     - ``u_label.u_label_ram.u_macro``
     - RM_IHPSG13_2P_512x16_c2_bm_bist, 1609.07, 1125.91, N
     - RM_IHPSG13_2P_1024x16_c2_bm_bist, 1904.75, 1160.65, N
   * - M4
     - ``u_label.u_table_ram.u_macro``
     - RM_IHPSG13_2P_256x32_c2_bm_bist, 1308.85, 11.34, FS
     - RM_IHPSG13_2P_256x32_c2_bm_bist, 735.57, 1409.05, N
   * - M5
     - ``u_label.u_table_ram.u_column_macro``
     - none
     - RM_IHPSG13_2P_256x8_c2_bm_bist, 1478.40, 1409.05, N

Routing
~~~~~~~

Both route stages use the same layer adjustments (Metal2 45%, Metal3 25%, Metal4 10%, Metal5 15%). The ECO level's
own route is incremental and reports no overflow or tightest area, so its rows give the base's route stage of r35.

.. list-table::
   :header-rows: 1

   * - Item
     - ``fbd_eco`` (r35)
     - ``fbd_2048`` (r38)
     - Source
   * - overflow of the first global route
     - 2,600 tracks on 1,547 gcell edges, 260 edges short of tracks
     - 324 tracks on 252 gcell edges, 17 edges short of tracks
     - route stage log (``fbd_eco``: its base's)
   * - overflow after the router's iterations
     - 0, after 6 extra iterations
     - 0, after 1 extra iteration
     - route stage log
   * - tightest area after the iterations
     - 104% at (302.4, 748.8) to (331.2, 777.6) um, with 0.1% of the die above 100%
     - 89% at (230.4, 604.8) to (259.2, 633.6) um, with no part of the die above 100%
     - route stage log
   * - routed wire length
     - 3,206,191 um
     - 3,087,185 um
     - sign-off report
   * - wire by layer, Metal2 to Metal5
     - 613,728, 1,085,066, 848,812, 658,585 um
     - 615,279, 1,137,079, 610,789, 724,038 um
     - sign-off report
   * - vias
     - 437,516
     - 432,381
     - sign-off report
   * - router violations, DRC violations
     - 0, 0
     - 0, 0
     - sign-off report

The tightest area of ``fbd`` exceeds the 95% route margin that the compact level introduced. The released levels do
not carry that check, and their layouts are unchanged since release 2.1.

Setup and hold
~~~~~~~~~~~~~~

Function mode. The sign-off report gives no total negative slack. Every worst slack in its timing check is positive
at every mode and corner, so TNS is 0 at both levels, as the flow's final timing report also reads (0.000).

.. list-table::
   :header-rows: 1

   * - Item
     - ``fbd_eco`` (r35)
     - ``fbd_2048`` (r38)
   * - setup slack, slow corner
     - +0.713 ns, TNS 0
     - +0.338 ns, TNS 0
   * - worst setup path
     - ``u_label.u_label_ram.read_data[9]`` to ``u_label.looked_forward[1]``
     - M0 ``B_DOUT[4]`` to ``u_coreg.u_coreg_ram.macro_word[4]``
   * - setup slack, typical and fast corners
     - +2.640 ns, +3.278 ns
     - +2.542 ns, +3.267 ns
   * - hold slack, fast corner
     - +0.088 ns, TNS 0
     - +0.079 ns, TNS 0
   * - worst hold path
     - ``u_coreg.next_column[3]`` to M0 ``B_ADDR[3]``
     - ``u_label.label_read_enable`` to M3 ``B_MEN``
   * - hold slack, slow corner
     - +0.308 ns
     - +0.270 ns
   * - timed endpoints
     - 39,157
     - 39,376

SRAM read paths
~~~~~~~~~~~~~~~

Worst setup slack from each macro's ``B_DOUT`` to its capture registers at the slow corner. The clock report of r35
has no per-macro column (it was added for the derivative), so ``fbd_eco`` gives "not reported" there. The sign-off's
endpoint slacks give the same figure for both levels, taken as the least slack over the paths that start at the
macro's ``B_DOUT`` pins.

.. list-table::
   :header-rows: 1

   * - Macro
     - ``fbd_eco``, clock report
     - ``fbd_eco``, sign-off
     - ``fbd_2048``, clock report
     - ``fbd_2048``, sign-off
     - ``fbd_2048``, B_CLK lead on the earliest and the mean capture register
   * - M0
     - not reported
     - +1.229 ns
     - +0.343 ns
     - +0.338 ns
     - +0.146, +0.163 ns
   * - M1
     - not reported
     - +1.146 ns
     - +0.419 ns
     - +0.416 ns
     - +0.201, +0.214 ns
   * - M2
     - not reported
     - +1.147 ns
     - +0.394 ns
     - +0.388 ns
     - +0.215, +0.232 ns
   * - M3
     - not reported
     - +1.508 ns
     - +0.611 ns
     - +0.606 ns
     - +0.173, +0.174 ns
   * - M4
     - not reported
     - +2.344 ns
     - +2.636 ns
     - +2.640 ns
     - +0.162, +0.171 ns
   * - M5
     - no macro
     - no macro
     - +2.857 ns
     - +2.858 ns
     - +0.161, +0.161 ns

Every B_CLK of ``fbd_2048`` lies inside the bound of Clock of the derivative (at least 0 ns before the earliest
capture register and at most 0.30 ns before their mean).

Clock tree
~~~~~~~~~~

``fbd_eco`` keeps release 2.1's tree, which has buf_16 cells. ``fbd_2048`` has the compact level's tree of buf_2 to
buf_8 with a buf_8 root.

.. list-table::
   :header-rows: 1

   * - Item
     - ``fbd_eco`` (r35)
     - ``fbd_2048`` (r38)
     - Source
   * - insertion delay at the registers of ``clk``, mean and spread, slow corner
     - 1.851 ns, 0.321 ns (8,326 registers, 1.654 to 1.975 ns)
     - 1.995 ns, 0.340 ns (8,367 registers, 1.751 to 2.090 ns)
     - clock report
   * - the same at the fast corner
     - 0.797 ns, 0.148 ns
     - 0.826 ns, 0.130 ns
     - clock report
   * - SRAM clock pins, slow corner
     - 10 pins, 1.654 to 1.714 ns, mean 1.681 ns
     - 12 pins, 1.751 to 1.833 ns, mean 1.810 ns
     - clock report
   * - SRAM clock pins against the register mean
     - -0.170 ns
     - -0.185 ns
     - clock report
   * - insertion delay at the registers of ``ring_clk``, mean and spread
     - 1.229 ns, 0.102 ns
     - 1.683 ns, 0.083 ns
     - clock report
   * - clock skew, sign-off
     - 0.219 ns
     - 0.197 ns
     - sign-off report
   * - port skew of ``clk``, sign-off
     - 0.100 ns
     - 0.077 ns
     - sign-off report
   * - worst clock slew, typical corner
     - 101.9 ps
     - 64.3 ps
     - sign-off report
   * - buffers of ``clk`` above the gates
     - 415: buf_16 30, buf_8 129, buf_4 25, buf_2 231
     - 518: buf_8 154, buf_4 40, buf_2 324
     - clock report
   * - buffers of ``clk`` below the gates
     - 2,217: buf_16 112, buf_8 238, buf_4 307, buf_2 1,560
     - 2,575: buf_8 519, buf_4 339, buf_2 1,717
     - clock report
   * - clock gates of ``clk``
     - 413
     - 413
     - clock report
   * - buffers of ``ring_clk`` above the gates
     - 10: buf_16 3, buf_8 3, buf_4 2, buf_2 2
     - 11: buf_8 8, buf_4 1, buf_2 2
     - clock report
   * - buffers of ``ring_clk`` below the gates
     - 190: buf_16 27, buf_8 16, buf_4 19, buf_2 128
     - 197: buf_8 106, buf_4 22, buf_2 69
     - clock report

Power
~~~~~

The workload at the typical corner and 8.70 ns, from the sign-off's power report through ``make power-record``
(*Power record of r15, 115 MHz ECO level*, equal for r35's report, and *Power record of r38*). The ``delay`` 1
column is the sign-off's power item alone on r38's layout with the workload at ``delay`` 1, which reads M0 on every
beat. The sign-off bars are 44 mW for ``fbd_eco`` and 52.0 mW for ``fbd_2048`` at ``delay`` 0.

.. list-table::
   :header-rows: 1

   * - Class or macro
     - ``fbd_eco``, ``delay`` 0
     - ``fbd_2048``, ``delay`` 0
     - ``fbd_2048``, ``delay`` 1
   * - registers
     - 15.81 mW
     - 16.77 mW
     - 16.04 mW
   * - clock network
     - 10.35 mW
     - 9.95 mW
     - 9.77 mW
   * - SRAMs
     - 13.76 mW
     - 21.11 mW
     - 22.99 mW
   * - logic and other buffers
     - 2.80 mW
     - 2.87 mW
     - 2.62 mW
   * - total
     - 42.73 mW
     - 50.70 mW
     - 51.43 mW
   * - M0 ``u_coreg.u_coreg_ram.u_macro``
     - 3.82 mW
     - 5.99 mW
     - 9.60 mW
   * - M1 ``u_background.u_line1_ram.u_macro``
     - 4.23 mW
     - 6.43 mW
     - 5.69 mW
   * - M2 ``u_background.u_line2_ram.u_macro``
     - 4.23 mW
     - 6.43 mW
     - 5.69 mW
   * - M3 ``u_label.u_label_ram.u_macro``
     - 1.48 mW
     - 2.26 mW
     - 2.01 mW
   * - M4 ``u_label.u_table_ram.u_macro``
     - 0.7 uW
     - 0.5 uW
     - 1.5 uW
   * - M5 ``u_label.u_table_ram.u_column_macro``
     - no macro
     - 0.2 uW
     - 0.6 uW
   * - workload length
     - 121,464 ns
     - 228,384 ns
     - 242,944 ns

At ``delay`` 1, M0 rises by 3.61 mW because it is read on every beat. M1 to M3 fall by 0.25 to 0.74 mW, and the
workload runs 6% longer.

Static IR drop
~~~~~~~~~~~~~~

The sign-off's figure is at the typical corner and 1.2 V, with ideal supplies at the TopMetal1 pin shapes (26 for VDD
and 27 for VSS in ``fbd_eco``, 32 for each in ``fbd_2048``). The own check (``make ir-slow``) is at the slow corner
and 1.08 V. The first TopMetal1 strap stands at x = 30.08 um in ``fbd_eco`` and 28.80 um in ``fbd_2048``, so the
nodes with x under those lie in the west strip. The limit is 3% per rail.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``fbd_eco`` (r35)
     - ``fbd_2048`` (r38)
   * - sign-off, VDD
     - 0.125% (1.50 mV) at ``clkbuf_leaf_4__00664_`` (28.4, 665.6) um, west strip
     - 0.042% (0.504 mV) at ``clkbuf_leaf_19_clk`` (881.7, 696.0) um
   * - sign-off, VSS
     - 0.040% (0.482 mV) at ``clkbuf_2_0__f__00642_`` (678.7, 843.2) um
     - 0.042% (0.505 mV) at ``_34271_`` (554.7, 487.4) um
   * - own check, VDD
     - 0.045% (0.489 mV) at ``u_input.beat_lo[10]$_SDFF_PP0_`` (18.3, 817.0) um, west strip
     - 0.052% (0.557 mV) at ``_60760_`` (13.0, 1020.3) um, west strip
   * - own check, VSS
     - 0.045% (0.482 mV) at ``clkbuf_leaf_1_clk`` (511.9, 630.9) um
     - 0.041% (0.443 mV) at ``clkbuf_leaf_1__00659_`` (498.1, 488.0) um
   * - worst rail, sign-off and own check
     - 0.125%, 0.045%
     - 0.042%, 0.052%

Cells
~~~~~

Classes of the placed cells by ``scripts/cell_classes.py`` on the final DEF. Of the 104 cells that the ECO level
added, the 100 of the change count as function cells and the 4 buffers of its repair as repair cells.

.. list-table::
   :header-rows: 1

   * - Item
     - ``fbd_eco`` (r35)
     - ``fbd_2048`` (r38)
     - Source
   * - cells after synthesis
     - 41,796
     - 41,860
     - sign-off report
   * - registers
     - 8,814
     - 8,853
     - sign-off report
   * - logic cells, buffers and ties aside (limit 93,000, 62,000 planned)
     - 40,592
     - 40,525
     - sign-off report
   * - function
     - 40,373
     - 40,703
     - cell classes
   * - spare
     - 0
     - 660
     - cell classes
   * - clock tree
     - 2,832
     - 3,301
     - cell classes
   * - repair
     - 8,340
     - 8,720
     - cell classes
   * - placed, total
     - 51,545
     - 53,384
     - cell classes, equal to the sign-off report
   * - fill and decap
     - 80,252
     - 111,363
     - cell classes

Decomposition stage spread
~~~~~~~~~~~~~~~~~~~~~~~~~~

Worst setup slack of each stage's registers on the routed layout (``make stage-slack-final``).

.. list-table::
   :header-rows: 1

   * - Stage
     - Registers
     - ``fbd_eco`` (r35)
     - ``fbd_2048`` (r38)
   * - s1
     - 340
     - +1.007 ns
     - +0.357 ns
   * - s2
     - 120
     - +1.096 ns
     - +0.546 ns
   * - s3
     - 124
     - +0.952 ns
     - +0.668 ns
   * - s4
     - 128
     - +1.141 ns
     - +0.815 ns
   * - s5
     - 132
     - +0.985 ns
     - +0.871 ns
   * - s6
     - 162
     - +0.989 ns
     - +0.477 ns
   * - s7
     - 35
     - +1.094 ns
     - +0.544 ns
   * - spread (limit 1.5 ns)
     -
     - 0.189 ns
     - 0.514 ns

Register duplication
~~~~~~~~~~~~~~~~~~~~

Both runs applied span over 1,200 um and slack below 0.550 ns (*Register duplication, 115 MHz grade* and
*Register duplication, 2,048-pixel derivative*). The derivative's own slack of 0.65 ns was set after r38. It selects no
register either, since every register of ``fbd_2048`` whose sinks span over 1,200 um has 0.880 ns or more.

.. list-table::
   :header-rows: 1

   * - Item
     - ``fbd_eco`` (r35, base's stage)
     - ``fbd_2048`` (r38)
   * - registers with sinks spanning over 1,200 um
     - 23, least slack 0.946 ns (``u_label.merge_valid``, fanout 277, span 1,407 um)
     - 10, least slack 0.880 ns (``u_label.merge_valid``, fanout 278, span 1,408 um)
   * - registers with slack below 0.550 ns
     - 5
     - 9
   * - registers with slack below 0.65 ns
     - 6
     - 16
   * - registers meeting the criterion, copies made
     - 0, 0
     - 0, 0

Spare reach
~~~~~~~~~~~

``fbd_eco`` has no spare pool. Its final DEF holds no spare cell, and the ECO's new cells were legalized into free
sites of the base's routed layout, up to 88.9 um from their first places. ``fbd_2048`` carries the compact level's practice.

.. list-table::
   :header-rows: 1

   * - Item
     - ``fbd_2048`` (r38)
     - Source
   * - spare pool
     - 60 groups, 660 cells, of which 15 groups cover what the 250 um tiles leave out
     - placement stage log
   * - farthest cell from a spare flop, final layout
     - 194 um, ``u_input.beat_hi[18]`` at (10.08, 551.88) um (reach 250 um)
     - final stage log
   * - median distance to a spare flop, final layout
     - 79 um over all cells, 82 um in the median window, 65 um in the dividers, 80 um in the label table
     - final stage log
   * - cell density within 20 um of a group, final layout
     - median 71.1%, highest 85.2% of the free area
     - ``scripts/spare_room.py`` on r38's final DEF

Gaps in this comparison
~~~~~~~~~~~~~~~~~~~~~~~

- The r35 build holds no per-macro read-path figures in ``fbd_eco``'s clock report, and no placement-moves report for
  that level. Its read-path slacks above come from the sign-off's endpoint slacks.
- The ECO level's incremental route reports no overflow or tightest area of its own.
