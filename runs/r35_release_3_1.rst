r35: release 3.1, five levels from one commit
=============================================

Release run of all five levels: ``make -j2 signoff RELEASE=--release CORES=6`` from a clean clone of commit a1eaa6d
in a folder beside the lock, with an empty HOME, in 109 minutes on 15 cores. It rebuilt both base grades, each
grade's ECO level from the base's final database, and the compact level, and gave SIGNOFF PASS at every level under
the release bars::

    SIGNOFF PASS fbd: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS fbd_eco: 32 passed; not applicable: rebuilt, levels
    SIGNOFF PASS fbd_130: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS fbd_130_eco: 32 passed; not applicable: rebuilt, levels
    SIGNOFF PASS fbd_compact: 31 passed; not applicable: frozen, rebuilt, levels

The lock check compared each level's limits with the lock, and the record check each level's figures with
``runs/signoff.csv`` (r14's and r11's rows for the levels of release 2.1, r34's for the compact level); both passed at
every level. Every hand-off view of each level was built and passed its check and bad case, and the own checks passed
at every level: scan shift through all nine chains, the four-state reset run, clock insertion and skew, routed stage
slack, the TopMetal2 check, the gate proof and the static IR drop at the slow corner, corrected in this release, and in
the compact level the placement moves after the tree and the route margin, each with its bad case.

The four levels of release 2.1 rebuilt to final DEFs equal to r15's, and the compact level to r34's:

.. list-table::
   :header-rows: 1

   * - Level
     - Final DEF, SHA-256 (first 16 digits)
     - Equal to
   * - ``fbd``
     - 85c7448a50326eea
     - r15
   * - ``fbd_130``
     - 3fc1267a362aad86
     - r15
   * - ``fbd_eco``
     - 9942a5ad50f47d57
     - r15
   * - ``fbd_130_eco``
     - eb411ef50a691efd
     - r15
   * - ``fbd_compact``
     - 33f9937409610da4
     - r34

No stage of the release placed every cell again: the layout tool's message for it appears in none of the 41 stage logs
of the five levels. In release 3.0 (run r20) only the compact level's clock tree stage carried it, and none of the
four levels of release 2.1, which keep their layouts.

The kit's extra DRC rules ran on their own on the compact layout of run r34 (``make drc-extra COMPACT=1``), whose
final DEF equals this run's::

    PASS  drc          3 of 3 items passed, 8040 s
            note: black boxes, not checked inside: RM_IHPSG13_2P_256x32_c2_bm_bist, RM_IHPSG13_2P_512x16_c2_bm_bist,
            RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)

The extra rules of the four other levels passed in release 2.1 on DEFs equal to these.

Static IR drop by level
-----------------------

Both models on this run's layouts; the sign-off's figure at the typical corner and 1.2 V, the own check's at the slow
corner and 1.08 V, each the worst rail.

.. list-table::
   :header-rows: 1

   * - Level
     - Sign-off, typical corner
     - Own check, slow corner
   * - ``fbd``, ``fbd_eco``
     - 0.125% (1.50 mV) on VDD at ``clkbuf_leaf_4__00664_`` (28.4, 665.6) um, west strip
     - 0.045% (0.49 mV) on VDD at (18.3, 817.0) um, west strip; VSS 0.045%
   * - ``fbd_130``, ``fbd_130_eco``
     - 0.061% (0.73 mV) on VSS at (830.4, 729.8) um
     - 0.062% (0.68 mV) on VSS at (666.5, 563.6) um
   * - ``fbd_compact``
     - 0.072% (0.86 mV) on VDD at ``hold11155`` (18.3, 944.7) um, west strip
     - 0.055% (0.60 mV) on VSS at (387.3, 116.9) um

The own check's figures equal those of the corrected script on release 3.0's layouts for the four levels of release
2.1 (run record *Static IR drop: the own check against the sign-off*), whose DEFs are unchanged.

Release 3.0's compact layout against release 3.1's
--------------------------------------------------

Run r19 (release 3.0, reproduced by r20 and r21) against run r34 (release 3.1, reproduced by this run). Sign-off figures
unless the row names another source.

.. list-table::
   :header-rows: 1

   * - Item
     - r19
     - r34
   * - clock sinks moved after the tree (``make placement-moves``)
     - 8,466, up to 113.28 um; 58.7% of the other cells moved in the clock tree stage
     - none, and no clock gate or tree buffer; at most 5.3% of the other cells, median 0.96 um
   * - mean insertion and spread at the registers of ``clk``, slow corner (clock report)
     - 1.694 ns, 0.332 ns
     - 2.232 ns, 0.297 ns
   * - SRAM clock pins against the register mean
     - -0.169 ns
     - -0.118 ns
   * - clock skew, sign-off
     - 0.209 ns
     - 0.237 ns
   * - buffers of ``clk`` above the gates, by size
     - 372: buf_16 32, buf_8 123, buf_4 43, buf_2 174
     - 424: buf_8 116, buf_4 46, buf_2 262
   * - buffers of ``clk`` below the gates, by size
     - 2,149: buf_16 104, buf_8 260, buf_4 286, buf_2 1,499
     - 2,221: buf_8 403, buf_4 322, buf_2 1,496
   * - power: registers, clock network, SRAMs, logic and other buffers, total
     - 15.78, 9.90, 13.77, 2.69, 42.14 mW
     - 15.81, 9.14, 13.76, 2.71, 41.42 mW
   * - first global route: overflow of the first routes
     - 3,408 tracks on 1,670 gcell edges
     - 1,146 tracks on 886 gcell edges
   * - overflow after the router's iterations; tightest area
     - 0; 90% at (964.8, 590.4) um
     - 0; 90% at (374.4, 604.8) um
   * - setup slack and TNS, slow corner
     - +0.965 ns, 0
     - +0.953 ns, 0
   * - hold slack and TNS, fast corner
     - +0.076 ns, 0
     - +0.090 ns, 0
   * - repair cells (``scripts/cell_classes.py``)
     - 8,415
     - 8,536
   * - clock tree cells
     - 2,717
     - 2,853
   * - static IR drop, sign-off, worst node
     - 0.048% (0.58 mV) on VDD at (391.7, 97.8) um
     - 0.072% (0.86 mV) on VDD at (18.3, 944.7) um, west strip
   * - static IR drop, own check at the slow corner (corrected script), worst node
     - 0.061% (0.66 mV) on VDD at (11.1, 612.0) um, west strip
     - 0.055% (0.60 mV) on VSS at (387.3, 116.9) um
   * - utilization, final
     - 72.6%
     - 72.4%
   * - wire length
     - 3,128,700 um
     - 2,957,861 um
   * - farthest cell from a spare flop
     - 210 um
     - 232 um
   * - cell density within 20 um of a spare group, median and highest
     - 71.6%, 98.6%
     - 76.6%, 89.4%
   * - ``clk`` to ``rst_n``
     - 3.84 um
     - 4.80 um

The new layout and its congestion map:

.. image:: pictures/fbd_compact_routed.png

.. image:: pictures/fbd_compact_congestion.png

Not checked
-----------

- How the TopMetal1 strap shift helps the route (run r33); the columns that had overflowed still hold a strap inside
  one gcell.
- A buffer between a synchronizer's stages after the placement stage is not checked on the final netlist.
- The released levels keep release 2.1's clock trees and their ``clk`` and ``rst_n`` 3.84 um apart.
