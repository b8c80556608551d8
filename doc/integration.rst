Integration notes
=================

These notes are for the chip team that places ``fbd`` in the inspection chip. The block is 2021.76 x 1357.02 um, uses
Metal1 to Metal5 for signals and TopMetal1 for its supply, and leaves TopMetal2 to the chip. The behaviour at the ports
is in the interface note (*Portico-FBD interface*), and the architecture in the specification (*Portico-FBD
specification*). The block comes in two speed grades with the same outline, pins, macro places and supply grid:
``fbd_130`` at 130 MHz and ``fbd`` at 115 MHz. Each grade has its own layout and its own set of views.

Figures below come from run r06, the 115 MHz layout of release 1.1, unless a line says otherwise. Release 2.0 rebuilt
both grades (run r11): every view of each grade was built and passed the checks in the table below, and the figures
of release 2.0 that differ are given in the section on speed grades. The port timing table was not derived again
for release 2.0, so the chip must read each grade's Liberty views, not that table, for the 130 MHz grade.

Speed grades
------------

.. list-table::
   :header-rows: 1

   * - Figure (r11)
     - ``fbd_130``
     - ``fbd``
   * - ``clk`` period
     - 7.69 ns
     - 8.70 ns
   * - bound on crossings and on the reset inputs
     - 7.69 ns
     - 8.70 ns
   * - views
     - ``build/fbd_130/views/``
     - ``build/fbd/views/``
   * - mean clock insertion delay at the registers, slow corner (``clk``, ``ring_clk``)
     - 1.87 ns, 1.24 ns
     - 1.85 ns, 1.23 ns
   * - power, workload run
     - 49.9 mW
     - 44.5 mW
   * - static IR drop, worst rail
     - 0.06% (0.73 mV)
     - 0.13% (1.50 mV)

The grades share the RTL, so their function, ports and cycle counts are equal. The timing views of one grade must not
stand in for the other's.

Release 2.1
-----------

The hand-off views of release 2.1 are the ECO levels', built by ``make views ECO=1`` into ``build/fbd_130_eco/views/``
and ``build/fbd_eco/views/`` and checked by ``make view-checks ECO=1`` (run r15). The ECO adds 103 and 104 cells to the
released layouts and moves none, so the outline, pins, macro places and supply grid are those of release 2.0, and
nothing at the ports changes. The timing views are each ECO level's own, and must stand in for the base's. M3 is written at a result beat only where its word changes (interface note,
*Label memory writes*).

.. list-table::
   :header-rows: 1

   * - Figure (r15)
     - ``fbd_130_eco``
     - ``fbd_eco``
   * - mean clock insertion delay at the registers, slow corner (``clk``, ``ring_clk``)
     - 1.87 ns, 1.24 ns
     - 1.85 ns, 1.23 ns
   * - power, workload run
     - 47.9 mW
     - 42.7 mW
   * - static IR drop, worst rail
     - 0.06% (0.73 mV)
     - 0.13% (1.50 mV)

Release 3.0
-----------

Release 3.0 adds ``fbd_compact``, the function of release 2.1 at 115 MHz in a die of 1843.68 x 1247.40 um (2.30 mm2),
for the cost-down chip. Its views are built by ``make views COMPACT=1`` into ``build/fbd_compact/views/`` and checked by
``make view-checks COMPACT=1`` (run r19). Function, ports, cycle counts, constraints, layers and the pin edges and the
order of the pins along each edge are those of ``fbd_eco``, but the outline, the pin places, the macro places and the
supply straps are the compact level's own, so the chip's floorplan must take them from its LEF view and not from
``fbd``'s. The ECO levels of release 2.1 stayed the hand-off at the 2.744 mm2 outline until release 5.0.

.. list-table::
   :header-rows: 1

   * - Figure (r19)
     - ``fbd_compact``
   * - mean clock insertion delay at the registers, slow corner (``clk``, ``ring_clk``)
     - 1.69 ns, 1.28 ns
   * - power, workload run
     - 42.1 mW
   * - static IR drop, worst rail
     - 0.05% (0.58 mV)

