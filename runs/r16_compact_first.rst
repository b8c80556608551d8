r16: first compact layout and its first sign-off
================================================

The first layout of ``fbd_compact`` at commit 87c7d23 (plan A of the specification's Compact floorplan: the macro
strips of the other levels in a core of 1829.76 x 1217.16 um, north gaps of 28.08 um blocked whole), built with
``make COMPACT=1 final`` and signed off with ``make COMPACT=1 signoff-grade``. The spare pool here put half its 48
groups in proportion to the placed cells and half in proportion to the registers of the label table, the median
window and the dividers, walking 150 um tiles row by row. A first placement with the whole pool in proportion to the
cells, from the working tree before that commit, gave the same placement slack within 3 ps and is not kept.

Placement and global route
--------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - r16
   * - core, aspect, starting utilization
     - 1829.76 x 1217.16 um, 1.503, 68.3%
   * - die
     - 1849.92 x 1239.84 um, 2,293,605 um2
   * - worst setup slack, global placement and after repair
     - +0.950 ns, +0.678 ns
   * - wire length, placement (HPWL) and global route
     - 2,165,754 um, 3,977,928 um
   * - first-pass global-route overflow
     - 1,320 tracks on 1,003 gcell edges, none left after the router's own iterations
   * - tightest area
     - (1353.6, 604.8) to (1382.4, 633.6) um, 98% of what detailed routing can fill, in the label table
   * - routed (the flow's extraction), setup, hold, DRC
     - +0.881 ns, +0.087 ns, 0
   * - cells: function, spare, clock tree, repair
     - 40,921, 528, 2,714, 7,825 (``scripts/cell_classes.py``)
   * - utilization, final
     - 72.8%

The route stage found no overflow, so the plan was routed, in under half a minute.

First sign-off
--------------

::

    FAIL  parasitics   0 of 3 items passed
            fail slow_1p08V_125C: 144 of 51812 loaded nets have no or partial parasitics (unrouted or open?): spare_0_tie0,
            spare_0_tie1, spare_0_tie2, spare_10_tie0, spare_10_tie1 and 139 more
    ERROR gatesim      12 of 13 items passed
            error final/build: yosys exited with 1: .../layout/final.v:183145: ERROR: Cannot add cell `\spare_0_tie0'
            because a signal with the same name was already created at .../layout/final.v:43062.7-43062.19!
    SIGNOFF FAIL fbd_compact (not signed off): 21 passed; failed: gatesim, equiv, rtl, structure, crossings, power, ir,
    parasitics, goals, record

Each spare tie net had been created with the name of its tie cell. The netlist then declared one name as a wire and as
a cell, which stopped every check that reads the netlist (equiv, rtl, structure, crossings, gatesim, power and so ir),
and the timing tool read the nets' internal nodes as pins of the cell, so the 144 tie nets lacked parasitics. The
nets are now named after their tie with ``_net``, and the placement stage refuses a net that has a cell's name; run
with the old names it stops with ``spare net spare_0_tie0 has the name of a cell``.

What passed: lock, design, bench, coverage, mutants, faults, placement, macros, grid, routing, antenna, DRC, LVS,
corners, slack (setup +0.934 ns, hold +0.085 ns), clocks, electrical, sdc, constrained and exceptions. The project's
own checks did not run, since make stops at the failing sign-off. ``record`` failed because the level had no row in
the run table.

Review
------

A reviewer with no part in the plan read it against the requirements and this layout before the next routed run
(design review, *Compact level review*, rows C-1 to C-18). Besides the tie names (C-1) it found the pool missing from
the north-west corner, 488 to 511 um from the input and co-registration cells (C-3), no denser pool in the median
window and the dividers (C-4), a core 0.26% short of the largest that the bound allows (C-5), an ECO rule that would
hang a spare flop on a gated and full clock leaf (C-2), and gaps in the specification (C-6 to C-8). Run r19 carries the
fixes.
