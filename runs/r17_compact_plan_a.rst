r17: plan A after the review, signed off
========================================

Plan A of run r16 with the review's fixes, at commit 403cdeb: tie nets named apart from their cells, the spare pool
covering every 250 um tile of at least 200 cells with the rest shared 2, 1 and 1 by the label table, the median window
and the dividers, the reach check after legalization, and a core of 1823.52 x 1224.72 um (3,799 sites by 324 rows).
Built with ``make COMPACT=1 final`` and signed off with ``make COMPACT=1 signoff-grade RECORD=--record``.

A sign-off of the working tree just before, with a core of 3,811 sites by 323 rows, had passed every check but one::

    FAIL  goals        2 of 3 items passed
            fail die_area_um2: 2.3e+06 (at most 2.3e+06)

The die was 1849.44 x 1243.62 um, 2,300,000.57 um2, over the bound by 0.6 um2, since the outline had been computed
with a rounding error. Commit 403cdeb takes the largest core within 1% of 1.5:1 whose die stays within the bound.

Results
-------

::

    SIGNOFF PASS fbd_compact: 30 passed; not applicable: frozen, rebuilt, levels, record
    figures: die_area_um2=2.2998e+06 power_mw=43.65 setup_slack_ns=0.7175 hold_slack_ns=0.084651 ...

.. list-table::
   :header-rows: 1

   * - Figure
     - r17
   * - worst setup slack, global placement and after repair
     - +0.836 ns, +0.762 ns
   * - wire length, placement (HPWL) and global route
     - 2,166,231 um, 4,014,112 um
   * - first-pass global-route overflow, tightest area
     - 1,392 tracks on 1,052 gcell edges; 97% at (273.6, 446.4) um
   * - sign-off setup, hold
     - +0.718 ns, +0.085 ns
   * - power, workload run
     - 43.65 mW (goal 44.0 mW)
   * - cells: function, spare, clock tree, repair
     - 40,630, 528, 2,705, 7,857

The scan shift check then stopped the own checks::

    scan_shift_sim: 48 scan flops are on no chain, among them spare_0_sdfrbpq_1, spare_10_sdfrbpq_1, ...

It counted the spare flops as scan flops left off the chains. Flops named by the settings' spare pattern are now
counted apart (commit 21d8414), and any other scan flop off a chain still fails the check. The views and their checks,
the clock report and the stage report had passed before it.

The power of 43.65 mW left 0.35 mW to the goal, which led to the comparison of run r18.