Release 3.1
~~~~~~~~~~~

Release 3.1 lays the compact level out again with the same function, ports, constraints, outline and macro places
(run r34). Its LEF view differs from release 3.0's in two places that the chip's floorplan reads: ``clk`` and ``rst_n``
stand 4.8 um apart instead of 3.84 um, in the same order on the same edge, and the TopMetal1 supply straps stand 0.62
um further east. Take both from the new LEF view. The clock tree is deeper, so the timing views carry a mean insertion
delay about 0.54 ns longer; a chip that balances its own tree against the block's ports must take the new views.

.. list-table::
   :header-rows: 1

   * - Figure (r34)
     - ``fbd_compact``
   * - mean clock insertion delay at the registers, slow corner (``clk``, ``ring_clk``)
     - 2.23 ns, 1.48 ns
   * - power, workload run
     - 41.4 mW
   * - static IR drop, worst rail, for the chip's budget
     - 0.072% (0.86 mV)

The sign-off's static drop and the project's own slow-corner check disagree node by node, and on some rail strips the
sign-off's figure departs from a hand calculation in either direction (run record *Static IR drop: the own check
against the sign-off*). For the chip's IR budget take the higher of the two figures of each level: 0.072% for
``fbd_compact`` (sign-off), 0.125% for ``fbd`` and ``fbd_eco`` (sign-off), 0.062% for ``fbd_130`` and ``fbd_130_eco``
(own check, VSS). All lie far under the 3% limit, which the block and the chip's grid share.

Spare cells
~~~~~~~~~~~

The compact level carries 48 groups of spare cells for metal-only ECOs: in each, ``sg13g2_inv_2``, ``sg13g2_buf_2``,
``sg13g2_nand2_1``, ``sg13g2_nor2_1``, ``sg13g2_mux2_1``, ``sg13g2_a21oi_1``, ``sg13g2_a22oi_1`` and one scan flop
with reset, ``sg13g2_sdfrbpq_1``, named ``spare_<group>_<cell>``, with their inputs on tie cells
``spare_<group>_tie<n>`` (nets ``spare_<group>_tie<n>_net``) and their outputs open. The final DEF gives their places,
and the specification (*Compact level*, *Spare cells*) the rule that placed them. A metal-only ECO uses them as follows.

- Pick the spare cells nearest to the change. Every placed cell lies within 250 um of a spare flop.
- From release 3.1 the registers, clock gates and clock tree buffers are fixed in the final database, as are the
  spare cells. An ECO that needs to move one must release it first. Route the change globally first: the route stage
  judges its tightest area against 95% of what detailed routing can fill (``make COMPACT=1 route-margin``), and a
  change that passes it should be judged by the same measure.
- Clear the cells' ``dont_touch``, disconnect the inputs that the change needs from their tie nets, connect them and
  the outputs to the change's nets, and leave every other input tied. A tie cell that loses all its loads stays, with
  its output open.
- A spare flop's clock is tied low. Connect it to the nearest leaf net of ``clk`` that is not behind a clock gate and
  drives fewer than 8 loads, the library's fanout limit, or to the gated leaf whose enable the change requires. Its
  reset is tied high: connect it to the reset tree of the registers beside it where the change needs a reset. Its scan
  input and scan enable stay tied, so the flop stays off the chains unless the ECO stitches it between two neighbours
  of one chain.
- Route only the changed nets, incrementally, without moving a cell or touching the base's other wires, and sign the
  result off with a ``[frozen]`` table that keeps the placement and the base layers (the ECO stage of release 2.1 in
  ``flow/eco.tcl`` shows the incremental route and the repair of antennas and fill on a routed database).
- The spare flops are outside the chains and the clock tree in the base, so the scan patterns and the clock skew of
  the base do not count them.

Release 4.0
-----------

Release 4.0 adds ``fbd_2048``, the 115 MHz grade's function on rows of 2,048 pixels for a wider detector line. Its
views are built by ``make views PIXELS=2048`` into ``build/fbd_2048/views/`` and checked by ``make view-checks
PIXELS=2048``. The top module, and so every view's cell, is named ``fbd_2048``, which leaves the released levels' cell
``fbd`` unchanged, and a chip can hold both. Ports, their names, widths, edges and order, the register map, clocks,
modes, resets, constraints and port budgets are those of ``fbd``. What the chip sees differently:

- rows of up to 1,024 beats (2,048 pixels), one row every 1,024 cycles at full rate, and a pixel-to-flag latency of
  one row plus 24 cycles (the interface note, *2,048-pixel derivative*);
- the blob record's layout, with 11-bit columns and 15-bit row and sequence fields;
- the outline of 2317.44 x 1557.36 um, its own pin places along the same edges, and six macros;
- TopMetal1 supply straps at a pitch of 72.0 um (VDD to VSS 36.0 um) instead of 75.6 um, since the derivative's
  straps stand on the global router's gcell boundaries. The chip's grid must take their places from the LEF view.

The derivative runs at 8.70 ns only; the specification gives why no 130 MHz grade is offered.

.. list-table::
   :header-rows: 1

   * - Figure (r38)
     - ``fbd_2048``
   * - mean clock insertion delay at the registers, slow corner (``clk``, ``ring_clk``)
     - 2.00 ns, 1.68 ns
   * - power, workload run at ``delay`` 0 and at ``delay`` 1
     - 50.7 mW, 51.4 mW
   * - static IR drop, worst rail, for the chip's budget (the higher figure, own check, VDD)
     - 0.052% (0.56 mV)

Release 5.0
-----------

Release 5.0 makes ``fbd_handoff`` the 115 MHz hand-off, in place of ``fbd_eco``, and ``fbd_130_eco`` stays the 130
MHz hand-off. ``fbd_handoff`` carries ``fbd_eco``'s function, ports, register map, clocks, modes, resets, constraints,
port budgets, outline and macro places, laid out afresh. Its views are built by ``make views HANDOFF=1`` into
``build/fbd_handoff/views/`` and checked by ``make view-checks HANDOFF=1``. The cell is still named ``fbd``. What the
chip sees differently from ``fbd_eco``:

- ``clk`` and ``rst_n`` stand 4.8 um apart (ten vertical tracks) instead of 3.84 um, in the same order on the same
  edge and layer. Every other signal pin keeps its place (``make signoff`` compares them with ``fbd_eco``'s final DEF).
- The TopMetal1 supply straps follow a new rule, since their centres now lie on the global router's gcell boundaries:
  4.0 um wide, VSS centred at 28.8 + 72 k um and VDD at 64.8 + 72 k um from the die origin, and one more VDD strap
  centred at 14.4 um. That gives 29 VDD and 28 VSS straps, against ``fbd_eco``'s 26 VDD straps at 67.88 + 75.6 k um and
  27 VSS straps at 30.08 + 75.6 k um. Some of ``fbd_eco``'s VDD places now hold VSS straps, so a chip grid laid for
  ``fbd_eco`` must be laid again from the new LEF view. A chip that joins the straps from TopMetal2 by a macro grid
  with ``add_pdn_connect`` takes the vias from the abstract.
- The clock tree is built anew, so the timing views carry new insertion delays and a new port timing.
- The scan chains are stitched again by place: eight chains of 1,039 or 1,040 flops on ``clk`` and one of 498 flops on
  ``ring_clk``, with the same scan ports, so the chip's test patterns must be generated again.
- The block carries 52 groups of spare cells (572 cells) for metal-only ECOs, under the rules of *Spare cells* above.

.. list-table::
   :header-rows: 1

   * - Pin (um)
     - ``fbd_eco``
     - ``fbd_handoff``
   * - ``clk``, Metal2, south edge
     - 1285.92, 0.50
     - 1285.44, 0.50
   * - ``rst_n``, Metal2, south edge
     - 1289.76, 0.50
     - 1290.24, 0.50

.. list-table::
   :header-rows: 1

   * - Figure (r42)
     - ``fbd_eco`` (r15)
     - ``fbd_handoff``
   * - mean clock insertion delay at the registers, slow corner (``clk``, ``ring_clk``)
     - 1.85 ns, 1.23 ns
     - 1.91 ns, 1.41 ns
   * - power, workload run
     - 42.7 mW
     - 41.5 mW
   * - static IR drop, worst rail, for the chip's budget (the higher figure, own check, VDD)
     - 0.125% (sign-off, VDD)
     - 0.043% (0.47 mV)

Release 6.0
-----------

Release 6.0 lays every level out again from RTL that frees merged labels once they are folded into their survivors
and that makes the first status snapshot after a core reset wait for the ring side (interface note, *Blob records*,
*Status* and *Resets*). Ports, register map, clocks, modes, resets, constraints, port budgets, outlines, macro places
and signal pin places of every level are those of release 5.0. ``fbd_handoff`` and ``fbd_130_eco`` stay the 115 MHz
and 130 MHz hand-offs. What the chip sees differently:

- Labels come back after a blob's merges, so a long object with many merges no longer runs the unit out of labels.
  ``lost_labels`` therefore counts fewer beats for such objects, and their records are whole.
- After a core reset, status is valid within the largest of 13 Tr + 6 Tc, 12 Tr + 7 Tc and 7 Tr + 9 Tc of the later
  release (572.2 ns at 8.70 and 40 ns), still under the 1,000 ns that the interface gives. The ring clock must not be
  faster than a third of the core clock's period (2.9 ns at 8.70 ns) for the status crossing.
- ``fbd``, ``fbd_130``, ``fbd_eco`` and ``fbd_130_eco`` take the hand-off level's TopMetal1 strap rule: 4.0 um wide,
  VSS centred at 28.8 + 72 k um and VDD at 64.8 + 72 k um from the die origin, and one more VDD strap centred at
  14.4 um, 29 VDD and 28 VSS straps, instead of 26 VDD straps at 67.88 + 75.6 k um and 27 VSS straps at 30.08 + 75.6
  k um. A chip grid laid for release 5.0's ``fbd_130_eco`` must be laid again from the new LEF view. The supply pins
  of ``fbd_handoff``, ``fbd_compact`` and ``fbd_2048`` are unchanged.
- Every level's clock tree, timing views, netlist and parasitics are new, and its scan chains are stitched again with
  the same scan ports (``fbd_handoff``: eight chains of 1,048 or 1,049 flops on ``clk`` and one of 501 on
  ``ring_clk``), so the chip's test patterns must be generated again.
- ``fbd_handoff`` keeps 52 groups of spare cells; its farthest cell lies 202 um from a spare flop.

.. list-table::
   :header-rows: 1

   * - Figure (r45)
     - ``fbd_130_eco``
     - ``fbd_handoff``
   * - mean clock insertion delay at the registers, slow corner (``clk``, ``ring_clk``)
     - 1.72 ns, 1.24 ns
     - 1.80 ns, 1.27 ns
   * - power, workload run
     - 48.2 mW
     - 42.4 mW
   * - static IR drop, worst rail, for the chip's budget (the higher figure, own check at the slow corner)
     - 0.058% (0.62 mV, VDD)
     - 0.050% (0.54 mV, VDD)

Hand-off views
--------------

``make views`` writes every view from the final database into the grade's ``views`` folder, and ``make view-checks`` checks
each one against what it stands for. ``make signoff`` runs both. Each check has a bad case that it must refuse (a pin
moved to another edge, one setup arc 100 ps too long, one cell swapped, one connection left out of the parasitics, one
output delay 1 ns too long), and each was seen to fail on it.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Made by
     - Checked against
     - Result on r06
   * - GDS
     - ``fbd.gds``
     - the merge of the final layout with the kit's cells (``make gds``)
     - DRC and LVS of the sign-off command
     - no DRC error, LVS clean
   * - LEF abstract
     - ``fbd.lef``
     - abstract of the final database, every layer up to TopMetal1 obstructed over the whole block
     - the layout's pins (place, layer, direction), the floorplan's rules for pin edges and layers, supply pins on
       TopMetal1, nothing on TopMetal2
     - 189 signal and 2 supply pins, passed
   * - Liberty, slow
     - ``fbd_slow.lib``
     - timing model of the functional mode, slow libraries alone
     - the block's own port timing at the slow corner, within 10 ps
     - worst difference 5.8 ps over 710 arcs
   * - Liberty, fast
     - ``fbd_fast.lib``
     - as above, fast libraries alone
     - as above, at the fast corner
     - worst difference 4.2 ps over 710 arcs
   * - netlist
     - ``fbd.v``
     - the final database written as Verilog, fill cells included
     - every instance with its cell and every signal net with all its pins in the database
     - 131,922 instances and 52,001 nets, passed
   * - SPEF, slow and fast
     - ``fbd_slow.spef``, ``fbd_fast.spef``
     - extraction of the final database with the kit's rules and the technology LEF's cut resistances, capacitance scaled
       for each corner
     - every database net of two or more pins, with the same pins
     - 51,849 nets in each, passed
   * - SDC, ``func`` and ``shift``
     - ``fbd_func.sdc``, ``fbd_shift.sdc``
     - the committed constraints of each mode, written back flat by the timer
     - the slack of every register input and output under the committed constraints, at the slow corner
     - 36,489 endpoints in each mode, all equal

The constraint views stand alone. They source no other file, and give each port delay against the register clock pin
that stands for the mean clock arrival.

Parasitics and corners
----------------------

The kit gives one calibrated set of extraction rules for the router's extractor, with one corner model. The kit also holds
minimum, nominal and maximum rules derived for Magic, but on the r03 layout their nominal set gave 1223 pF of wire capacitance
against 470 pF from the calibrated set, so they are not a spread around it. The sign-off command extracts afresh and times
the slow corner with about 12% more and the fast corner with about 12% less wire capacitance than nominal (516, 461 and
406 pF in r06), and it takes the via resistances of the technology LEF, ten times those of the flow platform's RC script.

We therefore extract the final database once with the calibrated rules and the LEF's via resistances, and write a SPEF for
each corner with the capacitance scaled by 1.12 (slow) and 0.88 (fast). Each timing view and each own timing check reads its
own corner's SPEF. The scale factors are read from the sign-off command's extraction, so the corner SPEFs are an estimate of
the corners, not an extraction at them.

Timing views
------------

The models describe the ``func`` mode and count from the edge at the clock pin. Their checks are tables over the clock
and data slews, and their clock-to-output arcs tables over the clock slew and the load. They contain no clock
uncertainty, which the chip adds for its own clock. The setup and hold checks include the block's 5% on-chip
variation. The clock-to-output and clock tree arcs have none, so the chip's derates apply to them as to any cell. Each
output has a late and an early clock-to-output arc, and the early one is in the timing group with an ``sdf_cond``. The
table gives the worst figures of each group of ports at ideal slews.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Slow corner (ns)
     - Fast corner (ns)
   * - ``hi_*``, ``lo_*``
     - ``clk``
     - setup 1.60, hold 1.01
     - setup 0.57, hold 0.47
   * - ``blob_ready``
     - ``clk``
     - setup 0.86, hold 0.67
     - setup 0.21, hold 0.37
   * - ``px_*``
     - ``clk``
     - 2.35 to 3.11 out
     - 1.00 to 1.26 out
   * - ``blob_data``, ``blob_valid``
     - ``clk``
     - 2.30 to 4.32 out
     - 1.00 to 1.74 out
   * - ``ring_si``, ``ring_shift``, ``ring_update``, ``ring_capture``
     - ``ring_clk``
     - setup 3.46, hold 0.47
     - setup 1.24, hold 0.24
   * - ``ring_so``
     - ``ring_clk``
     - 2.42 to 2.54 out
     - 0.96 to 1.00 out

Output figures are at 30 fF. The mean clock insertion delay at the registers is 1.73 ns (slow) and 0.76 ns (fast) on
``clk``, and 1.21 ns and 0.53 ns on ``ring_clk``. An input that changes no earlier than the mean clock arrival, as the
budgets' minimum delay of 0 ns allows, therefore meets the hold figures above.

- ``rst_n`` and ``ring_rst_n`` have a setup arc only, the recovery check at their synchronizers. The block's own
  constraints bound them instead by one core period from the pin (8.70 ns, or 7.69 ns in ``fbd_130``) and time no
  hold, and the chip must keep that bound.
- ``scan_en`` and ``test_mode`` have no arcs, since the ``func`` mode holds them low. For scan shift, the chip times
  the block from the netlist, the SPEF of each corner and ``fbd_shift.sdc``.
- The kit's fast SRAM views are characterized at -55 C, and the standard cells at -40 C. The fast view mixes the two,
  as the block's own flow does.

Placement in the chip
---------------------

Pins are 1.0 um by 0.2 um and stand on the die edge. The macros stand in strips along the north and south edges, and
the band between them carries the data flow from west to east.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Layer
     - Pins
   * - ``hi_*``, ``lo_*``
     - west, between the macro strips
     - Metal3
     - 52
   * - ``px_*``, ``blob_*``
     - east, between the macro strips
     - Metal3
     - 108
   * - ``ring_*``, ``scan_*``, ``test_mode``
     - south, west of the second row buffer
     - Metal2
     - 27
   * - ``clk``, ``rst_n``
     - south, in the channel between the two southern macros
     - Metal2
     - 2
   * - ``VDD``, ``VSS``
     - vertical straps across the whole block
     - TopMetal1
     - 26 and 27 straps

The chip joins the TopMetal1 straps from TopMetal2 above. Where the chip runs TopMetal2 lines wider than 5 um side by
side for over 50 um, in its supply too, they must stand 5 um apart (the kit's TM2.bR).

Port budgets
------------

The block meets these budgets at both corners, counted from the mean clock arrival at its registers, and the chip must
deliver inputs and take outputs within them.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Outside the block
     - Load
   * - ``hi_*``, ``lo_*``
     - ``clk``
     - 3.5 ns input delay
     -
   * - ``px_*``
     - ``clk``
     - 4.3 ns output delay
     - 30 fF
   * - ``blob_data``, ``blob_valid``, ``blob_ready``
     - ``clk``
     - 3.9 ns
     - 30 fF on the outputs
   * - ``ring_*``
     - ``ring_clk``
     - 16 ns
     - 15 fF on ``ring_so``
   * - ``scan_in``, ``scan_out``
     - ``clk`` (chains 0 to 7), ``ring_clk`` (chain 8)
     - 25% of the period
     - 15 fF on the outputs

Every input is driven by ``sg13g2_buf_4``. Minimum delays are 0 ns, so the block keeps its own hold margins.

Clocks, resets and modes
------------------------

- ``clk`` runs at 115 MHz (8.70 ns) in ``fbd`` or 130 MHz (7.69 ns) in ``fbd_130``, and ``ring_clk`` at 25 MHz
  (40 ns), asynchronous to each other. Both must run
  while the block is used.
- ``rst_n`` and ``ring_rst_n`` may be asserted at any time. The interface note gives their minimum low times. The core
  needs a configuration set after every core reset, which the ring side sends by itself.
- In ``func``, ``scan_en`` and ``test_mode`` are held low. In ``shift`` both are high, both resets are held inactive,
  and both clocks run at 25 MHz. Chains 0 to 7 shift on ``clk`` and chain 8 on ``ring_clk``.

Power
-----

Rails on Metal1 (0.44 um) and horizontal Metal5 straps (2.2 um wide at a 37.8 um pitch) hang from vertical TopMetal1
straps (4.0 um wide at a 72.0 um pitch with the single VDD strap of *Release 6.0*; 75.6 um up to release 5.0, and still
at the compact level), which are the block's supply pins. Over the SRAMs the Metal5 straps cross the
macros' Metal4 supply pins.

The static IR drop in r06 was 0.112% (1.34 mV) on VDD and 0.040% (0.48 mV) on VSS, at the 45.0 mW of the workload run
(release 2.0: see Speed grades),
with ideal supplies on the TopMetal1 straps. The 3% limit per rail holds for the block and the chip's grid together, so
about 2.89% is left to the chip. This drop is an estimate in one respect: the SRAMs are abstracts, so their current is
drawn at their supply pins and the drop inside the macros is not counted.
