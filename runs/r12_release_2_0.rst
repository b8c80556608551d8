r12: release 2.0, the 130 MHz grade beside the 115 MHz grade
=============================================================

Release run of both grades: ``make -j2 signoff RELEASE=--release CORES=7`` from a clean clone of commit 2cc5e4c, whose
``runs/signoff.csv`` holds the figures that run r11 recorded for ``fbd`` and ``fbd_130`` from a clean clone of bafb787.
The layouts of r11 and r12 come from the same committed files at eight threads, and their final DEFs are equal. The
figures and paths below are r11's, which r12 reproduced (see Sign-off).

.. image:: pictures/r11_routed_130.png
   :width: 640

Routed layout of the 130 MHz grade (r11): the five SRAMs in strips along the north and south edges, the same outline,
macro places, pins and supply grid as release 1.1.

Changes since release 1.1
-------------------------

- A second sign-off configuration, ``signoff/fbd_130.toml``, with the locked limits of the 130 MHz grade, and one
  constraint file for each grade's period. ``make GRADE=115`` and ``make GRADE=130`` build the grades into their own
  folders, and ``make signoff`` signs off both.
- The closure scan holds its last member decoded by halves in 48 flops, so that no register drives all 256
  comparisons of its search loop (r09, r10). The scan finds the same member in the same cycle as before. Review of
  the change: design review R5-1 to R5-13.
- The repair stage after routing repairs setup on the extracted wires before it repairs hold, aiming at 0.3 ns (r10).
- Five new cases in the testbench (``collisions``, ``overhang``, ``features``, ``handshake``, ``workload_130``) and
  six planted faults that the sign-off checks in every run. The locked cases and testbench are unchanged.

Before and after
----------------

r08 is release 1.1 (115 MHz, commit 7aaa4cd). Power is the sign-off's figure for the workload run at the grade's own
period, at the typical corner.

.. list-table::
   :header-rows: 1

   * - Figure
     - r08, 115 MHz
     - r11, 130 MHz grade
     - r11, 115 MHz grade
   * - core period
     - 8.70 ns
     - 7.69 ns
     - 8.70 ns
   * - setup slack, slow corner (``func``, ``shift``)
     - +0.567, +7.31 ns
     - +0.168, +6.51 ns
     - +0.737, +7.45 ns
   * - hold slack, fast corner
     - +0.092 ns
     - +0.094 ns
     - +0.088 ns
   * - power, workload run (bound)
     - 45.0 mW (48.0)
     - 49.9 mW (54.0)
     - 44.5 mW (48.0)
   * - registers
     - 15.65 mW
     - 17.60 mW
     - 15.68 mW
   * - clock network
     - 10.89 mW
     - 11.69 mW
     - 10.32 mW
   * - SRAMs
     - 15.68 mW
     - 17.47 mW
     - 15.68 mW
   * - logic and other buffers
     - 2.80 mW
     - 3.13 mW
     - 2.80 mW
   * - cells at synthesis, registers, clock gates
     - 41,544, 8,746, 416
     - 42,206, 8,786, 417
     - 41,538, 8,786, 417
   * - utilization at placement start
     - 56.7%
     - 57.0%
     - 56.8%
   * - placed cells, utilization after the flow
     - 51,641, 60.2%
     - 52,107, 60.3%
     - 51,441, 60.1%
   * - clock buffers (``clk`` and ``ring_clk``)
     - 2,809
     - 2,683
     - 2,832
   * - clock insertion delay at the registers, slow corner (min, mean, max)
     - 1.543, 1.730, 1.834 ns
     - 1.670, 1.866, 1.965 ns
     - 1.654, 1.851, 1.975 ns
   * - clock skew, port skew, clock-pin slew (sign-off)
     - 0.208 ns, 0.088 ns, 68 ps
     - 0.190 ns, 0.073 ns, 71 ps
     - 0.219 ns, 0.101 ns, 66 ps
   * - static IR drop
     - 0.11% (1.34 mV)
     - 0.06% (0.73 mV)
     - 0.13% (1.50 mV)
   * - decomposition stage spread, routed (worst and best stage)
     - 0.32 ns
     - 0.53 ns (S6 +0.289, S3 +0.822)
     - 0.19 ns (S3 +0.952, S4 +1.141)
   * - coverage
     - 100% lines, 99.7% branches
     - 100% lines, 99.7% branches
     - 100% lines, 99.7% branches
   * - mutants (all, control)
     - 96.7%, 95%
     - 96.7%, 95% (the same two survivors)
     - 96.7%, 95% (the same two survivors)

The power record of each grade splits these classes further (``runs/power_r11_130.rst``, ``runs/power_r11_115.rst``).
At 130 MHz every class rises with the clock rate, which is 13% higher: registers by 12%, the clock network by 13%
and the SRAMs by 11% against the 115 MHz grade of this release, 5.4 mW (12%) in all. The static IR drop of the 115 MHz
grade (0.13%) is near release 1.1's, and the 130 MHz layout reads 0.06%; we did not look into where each worst node
lies.

Worst paths
-----------

Five worst setup paths at the slow corner and hold paths at the fast corner, ``func`` mode, from the sign-off's
reports (slack in ns).

