r15: release 2.1, the M3 write skip as an ECO on both grades
============================================================

Release run of all four levels: ``make -j2 signoff RELEASE=--release CORES=6`` from a clean clone of commit eb95606,
with an empty HOME, in 73 minutes on 15 cores. It rebuilt both base grades from the committed files, then each grade's
ECO level from the base's final database, and gave SIGNOFF PASS at every level under the release bars::

    SIGNOFF PASS fbd: 30 passed; not applicable: lock, frozen, rebuilt, levels
    SIGNOFF PASS fbd_eco: 31 passed; not applicable: lock, rebuilt, levels
    SIGNOFF PASS fbd_130: 30 passed; not applicable: lock, frozen, rebuilt, levels
    SIGNOFF PASS fbd_130_eco: 31 passed; not applicable: lock, rebuilt, levels

The lock check has nothing to compare in a clone outside the project's folder; it passes in the project (CI runs it).
The record check compared each level with ``runs/signoff.csv``: the base rows of r11 and the ECO rows of r14, which
ran before the clock leaf fix of eb95606 and lie within the record's 2%. Every hand-off view of each level was built
and passed its check and bad case, and the own checks passed on each: scan shift through all nine chains, the
four-state reset run, clock insertion and skew, routed stage slack, the TopMetal2 check and the gate proof, each with
its bad case. The base levels' figures equal r11's.

.. image:: pictures/eco_fbd_130_eco.png
   :width: 480

The region around M3 (top right, with M1 beside it) in the 130 MHz ECO level: base cells in grey, fill and decap in
light grey, the ECO's 103 cells in red. ``pictures/eco_fbd_eco.png`` shows the same for the 115 MHz level, where the
window gate's clock leaves lie some 700 um south of M3 and the eight new ``current_raw`` registers sit beside them.

The change
----------

The change list (``scripts/eco_change.py``) compared the patched netlist with the base's by random-pattern values of
every net. In both grades it found 28 new registers and two changed endpoints, M3's ``A_MEN`` and ``A_WEN``, copied 42
gates (41 at 115 MHz) and read 31 base nets. The ECO stage added 27 tie cells and four scan-enable buffers, joined the
28 registers to chain 6 (1,064 flops, the other clock chains 1,036), and drove the macro pins' own buffer chains (130
MHz) or the pins themselves (115 MHz). The repair added two fanout buffers (and two slew buffers at 115 MHz). Fill
came back under its own names outside the new cells: 77,846 cells restored and 243 dropped at 130 MHz, 77,460 and 247
at 115 MHz.

Before and after
----------------

Base figures are release 2.0's (r11, equal in r15); ECO figures are r15's. Power is the sign-off's figure for the
grade's workload run at the typical corner, split by ``make power-record``.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``fbd_130``
     - ``fbd_130_eco``
     - ``fbd``
     - ``fbd_eco``
   * - setup slack, slow corner, ``func`` (``shift``)
     - +0.168 ns (+6.51)
     - +0.168 ns (+6.51)
     - +0.737 ns (+7.45)
     - +0.713 ns (+7.45)
   * - hold slack, fast corner
     - +0.094 ns
     - +0.094 ns
     - +0.088 ns
     - +0.088 ns
   * - power, workload run (goal)
     - 49.89 mW (54.0)
     - 47.94 mW (49.4)
     - 44.48 mW (48.0)
     - 42.73 mW (44.0)
   * - registers, clock network, SRAMs, logic
     - 17.60, 11.69, 17.47, 3.13 mW
     - 17.74, 11.74, 15.33, 3.13 mW
     - 15.68, 10.32, 15.68, 2.80 mW
     - 15.81, 10.35, 13.76, 2.80 mW
   * - M3 reads, writes in 512 cycles, power
     - 410, 428, 3.79 mW
     - 410, 21, 1.65 mW
     - 413, 432, 3.40 mW
     - 413, 21, 1.48 mW
   * - cells at synthesis, placed
     - 42,206, 52,107
     - 41,898, 52,210
     - 41,538, 51,441
     - 41,796, 51,545
   * - registers
     - 8,786
     - 8,814
     - 8,786
     - 8,814
   * - utilization (cells and macros over the core)
     - 60.29%
     - 60.39%
     - 60.14%
     - 60.23%
   * - static IR drop, worst rail
     - 0.061%
     - 0.061%
     - 0.125%
     - 0.125%
   * - decomposition stage spread
     - 0.53 ns
     - 0.53 ns
     - 0.19 ns
     - 0.19 ns
   * - clock skew, worst clock slew (typical corner)
     - 0.190 ns, 71 ps
     - 0.192 ns, 108 ps
     - 0.219 ns, 66 ps
     - 0.219 ns, 102 ps
   * - [frozen]: cells added, removed, resized, moved; nets rerouted
     -
     - 103, 0, 0, 0; 191
     -
     - 104, 0, 0, 0; 238

