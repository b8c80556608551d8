r44: trial layouts of the labeling fold
=======================================

Run r44 laid the levels out from the working tree three times while the fold of merged labels and the status halt
were written, to see what the new logic does to the layouts before the record run. Each trial was a copy of the
working tree with its own build folder, laid out with ``make layout-115``, ``layout-130``, ``ECO=1 gds``,
``COMPACT=1 gds``, ``HANDOFF=1 gds`` and ``PIXELS=2048 gds``. None of the three was signed off. The figures below are
the flow's own stage summaries (``final/summary.txt``), not the sign-off's.

Trial 1: the fold with a read port on the forward table
-------------------------------------------------------

The first fold picked the lowest ready label with a priority encoder and read its survivor through a second 255-way
read port on the forward table. Synthesis of the hand-off level gave 45,413 cells against 41,801 for release 5.0's
RTL, 3,612 more, most of them AND-OR cells of the read port (``make unit-cells``: the label table alone 17,068 to 20,606
cells). ``fbd_handoff`` routed (flow WNS +0.368 ns after the hold stage), but ``fbd_130``'s global route left one
overflowing gcell at (1252.8, 676.8) um, 102% of what detailed routing can fill.

Trial 2: routability-driven placement at the base levels
--------------------------------------------------------

With ``place_routability_target`` at 0.85 for the base levels, ``fbd`` and ``fbd_130`` routed (flow WNS +0.590 and
+0.172 ns). Two ECO faults showed:

- ``fbd_eco``: the ECO stage stopped with ``eco: neither _38871_/Y nor a driven net _02912_ is in the base database``.
  The change list read base nets by their synthesized names, and the base layout's repair had rebuilt that gate.
- ``fbd_130_eco``: the finish stage stopped on ``DPL-0005``: the ECO repair's own cell moves had shifted the base cell
  ``decap_363`` from x = 1574.40 to 1576.32 um, under the restored base filler ``FILLER_281_3266``.

``fbd_compact`` did not route: its first global route overflowed 2,904 tracks on 1,956 gcell edges, and 7 gcells stayed
over after the router's iterations, tightest 103% at (1137.6, 705.6) um, over the label table. The congestion map put
the excess in the middle band under the north macros, where the read port's cells stood.

Trial 3: the fold by a sweep on the comparator bank
---------------------------------------------------

The fold now finds its label with a sweep that puts one survivor a cycle on the comparator bank, which the scan leaves
idle, so the forward table needs no second port. Synthesis gave 43,582 cells at 8.70 ns and 44,569 at 7.69 ns. Without
the routability setting the base levels still overflowed (``fbd`` 3 gcells, tightest 119% at (1584.0, 590.4) um;
``fbd_130`` 1 gcell). With it, ``fbd`` routed, but ``fbd_130``'s hold stage stopped because its incremental global route
left one vertical gcell edge one track over::

    violation type: Vertical congestion
        srcs: net:_08355_ net:_18763_ net:net10402
        comment: capacity:2 usage:3 congestion:1
        bbox = (367.2000, 511.2000) - (374.4000, 518.4000) on Layer -

That gcell column holds a TopMetal1 strap of the base levels' 75.6 um pitch (VSS centred at 370.3 um), whose via stacks
leave it two vertical tracks. The base levels then took the hand-off level's strap rule (centres on the 7.2 um gcell
boundaries at a 72.0 um pitch, the single VDD strap at 14.4 um), and every level laid out:

.. list-table::
   :header-rows: 1

   * - Level
     - Flow WNS after the hold stage (ns)
     - Hold (ns)
     - Cells placed
     - Utilization
   * - ``fbd``
     - +0.857
     - +0.102
     - 54,057
     - 61.2%
   * - ``fbd_130``
     - +0.164
     - +0.065
     - 54,737
     - 61.3%
   * - ``fbd_eco``
     - +0.857
     - +0.102
     - 54,182
     - 61.3%
   * - ``fbd_130_eco``
     - +0.164
     - +0.065
     - 54,840
     - 61.4%
   * - ``fbd_handoff``
     - +0.982
     - +0.091
     - 55,249
     - 61.7%
   * - ``fbd_compact``
     - +0.334
     - +0.096
     - 54,657
     - 73.5%
   * - ``fbd_2048``
     - +0.256
     - +0.085
     - 55,525
     - 59.5%

The ECO change list of this trial still read base gate nets whose names the layout kept, which the record run's
equivalence check then refused (run r45). The trials' settings that are no longer the levels' own are kept for reruns:
``runs/trials/fbd_base_release_5_0.tcl`` (no routability-driven placement, old straps) and
``runs/trials/fbd_base_straps_old.tcl`` (old straps only), for ``make GRADE=... BUILD=... LEVEL_SETTINGS=...``.

Not run in the trials: the sign-off, the views and the own checks. The trial builds are not kept.
