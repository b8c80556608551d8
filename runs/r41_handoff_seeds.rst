r41: seeds, straps and the repair after the tree in the hand-off level
======================================================================

Plan A (run r40) was built to the routed layout at 8 threads with placer seeds 1 to 4, each once with the repair's own
cell moves, as in the other levels (``runs/trials/fbd_handoff_cell_moves_seedN.tcl``), and once without them, as the
level now has it (``runs/trials/fbd_handoff_seedN.tcl``; seed 3 is ``flow/settings_handoff.tcl`` itself). Every
layout was judged by the same figures as in r40 and priced by the sign-off's power check alone::

    signoff run signoff/fbd_handoff.toml -D level=NAME --only power --out build/so-pw-NAME

Moves are those of the clock tree stage against the places that the tree was built for, as ``make HANDOFF=1
placement-moves`` counts them (other cells, of all cells kept), with the share of the unheld cells that moved,
rebuilt or not, beside it.

Seeds with the repair's cell moves
----------------------------------

.. list-table::
   :header-rows: 1

   * - r41, cell moves
     - seed 1
     - seed 2
     - seed 3
     - seed 4
   * - first global route, tracks on edges
     - 341 on 271
     - 465 on 307
     - 312 on 256
     - 479 on 301
   * - tightest area after the iterations
     - 91%
     - 90%
     - 89%
     - 91%
   * - setup slack: placed, tree, routed, final
     - +0.641, +0.998, +1.102, +0.956
     - +0.936, +0.742, +0.684, +0.386
     - +0.842, +1.096, +1.017, +0.793
     - +0.578, +0.829, +0.670, +0.548
   * - hold slack, final
     - +0.095
     - +0.096
     - +0.093
     - +0.093
   * - other cells moved by the tree stage; unheld share
     - 3.1%; 6.2%
     - 1.4%; 1.9%
     - 5.04%; 11.5%
     - 3.2%; 7.6%
   * - largest move of a cell that kept its nets
     - 210 um
     - 29 um
     - 727 um
     - 442 um
   * - sign-off power
     - 42.25 mW
     - 41.63 mW
     - 41.50 mW
     - 41.96 mW

Seed 3 fails the 5% limit on moves (2,222 of 44,088 cells), and seed 1 misses the release's power target.

The repair's spread
-------------------

In the derivative, seeds 1 to 3 let the repair after the tree move about a third of the cells that were not held
(run r37). None of this level's seeds does so, so the derivative's seed 1 was built again to its clock tree stage with
the scripts of this release (``runs/trials/fbd_2048_seed1.tcl``). It repeated r37: 15,392 other cells moved (35.1%,
median 3.84 um). Read against the places of the tree, every move keeps its row (no vertical move at all), most are one
to eight sites along it, and 12,253 cells were also mirrored. Each of the stage's three legalizations reports a total
displacement of 0.0, and the repair's log reports 92 cells moved off the supply rails that sag most, so neither
accounts for the moves. The moves match a detailed-placement improvement of wire length, done within the repair.

The same stage was run twice more on the same stitched placement. With the repair's progress printed in full
(``tools/trials/fbd_2048_seed1_verbose.tcl``) the log held nothing more, and the layout was the same. Without the
repair's own cell moves (``tools/trials/fbd_2048_seed1_no_cell_moves.tcl``) the stage moved 1,110 other cells (2.5%)
and mirrored 530, at the same setup slack after the repair (+0.260 ns). The spread is therefore made by the repair's
cell moves, its pass that moves cells for shorter wires after new logic. What makes that pass spread the whole die in
some placements and not in others is not reported by the tool. We did not find it.

Seeds without the repair's cell moves
-------------------------------------

.. list-table::
   :header-rows: 1

   * - r41, no cell moves
     - seed 1
     - seed 2
     - seed 3
     - seed 4
   * - first global route, tracks on edges
     - 328 on 261
     - 469 on 305
     - 331 on 265
     - 474 on 309
   * - tightest area after the iterations
     - 89%
     - 92%
     - 88%
     - 89%
   * - routed wire
     - 2,993 mm
     - 3,010 mm
     - 3,003 mm
     - 3,026 mm
   * - setup slack: placed, tree, routed, final
     - +0.641, +0.930, +0.997, +0.842
     - +0.936, +0.741, +0.764, +0.497
     - +0.842, +1.102, +1.141, +0.875
     - +0.578, +0.829, +0.850, +0.737
   * - hold slack, final
     - +0.094
     - +0.093
     - +0.094
     - +0.092
   * - other cells moved by the tree stage; unheld share
     - 3.0%; 5.7%
     - 1.2%; 1.7%
     - 4.8%; 10.8%
     - 2.8%; 6.4%
   * - largest move of a cell that kept its nets
     - 233 um
     - 8 um
     - 422 um
     - 797 um
   * - spare groups covering the core, farthest cell at placement
     - 43, 210 um
     - 45, 204 um
     - 44, 208 um
     - 43, 207 um
   * - sign-off power
     - 42.23 mW
     - 41.63 mW
     - 41.54 mW
     - 41.93 mW

Every seed passes the moves limit, the route margin and the hold margin without the cell moves. Over the four seeds
the final setup slack averages +0.738 ns against +0.671 ns with them, and spreads over 0.378 ns against 0.570 ns. The
spread over the seeds is 0.378 ns of setup slack, 0.002 ns of hold slack, 146 tracks of first-pass overflow, 4 points
of tightest area and 0.69 mW of power. The level takes the repair without cell moves (``tools/handoff_repair.tcl``).

The decision order of r40 then leaves seeds 2, 3 and 4 under the 42.0 mW target, and of those seed 3 has the most
setup slack, the least tightest area and the fewest first-pass overflows, so the level takes seed 3. Its moves reach
4.8% of the other cells, the closest of the four to the 5% limit. The largest moves of cells that kept their nets, up
to 797 um, are single inverters and buffers as in r37. The remaining moves of seed 3 come from the resizing and the
hold buffers, which legalization places among the held cells.

Straps
------

The TopMetal1 strap rule was compared on two placements, seeds 1 and 2 with the repair's cell moves, each with the
straps of the 115 MHz grade (75.6 um from an offset of 20.0 um, ``runs/trials/fbd_handoff_straps_old.tcl``) and on
gcell boundaries (72.0 um from 18.72 um), both with the single VDD strap at 14.4 um. The grid is laid before placement,
so each rule gets its own placement from the same seed.

.. list-table::
   :header-rows: 1

   * - r41, straps
     - seed 1, 115 MHz rule
     - seed 1, gcell rule
     - seed 2, 115 MHz rule
     - seed 2, gcell rule
   * - first global route, tracks on edges
     - 1,973 on 1,276
     - 341 on 271
     - 1,730 on 1,141
     - 465 on 307
   * - tightest area after the iterations
     - 91%
     - 91%
     - 88%
     - 90%
   * - setup slack, final
     - +0.733 ns
     - +0.956 ns
     - +0.464 ns
     - +0.386 ns

On both placements the gcell rule leaves a quarter to a fifth of the first route's overflow, which the router's
iterations must otherwise clear. The tightest area after them ties on seed 1 and is 2 points lower with the old rule
on seed 2. We decided by the first route, since it shows the room that a metal-only ECO's incremental route starts
from, and take the gcell rule. It moves the supply pins against ``fbd_eco``'s, which the integration notes list.
