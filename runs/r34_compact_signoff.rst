r34: the compact level of release 3.1 signed off
================================================

The compact level with the settings of run r33's trial g3 (routability-driven placement at 85%, blocked rows in the
pin-edge bands, TopMetal1 straps shifted by 0.62 um, placer seed 3, synchronizer stages side by side, the tree of buf_2
to buf_8 with a buf_8 root, held in place with its sinks once built, ``clk`` and ``rst_n`` 4.8 um apart), at commit
0a1b43d, whose flow and scripts equal the release's. Built with ``make COMPACT=1 final`` (final DEF equal to g3's) and
signed off with ``make COMPACT=1 signoff-grade CORES=10 RECORD=--record`` in 26 minutes, which also built the views and
ran their checks, the clock report, the stage report and the own checks. The review of cases E-1 to E-17 came before
this sign-off; only the sign-off's power item had run on trial layouts by then (r32, r33).

::

    SIGNOFF PASS fbd_compact: 30 passed; not applicable: frozen, rebuilt, levels, record
    figures: bench_row_cycles=512 synth_cells=41796 die_area_um2=2.2998e+06 core_area_um2=1.9438e+06 cell_area_um2=9.8026e+05
    wire_length_um=2.9579e+06 power_mw=41.419 period_ns=8.7 setup_slack_ns=0.95328 hold_slack_ns=0.089654

Every view check and its bad case passed, and so did the own checks: scan shift through all nine chains (8 x 1,039 or
1,040 flops on ``clk``, 498 on ``ring_clk``, 257 bits each, none wrong), the four-state reset run, TopMetal2 spacing,
the gate proof, the slow-corner IR drop, the placement moves and the route margin, each with its bad case. The
duplication table and the power record were generated from this run (*Register duplication, compact level of the 115
MHz grade*, *Power record of r34 (fbd_compact)*).

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - placement
     - worst setup slack +0.749 ns after global placement, +0.796 ns after repair; 48 spare groups, 26 of them covering
       the core; the routability-driven placer ended with its top 1% of routes at 1.21 of its 85% aim
   * - clock tree
     - 12,091 registers, clock gates and tree buffers fixed once the tree stood; -0.812 ns before repair at the enable of
       ``u_input.u_cfg_gate``, +0.633 ns on register paths when the timing repair began, +1.081 ns after it; no
       placement of every cell
   * - global route
     - first pass 1,146 tracks over on 886 gcell edges, none after the router's iterations; tightest area 90% at
       (374.4, 604.8) um; +1.054 ns after repair, and no overflow after the repair's route
   * - detailed route
     - 0 violations, 0 antenna violations; +1.112 ns (the flow's extraction)
   * - repair on the routed layout
     - +0.860 ns, hold +0.099 ns at the flow's corners
   * - finish
     - 72.4% utilization; farthest cell 232 um from a spare flop; medians 77 um over all cells, 72 um (label table),
       49 um (median window), 50 um (dividers)

Moves after the tree (``make COMPACT=1 placement-moves``, Manhattan distance in um; cells that repair rebuilt under a
reused name are counted apart)::

    stage        cells  rebuilt   moved  largest  median  sinks moved  largest  median  tree moved  largest
    cts          43497     6426    2290   498.54    0.96            0        -       -           0        -
    route        43498      913     366    44.76    0.72            0        -       -           0        -
    hold         43498        7       0        -       -            0        -       -           0        -
    final        43498        0       0        -       -            0        -       -           0        -

No sink, clock gate or tree buffer moved after the tree was built; the repair's legalization moved 5.3% of the other
cells, by a median of 0.96 um. The largest moves are single inverters (up to 498.54 um) whose connections did not
change; why the repair moved each was not traced. The same script on
release 3.0's layout (run r21) reads 8,466 sinks moved by up to 113.28 um and 58.7% of the other cells moved.

Clock tree
----------

``make COMPACT=1 clock-report`` at the slow corner::

    clock     sinks       count     min    mean     max  spread
    clk       registers    8326   2.043   2.232   2.340   0.297
    clk       macros         10   2.043   2.114   2.143   0.100
    ring_clk  registers     498   1.409   1.477   1.543   0.134

    clk       SRAM clock pins against the register mean: -0.118 ns

    clock     part          cells  masters
    clk       above gates     424  buf_2 262, buf_4 46, buf_8 116
    clk       below gates    2221  buf_2 1496, buf_4 322, buf_8 403
    clk       clock gates     413

The sign-off reads a clock skew of 0.237 ns and a port skew of 0.104 ns; its clock checks pass. At the fast corner the
mean insertion is 0.886 ns with a spread of 0.134 ns.

Route margin and spare room
---------------------------

``make COMPACT=1 route-margin``: tightest global-route area 90%, limit 95%. ``make COMPACT=1 spare-room``: within 20 um
of the 48 spare groups the standard cells fill a median 76.6% of the free area, at most 89.4% and at least 54.1%.

IR drop
-------

The sign-off prices the workload at the typical corner and 1.2 V: 0.86 mV (0.072%) on VDD at ``hold11155`` (18.3,
944.7) um, in the strip west of the first TopMetal1 strap, and 0.565 mV (0.047%) on VSS at a divider register of lane 1
(391.6, 79.7) um, west of M1. The own check at the slow corner (``make ir-slow``, corrected in this release)::

    VDD worst drop 0.525 mV (0.049% of 1.08 V), 107298 nodes
      0.525 mV at (870.6770, 340.6520) um, clkbuf_0__00634_
    VSS worst drop 0.599 mV (0.055% of 1.08 V), 107293 nodes
      0.599 mV at (387.3030, 116.8770) um, u_decomp1.u_divider.s5_divisor[20]$_DFF_P_
    worst rail 0.055%, limit 3.0%

Both lie far inside the 3% limit. The run record *Static IR drop: the own check against the sign-off* compares the two
models with hand calculations.

The kit's extra DRC rules
-------------------------

``make drc-extra COMPACT=1`` ran on this GDS beside the release run; its result is in the record of run r35.

Layout
------

.. image:: pictures/fbd_compact_routed.png

The congestion map (a global route of the clock tree stage's layout with the flow's adjustments) and the placement
density map:

.. image:: pictures/fbd_compact_congestion.png

.. image:: pictures/fbd_compact_density.png

The spare cells, in red:

.. image:: pictures/fbd_compact_spares.png

Not checked
-----------

- The route margin holds for this layout and seeds 1 to 4 of its settings (run r33); how the strap shift helps is not
  established, so a metal-only ECO should be routed globally first and judged by the same check.
- The buffer that repair could put between a synchronizer's stages after the placement stage is not checked on the
  final netlist; in this layout every pair connects directly.
