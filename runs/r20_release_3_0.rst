r20: release 3.0, five levels from one commit
=============================================

Release run of all five levels: ``make -j2 signoff RELEASE=--release CORES=6`` from a clean clone of commit b3a66e8
in a folder beside the lock, with an empty HOME, in 100 minutes on 15 cores. It rebuilt both base grades, each
grade's ECO level from the base's final database, and the compact level, and gave SIGNOFF PASS at every level under
the release bars::

    SIGNOFF PASS fbd: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS fbd_eco: 32 passed; not applicable: rebuilt, levels
    SIGNOFF PASS fbd_130: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS fbd_130_eco: 32 passed; not applicable: rebuilt, levels
    SIGNOFF PASS fbd_compact: 31 passed; not applicable: frozen, rebuilt, levels

The lock check compared each level's limits with the lock, and the record check each level's figures with
``runs/signoff.csv`` (r14's and r11's rows for the levels of release 2.1, r19's for the compact level); both passed at
every level. Every hand-off view of each level was built and
passed its check and bad case, and the own checks passed at every level: scan shift through all nine chains, the
four-state reset run, clock insertion and skew, routed stage slack, the TopMetal2 check, the gate proof and, new in
this release, the static IR drop at the slow corner (``make ir-slow``), each with its bad case.

The four levels of release 2.1 rebuilt to final DEFs equal to r15's, and the compact level to r19's:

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
     - afde077ba977b188
     - r19

The kit's extra DRC rules ran on their own on the compact layout of run r19 (``make drc-extra COMPACT=1``, 7,034 s on
one core) and passed; that GDS differs from r20's only in the time stamps of its library and cell headers::

    PASS  drc          3 of 3 items passed, 7034 s
            note: black boxes, not checked inside: RM_IHPSG13_2P_256x32_c2_bm_bist, RM_IHPSG13_2P_512x16_c2_bm_bist,
            RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)

The extra rules of the four other levels passed in release 2.1 on DEFs equal to these.

``fbd_eco`` against ``fbd_compact``
-----------------------------------

Both carry release 2.1's function at 115 MHz with the same constraints and limits but the die.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``fbd_eco``
     - ``fbd_compact``
   * - die
     - 2021.76 x 1357.02 um, 2,743,569 um2
     - 1843.68 x 1247.40 um, 2,299,806 um2 (-16.2%)
   * - core, aspect
     - 2001.60 x 1334.34 um, 1.50
     - 1823.52 x 1224.72 um, 1.49
   * - utilization at placement start and final
     - 56.8%, 60.2%
     - 68.1%, 72.6%
   * - middle band
     - 894.8 um
     - 785.2 um, and 22 rows under M4
   * - wire length (sign-off)
     - 3,206,191 um
     - 3,128,698 um
   * - first-pass global-route overflow, tightest area, overflow after the router
     - 2,600 tracks on 1,547 gcell edges, 104% (0.1% of the die over 100%), 0
     - 3,408 tracks on 1,670 gcell edges, 90%, 0
   * - setup slack, TNS (slow corner)
     - +0.713 ns, 0
     - +0.965 ns, 0
   * - hold slack, TNS (fast corner)
     - +0.088 ns, 0
     - +0.076 ns, 0
   * - cells added by repair, clock tree cells
     - 8,340, 2,832
     - 8,415, 2,717
   * - clock skew and insertion (sign-off)
     - 0.219 ns, 1.756 ns
     - 0.209 ns, 1.611 ns
   * - clock insertion at the registers, mean and spread (own report, slow corner)
     - 1.851 ns, 0.321 ns
     - 1.694 ns, 0.332 ns
   * - power, workload run: registers, clock network, SRAMs, logic and other buffers
     - 15.81, 10.35, 13.76, 2.80 mW
     - 15.78, 9.90, 13.77, 2.69 mW
   * - power, total (goal 44.0 mW)
     - 42.73 mW
     - 42.14 mW
   * - static IR drop, sign-off (typical corner), worst node
     - 0.125% (1.50 mV), VDD at (10.3, 665.3) um, the west edge
     - 0.048% (0.58 mV), VDD at (391.7, 97.8) um, south-west corner
   * - static IR drop at the slow corner (own check), worst node
     - 0.27% (2.92 mV), VDD at (18.3, 507.0) um, the west edge
     - 0.39% (4.20 mV), VDD at (11.1, 612.0) um, the west edge
   * - cells placed: function, spare
     - 51,545: 40,373, 0
     - 52,391: 40,730, 528
   * - decomposition stage spread (routed)
     - 0.19 ns
     - 0.16 ns
   * - registers duplicated
     - none met the criterion
     - none met the criterion

The compact layout buys its 16% of die area with 12 points of utilization. Its wires are 2.4% shorter, its clock
network 0.45 mW cheaper with 115 fewer clock tree cells, and its setup slack larger; its hold slack is 12 ps smaller
and its first global route needs more of the router's own iterations. The power figures by class are those of the
power records of r15 and r19 (``runs/power_r15_115_eco.rst``, ``runs/power_r19_compact.rst``).

.. image:: pictures/r19_compact_routed.png

.. image:: pictures/r19_compact_congestion.png
