r06 to r08: release 1.1
=======================

Release 1.1 gates the label table's six state vectors by groups of 16 labels (commit 21a9c0e) and places decap cells
beside the clock tree's drivers before detailed routing (d495daa). Three runs built and signed off the same layout: the
final DEF of each has the same sha256 (ee06789e...).

- r06, commit d495daa, in the working build: the flow to GDS (``make gds``), the whole sign-off, then the views, their
  checks, the clock report, the routed stage report and the own checks. Every check passed but ``record``, whose two
  figures had moved as intended (power and setup slack) against release 1.0's record. 21 minutes for the sign-off.
- r07, a clean clone of 205a509: ``make signoff RECORD=--record``, which renewed ``runs/signoff.csv``. The sign-off
  command refuses ``--record`` together with ``--release`` ("CI and releases compare figures with the record"), so the
  record and the release bars ran in two runs, as for release 1.0.
- r08, a clean clone of the release commit 7aaa4cd: ``make signoff RELEASE=--release``.

Results
-------

r08 ran ``make signoff RELEASE=--release`` from the clean clone in 25 minutes on 15 cores: the flow to GDS, the
sign-off command with the release bars, the views and their checks, the clock report, the routed stage report and the
own checks.

.. code-block:: text

    PASS  bench        16 of 16 items passed
    PASS  slack        36 of 36 items passed
    PASS  electrical   19 of 19 items passed
    PASS  equiv        6 of 6 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
      note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  lvs          12 of 12 items passed
    PASS  goals        2 of 2 items passed
    PASS  record       16 of 16 items passed
    SIGNOFF PASS fbd: 30 passed; not applicable: frozen, rebuilt, levels, faults
    figures: power_mw=45.024 setup_slack_ns=0.56697 hold_slack_ns=0.092195

The view checks, the scan shift through nine chains, the four-state reset run, TopMetal2 and the gate proof passed, and
each bad case was refused. The routed stage spread is 0.322 ns. The lock check passed: the copies of the locked limits,
testbench and cases equal the locked files, and the pending list is empty.

Power
-----

The state vectors took their clock on every cycle in release 1.0. With their gates they draw 0.1 mW, and the sinks
above the clock gates fell from about 2,500 to 1,050, which took about 170 buffers out of that part of the tree.
*Power record of r08* (``make power-record``, generated) holds the tables, and *Portico-FBD power* the plan and the
reading of the clock tree.

.. list-table::
   :header-rows: 1

   * - Class (mW)
     - r05
     - r08
   * - registers
     - 23.19
     - 15.65
   * - clock buffers above the gates, clock gates, buffers below the gates
     - 6.33, 0.69, 4.88
     - 4.86, 0.85, 5.17
   * - SRAMs
     - 15.68
     - 15.68
   * - logic and other buffers
     - 2.79
     - 2.80
   * - total
     - 53.56
     - 45.02

Setup
-----

The worst setup path moved from the label table's merge to its closure scan. All five worst paths start at the scan's
``search_last`` and pass the comparator bank, whose outputs now also drive the release term of the 16 groups' gate
enables (``|bank_hit`` of each group). The added load sits on cells with slews near 1 ns at the slow corner, which
the route stage's repair saw at +0.94 ns with nominal wires and left alone. At sign-off the path meets the clock by
0.567 ns. The gates' own enables have +1.84 ns (design review R4-16).

Worst setup paths at the slow corner, ``func`` (slack in ns):

.. code-block:: text

    +0.567  u_label.u_scan.search_last[0]$_DFFE_PP0P_  -> u_label.u_scan.search_last[7]$_DFFE_PP0P_
    +0.590  u_label.u_scan.search_last[0]$_DFFE_PP0P_  -> u_label.u_scan.search_last[1]$_DFFE_PP0P_
    +0.594  u_label.u_scan.search_last[0]$_DFFE_PP0P_  -> u_label.u_scan.search_last[6]$_DFFE_PP0P_
    +0.605  u_label.u_scan.search_last[0]$_DFFE_PP0P_  -> u_label.u_scan.search_last[4]$_DFFE_PP0P_
    +0.607  u_label.u_scan.search_last[0]$_DFFE_PP0P_  -> u_label.u_scan.search_label[7]$_DFFE_PP0P_