130 MHz grade:

.. code-block:: text

    setup
    +0.168  u_background.u_line2_ram.u_macro  -> u_background.u_line2_ram.macro_word[30]$_DFF_P_
    +0.172  u_background.u_line2_ram.u_macro  -> u_background.u_line2_ram.macro_word[13]$_DFF_P_
    +0.173  u_background.u_line2_ram.u_macro  -> u_background.u_line2_ram.macro_word[14]$_DFF_P_
    +0.174  u_background.u_line2_ram.u_macro  -> u_background.u_line2_ram.macro_word[15]$_DFF_P_
    +0.176  u_background.u_line2_ram.u_macro  -> u_background.u_line2_ram.macro_word[12]$_DFF_P_
    hold
    +0.094  scan_in[0]                        -> u_config.settle_count[1]$_DFFE_PP0P_
    +0.097  lo_tdata[8]                       -> u_input.beat_lo[8]$_SDFF_PP0_
    +0.098  u_background.next_column[2]$_DFFE_PP0P_  -> u_background.u_line1_ram.u_macro
    +0.099  u_coreg.next_column[8]$_DFFE_PP0P_       -> u_coreg.u_coreg_ram.u_macro
    +0.100  u_label.write_valid$_DFF_PP0_            -> u_label.u_table_ram.u_macro

115 MHz grade:

.. code-block:: text

    setup
    +0.737  u_label.u_label_ram.read_data[9]$_DFF_P_  -> u_label.looked_forward[1]$_DFF_P_
    +0.871  u_label.u_table.free_label[0]$_DFF_PP0_   -> u_label.u_table.free_label[2]$_DFF_PP0_
    +0.915  u_label.u_label_ram.read_data[9]$_DFF_P_  -> u_label.looked_merged$_DFF_P_
    +0.941  u_label.u_table.free_label[0]$_DFF_PP0_   -> u_label.u_table.free_label[1]$_DFF_PP0_
    +0.984  u_label.u_label_ram.read_data[9]$_DFF_P_  -> u_label.looked_forward[0]$_DFF_P_
    hold
    +0.088  u_coreg.next_column[3]$_DFFE_PP0P_        -> u_coreg.u_coreg_ram.u_macro
    +0.097  u_coreg.next_column[6]$_DFFE_PP0P_        -> u_coreg.u_coreg_ram.u_macro
    +0.107  u_decomp0.u_divider.s7_zeff[1]$_DFF_P_    -> u_decomp0.u_divider.s6_low_difference[5]$_DFF_P_
    +0.108  u_coreg.next_column[7]$_DFFE_PP0P_        -> u_coreg.u_coreg_ram.u_macro
    +0.110  u_background.u_median.s3_codes[5]$_DFF_P_ -> u_background.u_median.out_codes[5]$_DFF_P_

At 130 MHz the SRAM read paths bind. The macros' clock-to-output is 6.97 ns at the slow corner with the derate, and
each read word goes straight into a capture register, so their margin rests on the clock tree's arrival at the macro
against that register. The 115 MHz grade's worst path is the labeling window's forward lookup from the M3 read data.
The label scan search, which failed in r09, has +0.25 ns at 130 MHz with the flow's extraction (design review R5-8).

The hold repair after routing added 204 buffers at 130 MHz. Hold at the fast corner is held by the flow's margin of
0.05 ns in both grades.

Sign-off
--------

.. code-block:: text

    SIGNOFF PASS fbd_130: 29 passed; not applicable: lock, frozen, rebuilt, levels, record
    SIGNOFF PASS fbd: 29 passed; not applicable: lock, frozen, rebuilt, levels, record

Those are r11's lines, with ``--record``. r12, with ``--release`` and the recorded figures, from a clean clone of
2cc5e4c (30 minutes for both grades side by side):

.. code-block:: text

    SIGNOFF PASS fbd: 30 passed; not applicable: lock, frozen, rebuilt, levels
    SIGNOFF PASS fbd_130: 30 passed; not applicable: lock, frozen, rebuilt, levels
    figures: ... power_mw=49.886 period_ns=7.69 setup_slack_ns=0.16772 hold_slack_ns=0.093986 ...
    figures: ... power_mw=44.485 period_ns=8.7 setup_slack_ns=0.73692 hold_slack_ns=0.08807 ...

The final DEF of each grade in r12 equals r11's. Every view check, the clock report, the routed stage report and
every own check passed for both grades (``make signoff`` ended without error).

Extra DRC rules
---------------

The kit's extra rules, which the whole run leaves out at this size, ran on their own with ``make drc-extra`` for each
grade on r11's GDS, whose DEFs equal r12's (the GDS differ only in their time stamps): 151 minutes at 130 MHz and 149
minutes at 115 MHz, on one core each beside other runs.

.. code-block:: text

    fbd_130  PASS  drc  3 of 3 items passed, 9083 s
               gds/wires  0 shapes of the database are missing from the GDS
               gds/cells  0 cells differ between the GDS and the database
               deck       ran 862 KLayout rules
    fbd      PASS  drc  3 of 3 items passed, 8962 s

Not run
-------

- The power figures rest on the workload run without cell delays (no glitch power), as in release 1.1.
