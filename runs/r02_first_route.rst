r02: first routed layout
========================

This run took the placed design of r01's flow through the clock tree, routing, fill and GDS for the first time, and
ran the sign-off command's timing, layout and deck groups on it, each with ``--only``.
It ran on a build of the RTL between commits 2ef5384 and 2e9952d (the labeling unit was still changing), with the
flow scripts of commit 581edaf, so its figures describe the method, not the frozen design; run r03 repeats it from a
clean checkout.

Clock tree
----------

A first tree with a root buffer distance of 151 um (the tool's minimum) was 22 to 25 levels deep with 3.0 to 3.2 ns of
insertion delay. Without the distance, and with a skew bound of 0.15 ns, the tree is 8 to 10 levels deep with 2,291
buffers at a fanout of at most 8. Without the skew bound the registers spread by 0.74 ns.

.. code-block:: text

    clock     corner  registers min / mean / max (ns)  spread  SRAM pins vs register mean
    clk       slow    1.508 / 1.659 / 1.723            0.215   -0.103
    clk       fast    0.664 / 0.723 / 0.758            0.094   -0.041
    ring_clk  slow    1.170 / 1.197 / 1.219            0.049
    ring_clk  fast    0.513 / 0.526 / 0.535            0.022

Global route
------------

With layer adjustments of 0.65 on Metal2 and 0.5 on Metal3, 77 edges overflowed, all over the labeling unit's forward
table near (1380 to 1430, 580 to 750) um, where the 255 comparators and the lookup multiplexer meet.
Metal2 at 0.45 and Metal3 at 0.25 gave zero overflow before and after repair, and the route stage now fails on any
overflow. Detailed routing converged in four passes (337, 19, 3, 1, 0 violations).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ns)
     - TNS
     - Hold (ns)
     - Overflow
     - DRC
     - Antennas
     - Utilization
   * - clock tree
     - 1.129
     - 0
     - 0.100
     -
     -
     -
     - 58.7%
   * - route
     - 1.152
     - 0
     - 0.050
     - 0
     - 0
     - 0
     - 58.7%

Sign-off checks run on this layout, each group alone:

.. code-block:: text

    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  electrical   19 of 19 items passed
    figures: period_ns=8.7 setup_slack_ns=1.0703 hold_slack_ns=0.030809
    PASS  routing      6 of 6 items passed
    PASS  antenna      1 of 1 items passed
    PASS  lvs          12 of 12 items passed, 792 s
    PASS  drc          3 of 3 items passed, 3641 s   (main and extra rules)

What it decided
---------------

- The global-route adjustments above, and a full second global route after repair.
- A kept buffer on every scan port, because four ``scan_in`` and four ``scan_out`` ports met logic directly, which failed
  the port-buffer check, and ``scan_in[7]`` missed hold by 6 ps.
- The kit's extra DRC rules passed here in 61 minutes. The whole sign-off run leaves them out, as a release of this size
  does, so that it fits between layout changes.
- Open: the hold margin of 0.1 ns set for repair comes out at 0.05 ns after routing and 0.031 ns at sign-off, since
  nothing repairs hold after detailed routing.
