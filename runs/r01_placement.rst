r01: first placement of the whole design
=========================================

Commit ed072bc, run by ``make ci`` from a clean clone (8 layout threads).
This run fixed the lane count, the outline and the starting point for the clock tree.

Size and lane count
-------------------

Synthesis gave 41,530 cells, 8,439 of them registers, against an estimate of 31,000 cells and about 4,500 flops.
Labeling takes about half of it, because its forward table, row marks and free list hold 255 labels in registers
(about 4,300 flops and 21,000 cells in a trial synthesis of the unit alone).
``LANES`` stays at 2. One lane would bring the count nearer 31,000, but it processes one pixel a cycle, so a 1,024-pixel
row would take 1,024 cycles against the locked goal of 512.

.. code-block:: text

    cells 41530
    registers 8439
    area 1372833.874

Outline
-------

The floorplan script sizes the core from the synthesized cell area at scan-flop size plus the macros, at 56%.

.. code-block:: text

    standard cells        41525
    cell area (scan)      858799 um2
    macro area            636699 um2
    core                  2001.60 x 1334.34 um (2670815 um2)
    aspect                1.500
    utilization           56.0 %
    middle band           894.8 um

Timing after placement
----------------------

.. code-block:: text

    worst slack max 0.493
    tns max 0.000
    worst slack min -0.548

Setup is met with 0.49 ns to spare. The hold figure has ideal clocks and no hold repair yet; the worst paths end at the
SRAM inputs, whose hold times need delay cells (the plan's budget is about 0.8 ns at the slow corner).

Decomposition stages
--------------------

.. code-block:: text

    s1_          339            0.733
    s2_          119            0.986
    s3_          123            1.266
    s4_          127            1.135
    s5_          131            1.175
    s6_          161            0.928
    s7_           34            1.039
    spread                      0.533 (limit 1.5)

Checks
------

- The floorplan check passed on the stitched DEF and refused its bad input.
- The stage-slack check passed and refused a netlist without a seventh stage.
- The placed and stitched netlist was proved equivalent to the RTL.
- The early sign-off passed lock, sdc (23 items), constrained (19) and exceptions (3).
- Not run: clock tree, routing, hold repair, the fast corner, power and IR drop.

Picture: ``runs/pictures/r01_placed.png``.