Worst hold paths at the fast corner, ``func`` and ``shift`` alike (slack in ns):

.. code-block:: text

    +0.092  u_label.result_index[0]$_DFF_P_            -> M3 A_ADDR[0]
    +0.094  u_label.label_read_address[5]$_DFF_P_      -> M3 read address
    +0.096  u_label.label_read_address[1]$_DFF_P_      -> M3 read address
    +0.100  u_label.label_read_address[2]$_DFF_P_      -> M3 read address
    +0.101  u_label.label_read_enable$_DFF_PP0_        -> M3 read enable

The hold stage added 300 cells (283 in release 1.0) and the flow's margin of 0.05 ns holds at sign-off.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - r05 (d4479f5)
     - r08 (7aaa4cd)
   * - power, workload run
     - 53.6 mW
     - 45.0 mW
   * - setup slack, slow corner (``func``, ``shift``)
     - +0.998, +7.66 ns
     - +0.567, +7.31 ns
   * - hold slack, fast corner
     - +0.085 ns
     - +0.092 ns
   * - cells at synthesis, registers, clock gates
     - 42,356, 8,746, 320
     - 41,544, 8,746, 416
   * - utilization at placement start
     - 56.8%
     - 56.7%
   * - placed cells, utilization after the flow
     - 52,260, 60.1%
     - 51,641, 60.2%
   * - decap cells
     - none
     - 2,525 (29,600 um2)
   * - clock buffers (``clk`` and ``ring_clk``)
     - 2,571
     - 2,809
   * - clock insertion delay at the registers, slow corner (min, mean, max)
     - 1.575, 1.840, 1.939 ns
     - 1.543, 1.730, 1.834 ns
   * - clock skew, port skew, clock-pin slew (sign-off)
     - 0.211 ns, 0.115 ns, 63 ps
     - 0.208 ns, 0.088 ns, 68 ps
   * - static IR drop
     - 0.05% (0.58 mV)
     - 0.11% (1.34 mV)
   * - decomposition stage spread, routed
     - 0.21 ns
     - 0.32 ns
   * - coverage
     - 100% lines, 99.7% branches
     - 100% lines, 99.7% branches
   * - mutants (all, control)
     - 96.7%, 95%
     - 96.7%, 95% (the same two survivors)

The IR drop doubled while the power fell. Its worst nodes now lie in four rows of the strip west of the first supply
strap (x under 62 um). In each of them the sign-off's drop map steps by 0.4 to 1.1 mV between a clock buffer and the decap
cell placed beside it, and every cell west of that point sits at the lower voltage. The flow's own grid analysis of the
same layout (default activity) shows a smooth drop along those rails, and removing the four decap cells changed nothing
in it. We have not found the cause of the step. The drop stays far inside the 3% per rail of the specification, and
DRC and LVS are clean.

Decap cells
-----------

The flow settings said that decap cells break the kit's Metal1 rule M1.b, with no run behind the claim. The route stage
now places them before detailed routing, beside each clock buffer where its row has room, strongest buffers first. The
router ended with no violation and the sign-off's DRC found no marker in r06, r07 and r08.

The kit's extra rules, which the whole run leaves out at this size, ran on their own with ``make drc-extra`` on the GDS of
the r06 build, whose DEF equals r08's (the GDS differs only in its time stamps). 141 minutes on one core beside the other
runs.

.. code-block:: text

    PASS  drc          3 of 3 items passed, 8435 s
      gds/wires  0 shapes of the database are missing from the GDS
      gds/cells  0 cells differ between the GDS and the database
      deck       ran 862 KLayout rules
      note: density was not checked

.. image:: pictures/r08_routed.png
