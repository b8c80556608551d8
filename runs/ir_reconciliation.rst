Static IR drop: the own check against the sign-off
==================================================

Run r20 gave two static IR figures for each level that differ by up to seven times. On the compact level the own check
``make ir-slow`` (commit b3a66e8) read 4.20 mV (0.39%) on VDD at the slow corner, and the sign-off 0.58 mV (0.048%)
at the typical corner. We traced the difference on the final layouts of run r20 and worked two rail strips by hand.
The own check solved the grid with the wire resistances of the platform's RC script, which the database keeps, and so
put Metal1 at ten times its sheet resistance. Corrected, it agrees with the hand figure within 10% on both strips and
reads 0.045% to 0.062% over the five levels. The sign-off's figures do not agree with the hand figure on either strip:
at the compact strip's far end it reads under half of it, and on the 115 MHz grade's strip two and a half times it,
with a step in its drop map where the layout's rail is one continuous wire. We name the sign-off's model as the one
that is wrong there. Its inside was not examined, since the project does not audit the sign-off's checks, and both
figures lie far inside the 3% limit. The compact figures below are for the r19/r20 layout, which changed later in this
release (run r34 gives the new ones).

Grid and supply entry
---------------------

Both models hold the same shapes at the rail voltage. The block's supply pins are the whole TopMetal1 straps, 4.0 um
wide at a pitch of 75.6 um (24 boxes for each net on the compact level), and the sign-off turns those pins into wires
and makes the same 24 strap rectangles its sources. Neither model has any drop on TopMetal1.

The cells hang from the Metal1 rails (0.44 um), which reach TopMetal1 only through the via stack at each strap crossing.
A stack holds Via1 to Via4 with 10 cuts each and TopVia1 with 4 cuts. The Metal5 straps connect only to TopMetal1 and
to the SRAMs' Metal4 pins, so no standard cell current flows through them, and no Metal5 span can be worked by hand for
a cell load. The strip west of the first VDD strap (x 10.08 to 65.88 um on every level) is 55.8 um of Metal1 rail fed
from one stack only. The r19 record described it as fed over Metal5, which was wrong.

Resistances
-----------

Both models take the technology LEF's cut resistances: 20 Ohm for each cut of Via1 to Via4 and 4 Ohm for TopVia1,
which gives 9.0 Ohm for a stack (four levels of 2.0 Ohm and 1.0 Ohm). The own check's ``use_lef_cut_resistance`` resets
only the cut layers, and the routing layers kept the values that the platform's RC script wrote into the database for
signal routes:

.. list-table::
   :header-rows: 1

   * - Layer
     - Database (own check before)
     - Technology LEF (sign-off, own check after)
   * - Metal1
     - 1.367 Ohm/sq
     - 0.135 Ohm/sq
   * - Metal2
     - 0.507 Ohm/sq
     - 0.103 Ohm/sq
   * - Metal3
     - 0.309 Ohm/sq
     - 0.103 Ohm/sq
   * - Metal4
     - 0.126 Ohm/sq
     - 0.103 Ohm/sq
   * - Metal5
     - 0.137 Ohm/sq
     - 0.103 Ohm/sq
   * - TopMetal1
     - 0.021 Ohm/sq
     - 0.021 Ohm/sq

A 0.44 um rail is therefore 3.107 Ohm/um in the own check before the correction and 0.307 Ohm/um in the LEF.

Currents
--------

The own check prices the workload at the slow corner and divides by 1.08 V, and the sign-off takes the typical power
of each instance and divides by 1.2 V:

.. list-table::
   :header-rows: 1

   * - Level
     - Own check, slow corner
     - Sign-off, typical corner
   * - ``fbd``
     - 31.7 mW, 29.4 mA
     - 44.5 mW, 37.1 mA
   * - ``fbd_eco``
     - 30.2 mW, 28.0 mA
     - 42.7 mW, 35.6 mA
   * - ``fbd_130``
     - 35.6 mW, 33.0 mA
     - 49.9 mW, 41.6 mA
   * - ``fbd_130_eco``
     - 33.9 mW, 31.4 mA
     - 47.9 mW, 39.9 mA
   * - ``fbd_compact``
     - 29.7 mW, 27.5 mA
     - 42.1 mW, 35.1 mA

