r09: release 1.1 at 7.69 ns, the timing record of the 130 MHz grade
=====================================================================

The RTL of release 1.1 (commit 7aaa4cd, unchanged) was built through the whole layout flow with the 130 MHz grade's
constraints (``make GRADE=130 final`` at commit 8ebb1d5): clk at 7.69 ns, 260 ps of setup uncertainty, 5% derates, the
specification's port budgets, scan flops and chains, the clock gates, the same floorplan and flow settings as
release 1.1. Nothing else was changed, so this run shows what the faster clock alone does to the design.

Summary
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Cells
     - Util.
   * - synthesis (estimate)
     - +0.002
     -
     -
     - 41,799
     -
   * - global placement, repaired
     - +0.205
     - 0
     - -0.554 (ideal clocks)
     - 48,218 instances
     - 58%
   * - clock tree, repaired
     - +0.138
     - 0
     - +0.100
     - 51,169
     - 60.3%
   * - global route (estimate)
     - +0.198
     - 0
     - +0.073
     - 51,745
     - 60.5%
   * - routed, extracted, hold repaired
     - -0.087
     - -0.293
     - +0.092
     - 51,925
     - 60.5%

At 8.70 ns the same RTL synthesised to 41,544 cells (r08); the faster clock costs 255 cells in synthesis.

Worst setup slack by class
--------------------------

Worst endpoint of each class at the slow corner, ``func`` mode, in ns. Placement and clock tree use the flow's wire
estimate; the routed column uses the flow's extraction of the final layout.

.. list-table::
   :header-rows: 1

   * - Class
     - Placement
     - Clock tree
     - Routed
     - Worst routed path
   * - label scan search
     - +0.369
     - +0.373
     - -0.087
     - ``u_scan.search_last`` to ``u_scan.search_first`` (10 endpoints fail)
   * - labeling window
     - +0.686
     - +0.576
     - +0.130
     - ``u_label_ram.read_data`` to ``looked_forward``
   * - SRAM read, M0 (co-registration)
     - +0.162
     - +0.138
     - +0.180
     - ``B_DOUT`` to ``macro_word``
   * - label table (merge, allocation)
     - +0.171
     - +0.832
     - +0.189
     - ``u_table.free_label`` loop
   * - SRAM read, M1 and M2 (background)
     - +0.157
     - +0.175
     - +0.222
     - ``B_DOUT`` to ``macro_word``
   * - SRAM read, M3 (labels)
     - +0.173
     - +0.241
     - +0.287
     - ``B_DOUT`` to ``read_data``
   * - background window
     - +0.699
     - +0.465
     - +0.351
     - ``macro_word`` or collision select to ``slot_low``, ``slot_mid``
   * - decomposition S1 to S7
     - +0.515 to +0.973
     - +0.405 to +0.933
     - +0.361 to +0.871
     - S1 products worst, S4 best
   * - output ports
     - +0.719
     - +0.693
     - +0.593
     - ``u_queue.read_pointer`` to ``blob_data``
   * - median
     - +1.061
     - +0.956
     - +0.723
     - ``s2`` to ``s3`` sort network
   * - input ports
     - +1.110
     - +0.727
     - +1.011
     - ``hi_tvalid`` to the input stage's gate

Decomposition stages, routed: S1 +0.361, S2 +0.412, S3 +0.488, S4 +0.871, S5 +0.707, S6 +0.531, S7 +0.503, a spread
of 0.51 ns against the allowed 1.5 ns.

Where the time goes
-------------------

**Label scan search.** The only failing class. The search loop compares each of the 255 labels with the last member
found (``search_last``, 8 bits) to form a greater-than mask, ANDs it with the group's comparator hits, and takes the
lowest set bit. The eight bits of ``search_last`` fan out to over 2,000 comparator inputs, so the first part of the
path is buffering and wire load: the five cells after the register, which form the mask and carry its load, take
2.8 ns in stages of 0.34 to 0.71 ns on drive-1 cells, before the 256-input priority tree. Placement and the clock
tree saw +0.37 ns there; the routed wires took 0.46 ns more. Logic depth (23 cells) and load both count; the comparator and its fanout are the part that
the architecture can remove.

.. code-block:: text

    Startpoint: u_label.u_scan.search_last[1]$_DFFE_PP0P_
    Endpoint: u_label.u_scan.search_first$_DFFE_PP0P_
       1.815    1.815   clock network delay (propagated)
       0.576    2.391 ^ u_label.u_scan.search_last[1]$_DFFE_PP0P_/Q (sg13g2_sdfrbpq_1)
       0.338    2.729 ^ rebuffer7714/X (sg13g2_buf_1)
       0.713    4.204 ^ _37069_/X (sg13g2_and2_1)
       0.558    5.200 ^ rebuffer4730/X (sg13g2_buf_1)
       ...
       0.130    8.893 ^ _65708_/Y (sg13g2_a22oi_1)
               -0.087   slack (VIOLATED)

**SRAM reads.** The macros' clock-to-output is 6.97 ns at the slow corner with the 5% derate, and each read word
goes straight into a capture register beside the macro's pins. Wire is negligible on these paths; the margin
(+0.14 to +0.29 ns) is set by the macro and by the clock tree's arrival at the macro against the capture register.
No RTL change can shorten them without a cycle of latency.

**Everything else** is logic depth with modest wire: decomposition and median paths of 33 to 38 cells, labeling
window paths of 14 to 17 cells from the M3 read data. Routing took 0.1 to 0.45 ns from their placement figures.

Plan
----

.. list-table::
   :header-rows: 1

   * - Change
     - Expected gain
     - Risk
   * - Label scan: keep the labels above the last member as a 256-bit mask register, updated from a prefix OR of the
       candidates (the labels with a candidate below them), in place of the comparator against ``search_last``.
       Behaviour in every cycle is unchanged.
     - The comparator and the fanout of ``search_last`` leave the loop, which should recover most of the 2.8 ns that
       they take now, less the prefix OR. The loop becomes mask, AND, prefix OR of eight levels, mask.
     - 256 more flops (about 2% more registers, +0.7% utilization) behind one new clock gate that opens on a take or
       a find. New logic for the mutants and coverage. The comparator bank's hit path to the candidates stays.
   * - No other RTL change. Every other class meets 7.69 ns on the routed layout of this run.
     - -
     - The SRAM read paths keep only +0.14 to +0.29 ns. If they fail after the change, the clock tree's arrival at the
       macros is the lever (useful skew), not the RTL.
   * - Flow: the same floorplan, outline, macro places, pin sides, layers and grid; only the period differs between the
       grades. The duplication stage runs at 7.69 ns with its criterion derived for that period in the specification.
     - -
     - Setup after hold repair on the routed layout: the hold stage must keep the margin that routing leaves.

Cycle accounting. The change adds no pipeline stage and moves no register between stages: the search finds the same
member in the same cycle as before. Decomposition latency stays at 7 cycles (S1 to S7) and the pixel-to-flag latency at
one row plus 5 beats plus 19 cycles, so the locked cases, which check every beat, hold both.

The mask register of the first row was built and dropped before routing: it added 1,179 cells, and global routing
overflowed over the label table. The change as made holds the last member decoded by halves in 48 flops (record of
r10).
