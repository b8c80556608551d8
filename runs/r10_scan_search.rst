r10: the scan's decoded last member, and setup repair on the routed layout
==========================================================================

Working build of both grades with ``make -j2 signoff CORES=7`` at commit 4553e77 (RTL a1a943f). The 130 MHz grade
went through the whole sign-off; every check passed except ``record``, which has no recorded figures for
``fbd_130`` yet. The 115 MHz grade did not start its layout, because the own checks, which had no dependency on the
GDS, ran first under ``-j2`` and stopped the make. The hand-off views of the 130 MHz grade were not built either,
since its make stopped at the failed record.

Changes since r09
-----------------

**Label scan search (RTL).** r09 failed only on the closure scan's search loop, where each of the 255 labels was
compared with ``search_last``. The plan in r09 proposed a 256-bit mask register updated from a prefix OR. Built that
way, it added 1,179 cells in synthesis and 256 flops, and global routing overflowed in three gcells over the label
table, so that form was dropped before routing. The RTL now holds the last member decoded by halves in 48 flops
(groups of 16 labels above it, its own group, places above it in a group) behind one clock gate that opens on a take
or a find. Each label's greater-than term is one AND-OR gate from these registers. The search finds the same member
in the same cycle and every output is unchanged. The internal ``candidates`` vector differs from the old form only
after a search has ended, where nothing reads it (design review R5-2). Synthesis grew by 412 cells (42,211 against
41,799), registers by 40.

**Setup repair on the routed layout (flow).** With the new RTL the routed layout first came out at +0.055 ns, on
``u_label.looked_forward[1]``: detailed routing had put a 90 fF net behind an ``and4_1`` and a ``nor4_1`` with a
1.29 ns slew, which the global-route estimate had not shown, and the path lost about 0.5 ns there. The repair stage
after routing, which repaired only hold, now repairs setup first on the extracted wires, aiming at 0.3 ns. It resized
12 cells, and the worst path went to +0.168 ns, where the SRAM read paths now bind. The hold repair that follows keeps
the same setup margin and inserted 204 buffers, as before.

**Make.** ``make signoff`` now signs off both grades. The own checks run in a make of their own once the final
netlist and GDS exist: before, a make started on a clean build chose the stitched netlist for the scan shift, and
under ``-j`` the TopMetal2 check could run before the GDS existed.

Results, 130 MHz grade
----------------------

.. code-block:: text

    PASS  slack        36 of 36 items passed
    PASS  power        4 of 4 items passed
    PASS  mutants      2 of 2 items passed
    PASS  faults       6 of 6 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          12 of 12 items passed
    ERROR record       0 of 1 items passed
            error run: runs/signoff.csv has no row for fbd_130: run once with --record, and commit it
    figures: synth_cells=42206 power_mw=49.886 period_ns=7.69 setup_slack_ns=0.16772 hold_slack_ns=0.093986

.. list-table::
   :header-rows: 1

   * - Figure
     - r09 (flow's extraction)
     - r10 (sign-off)
   * - setup slack, slow corner
     - -0.087 ns
     - +0.168 ns
   * - hold slack, fast corner
     - +0.092 ns
     - +0.094 ns
   * - cells at synthesis (synthesis report)
     - 41,799
     - 42,211
   * - placed cells, utilization
     - 51,925, 60.5%
     - 52,107, 60.3%
   * - power, workload run at 7.69 ns
     - not measured
     - 49.9 mW (bound 54.0 mW)
   * - static IR drop
     - not measured
     - 0.06%
   * - decomposition stage spread (routed)
     - 0.51 ns
     - 0.53 ns (S6 +0.289 to S3 +0.822 ns)

The scan's new gate has +0.300 ns of setup slack at its enable and +0.549 ns of hold on this layout (design review
R5-8). The mutants left the same two survivors as release 1.1, and the six planted faults each failed their run.