On the compact level the SRAMs draw 10.4 against 11.5 mA, the clock network 7.4 against 8.3 mA and the registers and
logic 9.7 against 15.4 mA. Cell by cell the slow current is a median 0.91 of the typical one (10% below 0.56, 10% above
1.25). The registers make most of the spread. OpenROAD, given the same slow views, parasitics and activity, prices the
registers' internal power at 13.32 mW against the layout tool's 8.23 mW (35.0 against 29.7 mW in total), and agrees
with it on switching and leakage power. We did not trace which of the two reads the registers' internal power tables
right.

Hand calculation
----------------

The VDD rail at y = 612.36 um on the compact level, west of the first VDD strap (stack over x 65.88 to 69.88 um), holds
the own check's worst node. It is a line fed at one end, so the drop at its west end is the stack's resistance times
the stack's current plus the rail's resistance per micron times the sum of each cell's current and its distance from
the stack. The cells that draw current, with their distance d from the stack's west edge:

.. list-table::
   :header-rows: 1

   * - Instance
     - d (um)
     - Typical, 1.2 V (uA)
     - Slow, 1.08 V (uA)
   * - ``_60715_``
     - 54.81
     - 0.40
     - 0.37
   * - ``u_coreg.align1_hi[12]$_DFF_P_``
     - 47.11
     - 5.00
     - 3.23
   * - ``clkbuf_2_0__f__00667_``
     - 44.32
     - 12.25
     - 11.50
   * - ``clkbuf_2_0__f__00664_``
     - 35.20
     - 11.83
     - 11.05
   * - ``hold11208``
     - 34.71
     - 0.52
     - 0.48
   * - ``u_coreg.g_slot[2].g_hi.hi[12]$_DFF_P_``
     - 24.07
     - 5.79
     - 4.07
   * - ``u_coreg.pair_hi[9]$_DFF_P_``
     - 1.03
     - 4.03
     - 2.54
   * - sum, and sum of current times d
     -
     - 39.81, 1378.3 uA um
     - 33.23, 1188.1 uA um

The stack also feeds its share of the 71.6 um span to the next VDD strap, each cell there sending I (L - d) / L to it:
5.80 uA typical and 5.15 uA slow. So:

- typical currents, LEF resistances: 9.0 Ohm x 45.62 uA = 0.411 mV in the stack, 0.3068 Ohm/um x 1378.3 uA um =
  0.423 mV along the rail, 0.833 mV at the west end
- slow currents, LEF resistances: 9.0 Ohm x 38.39 uA = 0.345 mV, 0.3068 Ohm/um x 1188.1 uA um = 0.365 mV, 0.710 mV at
  the west end
- slow currents, database resistances: 0.345 mV, 3.107 Ohm/um x 1188.1 uA um = 3.692 mV, 4.038 mV at the west end

.. list-table::
   :header-rows: 1

   * - Model
     - Hand, west end
     - Solver, west end (``FILLER_159_0``)
     - Solver beside the stack (``FILLER_159_120``)
     - Solver, along the rail
   * - own check before
     - 4.038 mV
     - 4.199 mV
     - 0.359 mV
     - 3.840 mV
   * - own check after
     - 0.710 mV
     - 0.662 mV
     - 0.280 mV
     - 0.382 mV
   * - sign-off
     - 0.833 mV
     - 0.362 mV
     - 0.263 mV
     - 0.099 mV

