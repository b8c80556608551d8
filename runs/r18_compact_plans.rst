r18: plans B and C of the compact level
=======================================

Two other plans for ``fbd_compact`` at commit 403cdeb, each from a settings file that sources the level's own and
changes the plan alone, against plan A of run r17::

    make COMPACT=1 BUILD=build/plan_b LEVEL_SETTINGS=runs/plans/plan_b.tcl final
    make COMPACT=1 BUILD=build/plan_c LEVEL_SETTINGS=runs/plans/plan_c.tcl final

(``runs/plans/plan_c.tcl`` became the level's own plan in commit 0643ecc, and plan A moved to ``runs/plans/plan_a.tcl``.)

- Plan B takes the core to the upper end of the allowed aspect, 1886.88 x 1179.36 um at 1.60:1, the widest that the
  die bound allows there. The north macros then meet with their halos touching, and the middle band is 739.8 um.
- Plan C keeps plan A's core and groups the macros by the unit that reads them: both row buffers on the south edge
  beside the median window, the label table and the label memory on the north edge beside labeling, M0 at the
  north-west corner. The clock channel lies between M1 and M2.

Each build ran on through detailed routing, which takes under half a minute here. The power of each plan came from
the sign-off's power check alone (``signoff run ... --only power``) with a copy of the level's configuration that named
the plan's build folder; the copy was not kept.

.. list-table::
   :header-rows: 1

   * - Figure
     - A (r17)
     - B
     - C
   * - core, aspect
     - 1823.52 x 1224.72 um, 1.49
     - 1886.88 x 1179.36 um, 1.60
     - 1823.52 x 1224.72 um, 1.49
   * - worst setup slack, global placement and after repair
     - +0.836 ns, +0.762 ns
     - +0.715 ns, +0.628 ns
     - +0.963 ns, +0.944 ns
   * - wire length, placement (HPWL)
     - 2,166,231 um
     - 2,362,288 um (+9.1%)
     - 2,379,822 um (+9.9%)
   * - first-pass global-route overflow
     - 1,392 tracks on 1,052 edges
     - 2,313 tracks on 1,605 edges
     - 3,405 tracks on 1,556 edges
   * - tightest area of the global route
     - 97% of capacity
     - 109%, label table (0.1% of the die over 100%)
     - 91%, above M1
   * - global-route wire length
     - 4,014,112 um
     - 4,214,664 um (+5.0%)
     - 4,121,694 um (+2.7%)
   * - overflow after repair
     - 0
     - 0
     - 0
   * - repair cells, final
     - 7,857
     - 8,434
     - 7,866
   * - routed setup and hold (the flow's extraction)
     - +0.680 ns, +0.086 ns
     - +0.902 ns, +0.077 ns
     - +0.988 ns, +0.085 ns
   * - power, workload run (sign-off)
     - 43.65 mW
     - 43.42 mW
     - 42.69 mW

At placement and global route plan A has the shortest wires and the least first-pass overflow. Plan B runs the label
region over capacity at global route and is dropped. Plan C has the best placement slack and the lowest congestion peak,
for 2.7% more global-route wire, and its power is 0.96 mW below plan A's, leaving 1.3 mW to the goal against 0.35 mW.
A split of the two power reports by instance name put 0.92 mW of the difference in the clock buffers and gates (11.36
against 10.45 mW), with registers, logic and SRAMs within 0.1 mW. Plan C was taken, since power is the tightest goal of
the level and it is also ahead on setup slack.

In plan C the clock tree stage's repair placed every cell again (3.1% less wire, the fullest tracks judged at 102%
against 110% before), which moved the spare cells; review row D-7 and run r19 follow that up.

An earlier build of plans B and C, on the first spare pool of run r16 and plan A's core of 1829.28 x 1220.94 um, had
ranked plan A first on placement slack as well, and plan C then left one overflowing gcell after repair, which stopped
its route stage.