The skip saves 2.14 mW of M3 at 130 MHz and 1.92 mW at 115 MHz, of which the 28 registers and their clock take back
about 0.2 mW. Both goals are met, by 1.46 and 1.27 mW. The synthesized cell counts differ from the base's because the
patched RTL was synthesized anew; the layout keeps every base cell and adds 103 or 104.

The worst setup path of the 115 MHz level is the base's own, ``u_label.u_label_ram.read_data[9]`` to
``u_label.looked_forward[1]``, 22 ps longer than in the base (flow timing on the shipped parasitics, +0.755 against
+0.733 ns). The cause of the 22 ps was not traced. The worst clock slew rose from 71 to 108 ps and from 66 to 102 ps,
under the sign-off's 150 ps.

Paths through the ECO's cells
-----------------------------

``make eco-paths`` on the final layout with its extracted parasitics (the flow's timing, both corners in one
session). The write enable, 7 levels from ``result_flag`` through the compare, is the worst new path at both grades::

    130 MHz, setup, slow corner
    u_label.u_label_ram.u_macro/A_WEN (RM_IHPSG13_2P_512x16_c2_bm_bist)    8.61    7.55    1.07 (MET)
    u_label.u_label_ram.u_macro/A_MEN (RM_IHPSG13_2P_512x16_c2_bm_bist)    8.60    7.35    1.25 (MET)
    u_label.current_read$_DFFE_PP0P_/D (sg13g2_sdfrbpq_1)    8.71    4.43    4.28 (MET)
    130 MHz, hold, fast corner
    u_label.north_present[1]$_DFF_P_/SCD (sg13g2_sdfrbpq_1)    0.77    0.96    0.20 (MET)
    u_label.north_raw[4]$_DFF_P_/D (sg13g2_sdfrbpq_1)    0.79    0.99    0.21 (MET)

    115 MHz, setup, slow corner
    u_label.u_label_ram.u_macro/A_MEN (RM_IHPSG13_2P_512x16_c2_bm_bist)    9.52    8.01    1.51 (MET)
    u_label.u_label_ram.u_macro/A_WEN (RM_IHPSG13_2P_512x16_c2_bm_bist)    9.53    8.01    1.52 (MET)
    115 MHz, hold, fast corner
    u_label.current_raw[6]$_DFF_P_/SCD (sg13g2_sdfrbpq_1)    0.71    0.93    0.23 (MET)

    Startpoint: u_label.result_flag[0]$_DFF_P_                  (130 MHz, A_WEN)
       0.749    2.537 ^ u_label.result_flag[0]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
       0.875    3.411 v _39424_/Y (sg13g2_inv_1)
       ...
       0.651    6.717 v eco_35244/Y (sg13g2_nor2b_1)
       0.307    7.024 v load_slew9710/X (sg13g2_buf_8)
       0.164    7.188 v hold11779/X (sg13g2_buf_1)

Bad cases of the ECO scripts
----------------------------

Each of the ECO scripts' own checks was seen to fail once on a bad input, outside make:

- ``scripts/eco_change.py`` with the base netlist as the patched one stops with ``the patched netlist has no change
  against the base``, and without M3's Liberty view with ``no library view of RM_IHPSG13_2P_512x16_c2_bm_bist``.
- ``flow/eco.tcl`` with the scan chain's link left out of its planned pins stops with ``eco: base pins on other nets
  than planned: {u_label.u_table.g_forward\[37\].entry_survivor\[7\]$_DFF_P_/SCD}``.
- ``flow/eco_repair.tcl`` with the base nets left open to the repair stops with ``the repair moved base pins to other
  nets`` (r13).

Not run, or run apart
---------------------

- The whole sign-off leaves out the kit's extra DRC rules at this size. They ran on their own (``make drc-extra
  ECO=1``) on the ECO layouts of eb95606 built in the project's folder, whose final DEFs equal r15's, and passed on
  both levels (862 rules, no marker; 9,426 s at 130 MHz and 9,414 s at 115 MHz, on one core each)::

      PASS  drc          3 of 3 items passed, 9426 s      (fbd_130_eco)
      PASS  drc          3 of 3 items passed, 9414 s      (fbd_eco)
- Mutants and coverage on the patched RTL gave the base's figures (100% of lines, 99.7% of branches, 29 of 30 and 19
  of 20 mutants caught) with the same two survivors; no new test was needed.