The own check follows the hand figure with either set of resistances, within 10%. Its solver spreads the stack over
two via columns across the 4 um strap, which brings the stack's share a little under the hand figure. The sign-off's
rail term is a quarter of the hand figure. In the sign-off's drop map the cells along the strip read nearly the same
drop over stretches of 5 to 15 um, as if each cell's supply pin joined the rail along its whole width without
resistance, although the pin is the rail itself (for ``sg13g2_sdfrbpq_1``, RECT 0 3.56 13.92 4) and adds no
conductance in the layout.

The same calculation on the 115 MHz grade's strip (``fbd``, rail y = 665.28 um, same stack position) gives 0.591 mV at
the west end with the typical currents (34.21 uA in the stack, 923.7 uA um along the rail) and 0.437 mV with the slow
ones. The own check after the correction reads 0.407 mV there, and the sign-off 1.502 mV.

Correction
----------

``scripts/ir_slow.tcl`` now sets every routing layer's resistance from the technology LEF's RPERSQ before the solve, and
fails when it finds none. Nothing else in the check changed. Its bad case still fails (``make ir-slow-bad COMPACT=1``)::

    Error: ir_slow.tcl, 91 slow IR drop: 0.061% over the 0.0% limit

Figures by level
----------------

The sign-off figures are those of run r20 at 1.2 V. "Own check before" is run r20's ``make ir-slow`` (commit b3a66e8).
"Own check after" is the corrected script on commit 7728091, run on r20's final databases, parasitics and workload
activity. Each drop is the worst node of its rail, as a share of that rail's supply.

.. list-table::
   :header-rows: 1

   * - Level
     - Rail
     - Sign-off (r20)
     - Own check before (r20)
     - Own check after
   * - ``fbd``
     - VDD
     - 1.502 mV (0.125%) at (10.3, 665.3) um, west strip, ``FILLER_172_0``
     - 2.923 mV (0.271%) at (18.3, 507.0) um, west strip
     - 0.489 mV (0.045%) at (18.3, 817.0) um, west strip, ``u_input.beat_lo[10]$_SDFF_PP0_``
   * - ``fbd``
     - VSS
     - 0.482 mV (0.040%) at (678.7, 843.2) um, ``clkbuf_2_0__f__00642_``
     - 2.705 mV (0.250%) at (985.7, 517.5) um
     - 0.482 mV (0.045%) at (511.9, 630.9) um, ``clkbuf_leaf_1_clk``
   * - ``fbd_eco``
     - VDD
     - 1.502 mV (0.125%), the same node as ``fbd``
     - 2.923 mV (0.271%), as ``fbd``
     - 0.489 mV (0.045%), as ``fbd``
   * - ``fbd_eco``
     - VSS
     - 0.482 mV (0.040%), as ``fbd``
     - 2.706 mV (0.251%), as ``fbd``
     - 0.482 mV (0.045%), as ``fbd``
   * - ``fbd_130``
     - VDD
     - 0.647 mV (0.054%) at (33.4, 483.8) um, west strip
     - 3.145 mV (0.291%) at (114.5, 817.0) um
     - 0.602 mV (0.056%) at (114.5, 817.0) um, ``clkbuf_0__00667_``
   * - ``fbd_130``
     - VSS
     - 0.726 mV (0.061%) at (826.8, 729.5) um
     - 3.284 mV (0.304%) at (666.5, 563.6) um
     - 0.675 mV (0.062%) at (666.5, 563.6) um, ``clkbuf_leaf_2_clk``
   * - ``fbd_130_eco``
     - VDD
     - 0.647 mV (0.054%), as ``fbd_130``
     - 3.145 mV (0.291%), as ``fbd_130``
     - 0.602 mV (0.056%), as ``fbd_130``
   * - ``fbd_130_eco``
     - VSS
     - 0.726 mV (0.061%), as ``fbd_130``
     - 3.284 mV (0.304%), as ``fbd_130``
     - 0.675 mV (0.062%), as ``fbd_130``
   * - ``fbd_compact`` (r19/r20 layout)
     - VDD
     - 0.580 mV (0.048%) at (391.7, 97.8) um, ``u_decomp0.u_divider.s7_zeff[0]$_DFF_P_``
     - 4.199 mV (0.389%) at (11.1, 612.0) um, west strip
     - 0.662 mV (0.061%) at (11.1, 612.0) um, west strip, ``_60715_``
   * - ``fbd_compact`` (r19/r20 layout)
     - VSS
     - 0.567 mV (0.047%) at (1832.6, 911.0) um, east edge, ``FILLER_238_3795``
     - 3.415 mV (0.316%) at (394.7, 215.8) um
     - 0.575 mV (0.053%) at (394.7, 215.8) um, ``clkbuf_leaf_1__00640_``

