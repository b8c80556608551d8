Runs
====

One row for every run that decided something. Slacks are at the slow corner (setup) with 5% derates and the locked
uncertainty; hold is at the slow corner with ideal clocks until a clock tree exists. Area is the design area that the
layout tool reports, standard cells and macros.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - r01
     - ed072bc
     - scan stitching after global placement
     - +0.49
     - 0
     - -0.55 (ideal clocks, no hold repair)
     - not routed
     - not routed
     - 1,536,862 (58%)
     - `r01_placement.rst <r01_placement.rst>`_
