r36 and r37: plans, seeds and straps of the 2,048-pixel derivative
==================================================================

The derivative ``fbd_2048`` was laid out from its first synthesis (41,866 cells, 8,853 registers, 758,932 um2 of
standard cells and 1,082,070 um2 of macros) with the flow scripts of commits fe41ded to 82f68ed. Every trial was built
to the routed layout at 8 threads::

    make PIXELS=2048 BUILD=build/NAME LEVEL_SETTINGS=runs/trials/NAME.tcl final

and judged by the same figures: the route stage's first global route and its tightest area once the router's
iterations end, setup and hold slack, the routed wire, the clock report's B_CLK leads and read-path slacks at the slow
corner, the moves after the tree (``make placement-moves``) and the own power estimate of the final layout. The
trials that switch off parts of the layout tool's repair keep their settings in ``tools/trials``, since they name the
tool's own options.

r36: plans A and B
------------------

Both plans were first placed with the spare pool of the compact level. Plan A stopped in the placement stage because
a buffer of a ring input lay 457 um from the nearest spare flop (plan B: 482 um), in the south-west corner where the
covering tiles held too few cells at the time the pool was placed. Groups now also go wherever a cell or a port lies
over 200 um from every group (later, a free place of a 50 um grid as well), and the pool grew to 60 groups. With that,
both plans routed with no overflow and no DRC violation:

.. list-table::
   :header-rows: 1

   * - r36
     - Plan A
     - Plan B
   * - first global route
     - 312 tracks on 273 gcell edges, 5 edges short
     - 302 tracks on 253 gcell edges, 18 edges short
   * - tightest area after the iterations
     - 92%, in labeling east of the median window
     - 90%, in labeling below M4
   * - routed wire
     - 3,121 mm
     - 3,083 mm
   * - setup slack: placed, tree, routed
     - +0.307, +0.191, +0.204 ns
     - +0.303, +0.252, +0.278 ns
   * - hold slack, routed
     - +0.111 ns
     - +0.094 ns
   * - read-path slack, M0, M1, M2, M3
     - +0.204, +0.268, +0.282, +0.418 ns
     - +0.303, +0.278, +0.359, +0.524 ns
   * - B_CLK lead on the earliest capture register
     - -0.007 ns (M3) to +0.119 ns
     - +0.077 to +0.205 ns
   * - insertion delay of ``clk`` registers, mean and spread
     - 1.859 ns, 0.265 ns
     - 1.733 ns, 0.238 ns
   * - cells, routed
     - 53,760
     - 53,086

The congestion maps of both (``runs/pictures/fbd_2048_plan_a_congestion.png`` and ``..._plan_b_...``) show the same
hot region, labeling, east of the middle. Plan B leaves the two row buffers side by side on the south edge, so the
median window's 64 read wires and the clock run in one band, while plan A's 84 vertical nets cross the window. Plan
A's M3 read clock came 7 ps after its earliest capture register, which the bound refuses. We took plan B.

r37: seeds, straps and the repair's long moves
----------------------------------------------

Plan B with the final spare cover was built with placer seeds 1 (the tool's default, which gave the same layout as
no seed) to 4:

.. list-table::
   :header-rows: 1

   * - r37
     - seed 1
     - seed 2
     - seed 3
     - seed 4
   * - first global route, tracks on edges
     - 292 on 222
     - 168 on 148
     - 250 on 193
     - 324 on 252
   * - tightest area after the iterations
     - 91%
     - 90%
     - 92%
     - 89%
   * - routed wire
     - 3,086 mm
     - 3,083 mm
     - 3,106 mm
     - 3,085 mm
   * - setup slack, routed
     - +0.291 ns
     - +0.272 ns
     - +0.247 ns
     - +0.343 ns
   * - hold slack, routed
     - +0.090 ns
     - +0.097 ns
     - +0.098 ns
     - +0.080 ns
   * - least B_CLK lead, 1024-word read slack
     - +0.077 ns, +0.291 ns
     - +0.135 ns, +0.297 ns
     - +0.108 ns, +0.247 ns
     - +0.146 ns, +0.343 ns
   * - other cells moved by the tree stage's repair
     - 35.1%
     - 35.5%
     - 35.0%
     - 2.7%
   * - own power estimate, final layout
     - 44.23 mW
     - 43.89 mW
     - 44.57 mW
     - 44.50 mW

The spread over the seeds is 0.10 ns of setup slack, 0.018 ns of hold slack, 156 tracks of first-pass overflow, 3
points of tightest area and 0.68 mW of estimated power. Seeds 1 to 3 fail the placement-moves check: the repair after
the tree moved about 15,400 cells that were not held, most by under 10 um (median 3.84 um), which is a spreading of
the placement rather than the re-placement of release 3.0 (the layout tool's message for that is absent from every
log). Seed 4 moved 1,209 cells (median 0.96 um) and has the most setup slack, the lowest tightest area and read
clocks at least 0.146 ns ahead of their capture registers, so the level takes seed 4.

The strap rule was compared on plan B with seed 1: with the straps of the other levels (75.6 um from offset 20.0 um,
``runs/trials/fbd_2048_straps_old.tcl``) the route stage stopped with one gcell still overflowing after the router's
iterations, where the gcell-aligned straps routed with no overflow. That is one placement each, not a proof that the
rule always helps.

Long moves of single cells
~~~~~~~~~~~~~~~~~~~~~~~~~~

In every trial the repair after the tree moved some 20 to 40 single inverters by 100 to 650 um (seed 4: 529 um at
most). A probe of the clock tree stage with the layout written after each step (not kept) found no move in
``repair_design`` and none in legalization, whose displacement was zero: all of them happen in ``repair_timing``.
Switching off the repair's cell moves (``tools/trials/fbd_2048_no_cell_moves.tcl``) or its rebuilt logic cones
(``tools/trials/fbd_2048_no_pin_swap.tcl``) left the long moves in place (645 um and 560 um). In seed 4 and in the
trial without cell moves, each of the eight longest moves put the inverter within 3 to 29 um of a cell that the same
repair removed (13 of the 16 a buffer or an inverter), and the cells it had driven before were repair buffers 250 to
650 um away. The inverters most likely take the place of the buffers that the repair's buffer removal takes out
behind them, keeping their names and nets, which shortens the wire to the new loads. We did not find the switch that
would confirm it, so this cause is an inference from the layouts. Timing is met on every such path in seed 4, and the
clock sinks stay where the tree put them.