Every node is on Metal1. After the correction the own check reads 0.045% to 0.062%, against 0.040% to 0.125% in the
sign-off. Node by node on ``fbd``, ``fbd_130`` and the compact level, the own check's drop is a median 0.73 to 0.76 of
the sign-off's, close to the ratio of the total currents, but 10% of the nodes lie below about 0.4 and 10% above about
1.1. The sign-off's IR item passes at every level with either figure, far inside the 3% limit, so no row stands
under it on the pending list, which takes only rows with something failing under them. The README lists the
disagreement as an open item whose reason starts with ``tool:``, and the integration notes give the higher of the two
figures of each level for the chip's IR budget.

Worst nodes of the 115 MHz grade
--------------------------------

``fbd`` and ``fbd_eco`` give the same worst nodes in the sign-off, because the ECO level keeps the base layout in that
area.

VDD, 1.502 mV at (10.3, 665.3) um. This is the west end of the rail at y = 665.28 um, in the 55.8 um strip west of the
first VDD strap at x = 65.88 um. The rail is fed from that strap's stack alone. Rows 172 and 173 hold three scan flops there (one of the input unit,
two of co-registration) and two clock buffers. The map steps by 1.19 mV between
``clkbuf_10_3__f_clk`` (``sg13g2_buf_8``, x 41.28 to 47.52 um) and ``decap_281`` (``sg13g2_decap_8``, from 47.52 um)
beside it. The rail in the layout is one 0.44 um wire from x = 10.08 to 2011.68 um, with nothing at that step. West of
the step the drop is 1.50 mV and east of it 0.31 mV, with 0.20 mV at the stack. The hand figure is 0.59 mV at this
node, and the own check reads 0.41 mV at the slow corner. This is the step that the README had listed as not located
since release 1.1.

VSS, 0.482 mV at (678.7, 843.2) um. These are ``clkbuf_2_0__f__00642_`` and ``clkbuf_leaf_6__00642_`` (both
``sg13g2_buf_8``) and three divider registers of lane 0's stage 6 on the rail at y = 842.94 um, between the VSS straps
at x = 632.88 and 708.48 um. They draw 40 uA, and their terminals bridge most of the rail from 675 to 707 um, so all five read
the same drop. Just west of the stack, at ``_53848_`` (``sg13g2_a22oi_1`` at x = 707.52 um), the map steps from 0.48
to 0.23 mV, again on a continuous rail. The own check reads 0.41 mV at ``clkbuf_2_0__f__00642_``, and puts this grade's worst VSS node at
``clkbuf_leaf_1_clk`` (511.9, 630.9) um, 0.482 mV.

The own check's worst VDD node of this grade is again the west strip, at y = 816.48 um, where the scan flops of
``u_input`` sit 48 um from the stack.

Not checked
-----------

- Which of the two power engines prices the registers' internal power correctly (8.23 against 13.32 mW at the same
  slow views and activity on the compact level). The own check's currents follow the layout tool, so its register
  currents may be low by up to a third.
- Why the sign-off's map steps on a continuous rail. The project does not examine the sign-off's checks from inside,
  so only its reported voltages were read.
- The SRAMs' own supply pins and the Metal5 straps above them were not worked by hand.
- The own check after the correction ran on r20's final databases in a build folder of its own, not in a release run.
