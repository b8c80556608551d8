r03: whole sign-off from a clean checkout
==========================================

Commit 4c6cae9, built from a clean clone by ``make gds views clock-report stage-slack-final``, then the whole sign-off
run with ``--record``, then ``make own-checks``. The RTL is the frozen RTL (commit 2e9952d). 23 minutes in all.

Cause and fix before it
-----------------------

The first attempt at this commit's parent stopped at global route: with the final labeling unit, one vertical Metal4
gcell over the forward table's logic held 9 tracks against 8, while Metal4 as a whole was 28% used.

.. code-block:: text

    violation type: Vertical congestion
        comment: capacity:8 usage:9 congestion:1
        bbox = (1310.4000, 655.2000) - (1317.6000, 662.4000) on Layer -

A routability-driven global placement changed nothing there. Keeping 0.10 of Metal4 instead of 0.15 for global routing
cleared it, and detailed routing ended with no violations.

Sign-off
--------

.. code-block:: text

    PASS  bench        16 of 16 items passed
    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
    PASS  crossings    7 of 7 items passed
    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    PASS  routing      6 of 6 items passed
    PASS  lvs          12 of 12 items passed
    PASS  drc          3 of 3 items passed
    SIGNOFF PASS fbd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, slow corner, ``func``
     - +0.596 ns
   * - hold slack, fast corner, ``shift``
     - +0.037 ns
   * - clock skew, port skew, clock-pin slew
     - 0.217 ns, 0.087 ns, 69 ps
   * - power (workload run)
     - 51.0 mW, 14.3 mW of it in the SRAMs
   * - static IR drop
     - 0.10% (1.18 mV)
   * - die, core
     - 2021.76 x 1357.02 um, 2001.60 x 1334.34 um
   * - placed cells, utilization
     - 50,520, 59.1%
   * - coverage, mutants
     - 99.8% of lines, 99.0% of branches; 28 of 30 and 19 of 20

The kit's extra DRC rules are left out of this run, as a release of this size does; they passed on r02's layout and
were not run on this one.

Own checks
----------

Clock insertion delay and skew on the routed, extracted layout (``make clock-report``):

.. code-block:: text

    slow   clk       registers    7951   1.449   1.657   1.752   0.304
    slow   clk       macros         10   1.449   1.501   1.557   0.108
    slow   ring_clk  registers     498   1.206   1.237   1.258   0.052
    fast   clk       registers    7951   0.643   0.733   0.764   0.121
    fast   clk       macros         10   0.643   0.663   0.684   0.041

Decomposition stages on the routed layout (``make stage-slack-final``, flow parasitics):

.. code-block:: text

    s1_          339            1.016
    s2_          119            1.125
    s3_          123            1.133
    s4_          127            1.227
    s5_          131            1.255
    s6_          161            0.899
    s7_           34            1.260
    spread                      0.362 (limit 1.5)

The scan shift passed through all nine chains of the final netlist, the four-state run saw no unknown control output
after reset, and the TopMetal2 check found no TopMetal2 shape; each refused its bad input.

.. code-block:: text

    SCAN PASS: 9 chains
    XCHECK PASS
    TopMetal2 (134/0): 0 shapes, 0 after merging, 0 wider than 5 um
    TM2.bR violations: 0 (5 um beside a line wider than 5 um over a run of more than 50 um)

Register duplication: none was needed, so the table has no row. After placement the lowest register slack was
+0.50 ns (``u_label.u_label_ram.read_data[8]``, fanout 3), and after the repair's buffer trees no register output
drives more than 8 pins; the coefficient bank's registers drive 2 each.

.. code-block:: text

    # register fanout slack_ns   (lowest slacks after placement)
    u_label.u_label_ram.read_data[8]$_DFF_P_ 3 0.5028
    u_label.u_scan.record_single$_DFF_P_ 3 0.6766
    u_coreg.pair_valid$_DFF_PP0_ 4 0.7331

Open: the hold margin after routing (0.037 ns) is small, and nothing repairs hold after detailed routing.

Picture: ``runs/pictures/r03_routed.png``.
