r40: macro plans of the hand-off level
======================================

The hand-off level ``fbd_handoff`` was laid out from the synthesis of release 2.1's RTL (41,801 cells, 8,814
registers) at the outline of the 115 MHz grade, with the flow scripts of the working tree after commit 023e7fd. Both
plans were built to the routed layout at 8 threads with placer seed 1 and the TopMetal1 straps on gcell boundaries::

    make HANDOFF=1 BUILD=build/NAME LEVEL_SETTINGS=runs/trials/NAME.tcl final

Plan A is ``flow/settings_handoff.tcl`` as it stood (the strips of the 115 MHz grade), plan B
``runs/trials/fbd_handoff_plan_b.tcl`` (the strips of the compact level, the south strip started at x = 581.36 um).
Both keep every pin of ``fbd_eco`` but ``clk`` and ``rst_n``, which move 0.48 um outwards each (floorplan check with
the pin reference). Each was judged by the route stage's first global route and its tightest area once the router's
iterations end, setup and hold slack, the routed wire, the clock report at the slow corner, the moves after the tree
and the cell classes of the final layout. The decision order was written before the runs: no overflow, tightest area
at most 95%, setup after the tree, then the lowest power.

.. list-table::
   :header-rows: 1

   * - r40
     - Plan A
     - Plan B
   * - first global route
     - 341 tracks on 271 gcell edges, 7 edges short
     - 476 tracks on 357 gcell edges, 16 edges short
   * - tightest area after the iterations
     - 91%, east of the middle (1483, 792 um)
     - 98%, in labeling between M4 and the row buffers (1181, 763 um)
   * - routed wire
     - 3,001 mm
     - 3,218 mm
   * - setup slack: placed, tree, routed, final
     - +0.641, +0.998, +1.102, +0.956 ns
     - +0.976, +1.119, +1.063, +0.612 ns
   * - hold slack, final
     - +0.095 ns
     - +0.090 ns
   * - read-path slack, lowest of the five macros
     - +1.144 ns (M2)
     - +1.185 ns (M0)
   * - B_CLK lead on the earliest capture register
     - +0.061 (M0) to +0.152 ns
     - +0.051 (M0) to +0.147 ns
   * - insertion delay of ``clk`` registers, mean and spread
     - 2.211 ns, 0.273 ns
     - 1.881 ns, 0.261 ns
   * - repair buffers removed and added after the tree, hold buffers
     - 395, 308, 282
     - 748, 613, 403
   * - cells, final: function, spare, tree, repair
     - 40,632, 572, 3,067, 8,481
     - 41,021, 572, 3,500, 8,691
   * - other cells moved by the tree stage
     - 3.1%
     - 4.3%
   * - sign-off power, workload run
     - 42.25 mW
     - not run

Plan B fails the route margin at 98%. Its congestion map (``runs/pictures/fbd_handoff_plan_b_congestion.png``) shows
one hot region in the middle of the core, where labeling below M4 meets the median window, which now reads both row
buffers from the south strip. Plan A spreads the same logic over the core (``runs/pictures/fbd_handoff_plan_a_congestion.png``):
labeling sits east, below M3 and beside M4, and the median window between M1 and M2. Plan B also has 7% more wire and
loses 0.35 ns of setup slack in the repair on the routed layout. The level takes plan A, so its macros stand where
``fbd_eco`` has them.

Plan A's power of 42.25 mW meets the locked 42.5 mW but not the release's own target of 42.0 mW. Its tree above the
clock gates takes 4.31 mW, against 3.90 mW in the compact level, whose core is 17% smaller. The seeds, the strap rule
and the repair after the tree are in run record r41.
