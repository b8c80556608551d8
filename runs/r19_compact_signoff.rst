r19: plan C signed off
======================

Plan C of run r18 as the compact level's own plan, with the spare cells held in place once legalized and the reach
check repeated on the final layout (review row D-7), at commit 0643ecc. Built with ``make COMPACT=1 final`` and signed
off with ``make COMPACT=1 signoff-grade CORES=12 RECORD=--record``, which also built the views and ran their checks, the
clock report, the stage report and the own checks. The figures were recorded in ``runs/signoff.csv`` (commit ff63bc1).

::

    SIGNOFF PASS fbd_compact: 30 passed; not applicable: frozen, rebuilt, levels, record
    figures: bench_row_cycles=512 synth_cells=41796 die_area_um2=2.2998e+06 cell_area_um2=9.838e+05
    wire_length_um=3.1287e+06 power_mw=42.141 period_ns=8.7 setup_slack_ns=0.96495 hold_slack_ns=0.076412

The own checks passed: scan shift through all nine chains (257 bits each, none wrong) with the 48 spare flops counted
apart, the four-state reset run, TopMetal2 spacing, the gate proof, and each check's bad case. So did every view check
and its bad case.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - placement
     - worst setup slack +0.963 ns after global placement, +0.944 ns after repair; 48 spare groups, 26 of them covering
       the core; farthest cell 199 um from a spare flop
   * - clock tree
     - +0.675 ns before repair; the repair's legalization placed every cell again (2.4% less wire, the fullest
       tracks judged at 103% against 110% before), and the spare cells, now FIRM, stayed
   * - global route
     - first pass 3,408 tracks over on 1,670 gcell edges, none after the router's iterations; tightest area 90% at
       (964.8, 590.4) um; 4,150,415 um; +1.041 ns after repair
   * - detailed route
     - 0 violations, 0 antenna violations; +1.092 ns, hold +0.099 ns (the flow's extraction)
   * - repair on the routed layout
     - 307 cells added or resized; +0.816 ns, hold +0.081 ns at the flow's corners
   * - finish
     - farthest cell 210 um from a spare flop; medians 76 um over all cells, 74 um (label table), 41 um (median
       window), 54 um (dividers)

Sign-off timing is 0.08 ns below the global-route estimate after repair (+1.041 against +0.965 ns), and the clock tree
took 0.27 ns from placement, which gives the duplication budget of 0.40 ns in the specification.

Layout
------

.. image:: pictures/r19_compact_routed.png

The congestion map (``make COMPACT=1 congestion-picture``, a global route of the clock tree stage's layout with the
flow's adjustments) and the placement density map:

.. image:: pictures/r19_compact_congestion.png

.. image:: pictures/r19_compact_density.png

The spare cells, in red (``make COMPACT=1 spare-picture``):

.. image:: pictures/r19_compact_spares.png

IR drop
-------

The sign-off prices the workload at the typical corner and 1.2 V. Its worst nodes are 0.58 mV (0.048%) on VDD at
(391.7, 97.8) um, the divider's last stage of lane 0 in the south-west corner west of M1, and 0.57 mV on VSS at
(1832.6, 911.0) um, the east edge's output buffers and the result registers beside them.

The slow corner was measured afterwards by the own check ``make ir-slow`` (commit b3a66e8) on this layout: the final
netlist's workload activity priced with the slow views (29.7 mW), each rail solved at 1.08 V from its TopMetal1 straps
with the technology LEF's cut resistances::

    VDD worst drop 4.199 mV (0.389% of 1.08 V), 100014 nodes
      4.199 mV at (11.0700, 612.0260) um, _60715_
    VSS worst drop 3.415 mV (0.316% of 1.08 V), 100009 nodes
      3.415 mV at (394.7360, 215.7650) um, clkbuf_leaf_1__00640_
    worst rail 0.389%, limit 3.0%

The VDD peak lies in the 56 um strip between the core's west edge and the first TopMetal1 strap, which is fed from that
strap's via stack alone (this record first said over Metal5, which carries no cell current). The own solve reads about
seven times the sign-off's drop on a lower power. Release 3.1 found the cause in the own check, which took Metal1 at
ten times its sheet resistance (run record *Static IR drop: the own check against the sign-off*); both lie far inside
the 3% limit.
