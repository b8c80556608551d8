Portico-FBD specification
=========================

Portico-FBD finds foreign bodies in dual-energy X-ray line scans.
It takes a high- and a low-energy row of 1,024 pixels, aligns them, turns every pixel pair into a thickness code and an effective
atomic number (Zeff) code, compares Zeff with the median of its 3-row by 5-column neighbourhood, flags the outliers and groups the flagged
pixels into blobs, which leave as records.
It is one flat block ``fbd`` on IHP SG13G2 with five two-port SRAMs, closed at the slow corner in two speed grades: 115 MHz (8.70 ns) and
130 MHz (7.69 ns).
What is seen at the ports and registers is fixed in the interface note (*Portico-FBD interface*), which this document does not repeat.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Work
     - Memory
     - Edges
   * - input
     - ``fbd_input``
     - pairs hi and lo beats, hands on rows of up to 512 beats, takes the pending configuration at row starts
     -
     - 0 (its register samples the ports)
   * - co-registration
     - ``fbd_coreg``
     - delays the lo row by 0 or 1 row and shifts it by -8 to +8 columns
     - M0
     - 4, plus a 4-beat look-ahead
   * - decomposition
     - ``fbd_decomp`` (two), ``fbd_divider``
     - thickness and Zeff codes
     -
     - 7
   * - background and detection
     - ``fbd_background``, ``fbd_median``, ``fbd_detect``
     - 3 x 5 median of Zeff, flag
     - M1, M2
     - 8, plus a 1-beat look-ahead
   * - labeling
     - ``fbd_label``
     - single-pass 8-connected labels, blob features, closure and judging
     - M3, M4
     - not on the pixel path
   * - blob output
     - ``fbd_blob_queue``
     - 8-entry record queue
     -
     -
   * - ring and configuration
     - ``fbd_ring``, ``fbd_config``
     - serial segment, shadow, status, both crossings
     -
     -

``LANES`` is 2. The throughput goal of one row per 512 cycles needs two pixels a cycle, so a one-lane build would miss it and is not supported.

Pipeline
--------

Every unit is beat-driven.
Arithmetic stages run every cycle with a valid bit, and a window advances when a beat enters it.
After the last beat of a row a windowed unit also advances on cycles without a beat, pushing padding, until its look-ahead is used up.
A beat of the next row counts as such an advance too, so the tail of a row always completes a fixed number of cycles after the row is
known to have ended, whether the next row follows at once, later, or never.

Edge budget, counted from the edge E0 at which the input unit samples a beat:

.. list-table::
   :header-rows: 1

   * - Edge
     - Register
   * - E0
     - input unit output
   * - E1
     - co-registration align 1, M0 read address sampled by the macro
   * - E2
     - M0 capture register, align 2
   * - E3
     - co-registration window push (the beat pushed at position p gives output p - 4)
   * - E4
     - co-registered pair
   * - E5 .. E11
     - decomposition stages S1 to S7
   * - E12
     - background align 1, M1 and M2 read address sampled
   * - E13
     - M1 and M2 capture registers, align 2
   * - E14
     - background window push (the beat pushed at position p completes the window of beat p - 1)
   * - E15 .. E18
     - median stages
   * - E19
     - detection and the pixel result registers

The result of beat k of row r therefore leaves 19 edges after the input beat k + 5 of row r + 1, which is the latency rule of the interface note.
The decomposition latency is 7 cycles from the co-registered pair to the registered codes, against a bound of 10.

Short rows
~~~~~~~~~~

A row ends at its 512th beat or at the next row start, and nothing is inserted into the stream for a short row.
Co-registration finds the end of a row from the start flag of the next beat that it takes and marks the row's last beat on its
output, which carries through decomposition as ``code_last``. Background takes the row end from that mark, not from the next start,
because co-registration may hold the next row's first beat until its fifth beat arrives. Every line buffer keeps the length of the
rows that it holds, so a column at or beyond a row's length is treated as outside the row, like a column beyond the image edge.

- Columns past the end of the newest row in a window are never read from a line buffer. At full rate the cycle after a row's last beat
  is the next row's beat 0, which needs the macro's only read port for its own column 0, so those columns are outside the window, like
  columns beyond the image edge.
- Co-registration starts its four-cycle tail when a row start follows a row that has not reached its 512th beat, counting the row start's
  own push as the first cycle of the tail. A padding push holds the beats of the newest row only (up to its start), so older short rows
  in the window still move to the centre. M0's previous-row length masks lo columns beyond it.
- Background keeps the lengths of the centre and the above row beside M1 and M2. An entry beyond its own row's length enters the sort as
  code 0, and a centre column beyond the centre row's length gives no result, so result row r-1 has min(n(r-1), n(r)) beats. The beat
  that leaves the window carries a last flag when the next column of the same result row does not exist.
- Labeling takes the row end from that last flag instead of from column 511, and keeps the previous result row's length beside M3.
  A read of M3 at or beyond that length gives background, and the last beat of a result row has no north-east neighbour, since its
  read cycle fetches word 0 for the next row. The first pixel past the end of a shorter previous row has no north-west neighbour
  either, so two pixels of neighbouring rows link only where both columns lie inside both rows, as the interface states. A previous result row of fewer than 8 beats counts as empty. Word k is read at
  stage 1 of the next row's beat k - 1 and written at the result stage of beat k, so at full rate a row of six beats or fewer would be
  read back before it is written; 8 leaves one beat of margin. M3 is not read at all then, so no read meets a write.
- A row end of labeling can come on every beat, and each one sends the running label's features to M4 by a read, add and write. The
  closure scan can then close a label whose last update is still in flight, so the scan does not read a member's M4 entry while an
  update of that label is in the read, add and write pipeline, and waits for it to land.
- The 512x32 wrapper returns the write data when a read and a write meet on one address. This happens only after a row of one beat,
  whose column 0 is written in the cycle in which the next row reads it (M0 with ``delay``, and M1 or M2). Rows of one beat back to
  back make M0 collide on consecutive cycles, so its wrapper keeps two such registers; M1 and M2 take rows in turn and need one.

Configuration travels with its row.
The input unit takes the pending set at an accepted row start, and holds it as the row's set.
Each unit copies the fields that it reads when the row's first beat reaches the point where they act.

- Co-registration copies ``delay`` and ``shift`` when the start beat enters, and moves them to its output side when that beat reaches the output.
- The decomposition coefficients are one bank in the top, loaded when the start beat enters S1 and shared by both lanes. S1 multiplies in the
  cycle in which the beat arrives, so during the start beat's own cycle the bank's output is bypassed by the row's set.
- Background copies the thresholds and ``min_area`` when the start beat of the current row enters its window, and moves them to the centre-row copy
  at the next row's start. Detection uses the copy that travels with the result row (below).
- Labeling latches ``min_area`` from the centre-row copy at each row end.

A row's start beat leaves co-registration at the push of the row's fifth advance, which for a row of fewer than five beats is a tail
push after the next row start, and every copy is taken within 14 cycles after that push (the background's window entry is the last).
The input unit therefore takes a new set only when at least 20 cycles have passed since that fifth advance of the previous row (the
interface's E(r, 4)), and otherwise gives the new row the same set. For a row of fewer than five beats the fifth advance comes after
the next row start, so the row after it never takes a new set, and the input unit only has to time the fifth beat of a row of five or
more. The row set register never changes while a copy of it is due.

Detection latches the centre row's thresholds when a result row's first beat reaches it. Result rows can begin on consecutive cycles after
short rows, so the background hands each result row's thresholds and ``min_area`` to the median pipeline with its first beat, and they
travel through the median stages beside it instead of being read from the background's centre copy at detection.

Decomposition
-------------

Per lane the six products c0*L, c1*H, a0*L, a1*H, b0*L and b1*H are 12-bit signed by 12-bit unsigned, 24 bits signed.
N and D fit 25 bits signed and T 25 bits.
The thickness code is T rounded half up at a shift of 10 and saturated to 0 .. 255.
The Zeff code is 8*N/D rounded half up. With X = 32*N + 2*D the code is floor(X / D) div 4, and the saturation test X >= 1024*D is
the same as 16*N >= 511*D. Since floor(X / D) div 4 equals (floor(16*N / D) + 1) div 2, the divider forms the 9-bit quotient of 16*N by D,
and its last bit does the rounding. Dividing 32*N + 2*D by D for a 10-bit quotient would leave two quotient bits that never reach the code,
which synthesis removes, and the last stage would then hold almost no logic.
The division is restoring, in non-performing form: the partial remainder starts below D whenever the quotient fits, and each quotient bit
shifts in the next bit of the dividend and subtracts D when it can. The remainder stays below 2*D, so each step is a 26-bit compare and subtract.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - S1
     - the six products; a2 and b2 registered
   * - S2
     - N, D and T resolved with a2, b2 and the thickness rounding constant; D <= 0, N < 0 and 16*N >= 511*D; thickness saturation
   * - S3 .. S5
     - two quotient bits each (bits 8 to 3)
   * - S6
     - quotient bit 2 and the low 13 bits of bit 1's subtraction
   * - S7
     - the rest of bit 1, the rounding increment and the saturation to 255

Stage registers carry the stage in their names (``s1_`` to ``s7_``) so that the per-stage slack report can group them.
Every stage's worst setup slack at the slow corner must lie within 1.5 ns of the others; work is moved between stages to achieve it, never padded.

Background and detection
------------------------

M1 and M2 hold the two previous rows, one beat per word: {lane 1 Zeff, lane 1 thickness, lane 0 Zeff, lane 0 thickness}.
Every beat reads both macros at its column and writes the current row one cycle later over the macro that held row r-2, so the two swap roles
by row parity and no read data pass from one macro into another.
The window holds three beats of three rows. The 15-entry median is formed for both lanes of the centre beat, sharing the sorted 3-entry columns.
Rows not written since reset and columns outside the row enter the window as code 0, never as SRAM contents.
The first accepted row after reset gives no results.

Labeling
--------

Label 0 is background and labels 1 to 255 are allocated lowest first.
M3 holds the previous row's labels, two a word, read one beat ahead so that the north-east neighbour is ready.

In release 2.1 M3 is written only where a word changes, as a functional ECO on the routed layouts of both grades (design
review R4-11). The write of word k is skipped when the read of word k at the previous beat (for word 0, at the last beat
of the row before) was made and returned the 16 bits to be written. No other write reaches word k between that read and
this write. The read is carried to the result stage as its label before renaming and its two presence bits, which give
back all 16 bits, since both halves of every word written hold the same label or zero. The carry adds 28 registers on
the scan chains. A word that is not read at the previous beat, such as every word after a core reset until the first
row's last beat, after a row too short to be linked, and beyond the previous row's length, is always written.
The two labels of one word are equal whenever both are set, because the two pixels of a beat are neighbours, so one lookup resolves a word.
Among the neighbours of one beat (west, and the previous row's columns 2k-1 to 2k+2) at most two blobs meet, so a beat makes at most one merge
and at most one new label.

Merges
~~~~~~

A forward table in registers holds, for each label, a merged bit and the survivor.
The lower label survives. When m merges into s, m points to s, and every entry that pointed to m is rewritten to s in the same cycle, so one
lookup always gives a live label, and labels held in the pipeline are rewritten alike.
Merged chains therefore never arise. For example, with label 3 merged into 2 on row 5, and 2 merged into 1 on row 6, label 3 points to 1 before any
later pixel of row 6 reads it.
A merge always comes from a pixel of the current row that takes the survivor's label, so the survivor is marked in the
current row and cannot close at the end of it. The merged label never closes and gives no record of its own.

The merge also marks the merged label in the current row, and from then on its marks only count row ends. The row after
the merge row renames each merged label that it reads and writes only survivors. The words of the merge row that it does
not read (beyond its own length, or all of them when either row is too short to be linked) are never read again, since
every later row reads only the words of the row before it. So once that row has ended no word of M3 that can still be
read and no pipeline stage names the merged label. Its two marks are clear from that
row end on, which makes it ready to be folded (see below). A merged label is therefore held for one to two rows and
until its fold, and the labels in use depend on the blobs open in the current and the previous row rather than on the
merges in a blob's life.

Features and M4
~~~~~~~~~~~~~~~

M4 holds each label's area (12 bits, saturating), minimum column and maximum column.
The pixel side accumulates the running label's features in registers while consecutive flagged pixels keep one label, and writes them to M4
by a read, add and write when the label changes and at every row end.
A new label's first update writes without reading.
A merge does not touch M4 at once: the merged label keeps its entry until it is folded, and the survivor's record sums the
entries of all the labels still merged into it.

A fold adds a merged label's entry to its survivor's and frees the merged label. Folds run only while the scan below is
idle. A sweep then puts one label a cycle on the comparator bank as the survivor, in cycles without a merge, and takes
the lowest ready label that forwards to it, so the forward table needs no second read port. The ready label's entry is
read in a cycle without a pixel-side read and once no update of it is in the update pipeline, and three cycles later at
the earliest it enters that pipeline as an update of the survivor, in a cycle without a run write-back. The pipeline's forwarding then
orders it with the survivor's own runs, and a survivor whose first run has not yet been written takes the fold as its
first write. The merged label is freed in the cycle in which the fold enters the pipeline, and the sweep stays on the
survivor until none of its labels is ready. A merge of the survivor during a fold leaves the update on a label that has
just merged itself, which is still a member of the same group. Any scan activity drops the fold in progress, which is
taken again later, so a group being summed never gains or loses a member's entry halfway, and the bank is back with the
scan one cycle later, before the scan's first search.

Closure and judging
~~~~~~~~~~~~~~~~~~~

At each row end, a label that had pixels in the previous row and none in this one, and is not merged, is closed and marked for judging.
A scan takes the lowest marked label, finds its group (itself and every label that points to it), reads each member's M4 entry, sums them, and
queues a record when the area is above ``min_area``. It then frees the whole group, including any merged labels not yet
folded.
Members are found one per free cycle in increasing order, as the lowest label of the group above the last one found. The last member is held
decoded by halves (the groups of 16 labels above it, its own group, and the places above it in a group), so that each label's comparison
is one gate from a register.
The scan uses only the M4 read cycles that the pixel side leaves free, and waits while the record queue is full, holding the group's labels.
Freeing a merged label then is safe: its survivor had pixels in the merge row, so it closes at the end of the next row at the earliest, and
every row written after the merge names only the survivor.

M4 access budget
~~~~~~~~~~~~~~~~

A flagged run ends only after an unflagged pixel, so the pixel side makes at most one read, add and write per beat, which is one read and one
write per cycle at full rate. A merge costs a fold later: a read of the merged label's entry and a read, add and write of the survivor's,
each in a cycle that the pixel side leaves free. The scan and the folds read only in free cycles, and folds wait while the scan works, so the
pixel side never waits, the scan loses at most a cycle or two to a fold's update of a survivor that it is about to read (the write stage
blocks that read), and M4 never sees more than one read and one write in a cycle.
At the worst flag pattern (a label change on every beat for a whole row) the scan gets no read cycle in that row and its records wait, and
labels may run out, which is counted. This is the only case in which judging is delayed past the next row.

Memories
--------

All five are the kit's two-port macros behind ``fbd_sram_*`` wrappers. Port A writes and port B reads, both on ``clk``.
The wrappers tie the BIST pins low and the bit masks high, and A_DLY and B_DLY high as the datasheet requires.
DOUT goes only into the wrapper's capture register, which is placed at the macro pins, because read data arrive 6.6 ns after the clock at the
slow corner. The macros have no read-write collision logic. The 512x32 wrapper registers a collision and its write data and selects them after
the capture register (two deep for M0, see Short rows), so the macro's read data are ignored in that cycle and the DOUT path gains no logic. The other wrappers assert that
no read and write meet on one address.

.. list-table::
   :header-rows: 1

   * - Macro
     - Instance
     - Cell
     - Use
   * - M0
     - ``u_coreg/u_coreg_ram``
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - previous lo row
   * - M1
     - ``u_background/u_line1_ram``
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - codes of one of the two previous rows
   * - M2
     - ``u_background/u_line2_ram``
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - codes of the other
   * - M3
     - ``u_label/u_label_ram``
     - RM_IHPSG13_2P_512x16_c2_bm_bist
     - previous row's labels
   * - M4
     - ``u_label/u_table_ram``
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - label features

SRAMs have no reset state. Every unit tracks which rows and labels it has written since reset and never lets unwritten contents reach an output.

Clocks and crossings
--------------------

``clk`` (8.70 ns, or 7.69 ns in the 130 MHz grade) clocks everything but the ring segment, the shadow, the transfer register and the status copy, which run on ``ring_clk``
(40 ns, asynchronous).

- Configuration. ``ring_update`` loads the shadow and sets a dirty bit. When the handshake is idle (request low, synchronized acknowledge low) and
  the shadow is dirty or the core asks for it, the ring side copies the shadow into the transfer register and raises a request level.
  The core synchronizes the request in two stages, copies the transfer register into a holding register, and commits it as the pending set in
  the next cycle only if the synchronized request is still high. It then raises an acknowledge level, which the ring side synchronizes back.
  The transfer register has no reset, so a ring reset in mid-transfer cannot change what the core copies, and a copy whose request vanished is
  discarded.
- A core reset sets a need level, which crosses to the ring side and makes it send the shadow again. No row is accepted until that set is pending.
  A request still open from before the core reset is acknowledged without a commit, and the core commits only after it has seen the request
  low, so the first set after a reset is always one sent after it.
- Status crosses the other way with the same kind of handshake. The core takes a snapshot whenever the handshake is idle, so the ring side always
  holds a recent complete copy, and ``ring_capture`` loads it in its own ring cycle.
- After a core reset the first snapshot waits for the ring side, which may still be copying the old one. The core's
  reset sets ``status_halt``. The ring side synchronizes it, and while it sees it high it takes no snapshot, clears its
  side of the status handshake and reports ``status_halted``, a ring flop loaded with the synchronized halt, which the
  ring reset clears. The core clears ``status_halt`` once it has seen ``status_halted`` high, and loads its first
  snapshot once it then sees ``status_halted`` low again. Only a sample of the halt itself reports it, never the ring
  reset, so a report always comes from a halt sample taken after the last request that the core raised. A report left
  from an earlier core reset is safe for that reason, since no request is raised until the core is armed. A request
  left in the ring side's synchronizer from before the reset is dropped, and the snapshot register never changes while
  the ring side may copy it. From then on the core ignores ``status_halted``, so a ring reset alone does not stop it.
- The ring side copies a snapshot three ring periods after the core changes it at the earliest, and the crossing's
  bound is one core period, so the status crossing needs a ring period above a third of the core period (2.9 ns at
  8.70 ns). The ring clock is rated at 40 ns.
- Every crossing path is bounded by set_max_delay of one core period, with hold checks removed, because the data are held stable by the handshake.

Resets
------

Each reset is asserted asynchronously and released through a two-stage synchronizer in its own domain, bypassed by ``test_mode``.
A core reset clears the pipeline, the label state, the pending and active configuration and the status counters.
A ring reset clears the segment, the shadow, the dirty bit, the handshake levels and the status copy, keeps the transfer register, and leaves
the core running on its active configuration.
The minimum low time is three periods of the reset's own clock. Assertion acts at once, so the length only has to cover the synchronizer, which
needs two edges with the pin low to start from a cleared state.

Test
----

Every flop is a scan flop. Chains are stitched by location after global placement and register duplication: eight on ``clk`` and one on ``ring_clk``. No chain crosses a
clock, and none ends on a synchronizer's first stage.
Clock gates are ``sg13g2_slgcp_1`` behind ``fbd_clock_gate``, with ``scan_en`` on the test enable.
Each pipeline stage is gated by the valid entering it, and the valid bits themselves are not gated. Windows and line buffers are gated by their
advance, the record queue by push, and the label tables by their write enables.
The six state vectors of the label table have one gate for each vector and group of 16 labels, opened at a row end and
by the events that can change a bit of the group (allocation, release, merge, mark, selection for closure and flush).
Assertions in the RTL check on every cycle that a group's next value equals its held value while its gate is closed.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Clocks
   * - ``func``
     - 0
     - 0
     - ``clk`` 8.70 ns (7.69 ns in the 130 MHz grade), ``ring_clk`` 40 ns
   * - ``shift``
     - 1
     - 1
     - both 40 ns

Speed grades
------------

The block is built and signed off in two speed grades from the same RTL, floorplan, power grid, pin places and layout
scripts. A grade differs only in the core period, which one constraint file per grade sets and which the functional
and shift constraints of the grade read. Crossings and asynchronous inputs are bounded by the grade's period. Every
latency counted in cycles is the same in both grades.

.. list-table::
   :header-rows: 1

   * - Grade
     - Configuration
     - ``clk``
     - Crossing bound
     - Power, workload run
   * - 115 MHz
     - ``fbd``
     - 8.70 ns
     - 8.70 ns
     - at most 48.0 mW
   * - 130 MHz
     - ``fbd_130``
     - 7.69 ns
     - 7.69 ns
     - at most 54.0 mW

``make GRADE=115`` and ``make GRADE=130`` build the grades into their own folders; ``make signoff`` signs off both.

Release 2.1 adds an ECO level to each grade, which carries the M3 write skip of the Labeling section on the grade's
released routed layout. The base levels keep their RTL, constraints, scripts and figures. An ECO level has the same
limits as its base and its own power goal, the base's recorded figure of release 2.0 less 0.5 mW.

.. list-table::
   :header-rows: 1

   * - Level
     - Configuration
     - Start
     - Power, workload run
   * - 115 MHz ECO
     - ``fbd_eco``
     - final database of ``fbd``
     - at most 44.0 mW
   * - 130 MHz ECO
     - ``fbd_130_eco``
     - final database of ``fbd_130``
     - at most 49.4 mW

``make ECO=1`` builds a grade's ECO level. It applies the patches in ``eco/`` to a copy of the RTL, synthesizes it with
the block's settings, compares the netlist with the base's by random-pattern values of every net, copies the fan-in of
the new registers and of the changed M3 pins into the base's final database, places the new cells in free sites
without moving a base cell, routes the changed nets, and repairs timing on the new cells alone. The ECO levels are the
hand-off views of release 2.1.

Size
----

The plan counted about 31,000 cells. The units were then synthesized alone with the block's settings (``make unit-cells``; figures
from commit efc8ad2, the RTL of release 6.0), which gives the counts below. The whole block synthesizes to 43,577 cells at
8.70 ns, well inside the 62,000-cell ceiling of the specification.

.. list-table::
   :header-rows: 1

   * - Unit
     - Planned cells
     - Measured cells
   * - decomposition (two lanes)
     - 14,000
     - 12,142
   * - background and detection
     - 3,000
     - 3,697
   * - labeling
     - 6,000
     - 23,820
   * - ring and configuration
     - 2,500
     - 1,434
   * - input, co-registration, blob output
     - 5,500
     - 2,881

Labeling is almost four times its plan because its label state is held in registers. Merges, closure and judging need every
label's state at once in one cycle: a forward table of 255 survivors (2,040 flops),
six state bits per label (allocated, merged, present in the previous and in the current row, pending closure, fresh), and for each
label a comparator that rewrites its survivor at every merge and one that finds the members of a group, which the fold's
sweep shares. That is 4,438 registers and the logic beside them. Holding the table in an SRAM instead would need several reads a cycle for the rewrite on merge, which the
two-port macros cannot give. No function was added or removed to move the count.

Floorplan
---------

The macros stand as strips along the north and south edges with their pin edges facing the core, so the middle band is free for logic and the
data flow runs from west to east.

.. code-block:: text

    north | M0 co-reg       | M1 row buffer       | M3 labels     |
          | coreg           |                     |               |
    west  | decomposition   | median window       | labeling      | east
    hi lo | lane 0, lane 1  | detection           | blob queue    | px blob
          | ring pins | M2 row buffer      |  | M4 label table  |
    south

- Inputs on the west edge below M0; results and records on the east edge between M3 and M4; the ring, scan and test pins on the south edge
  west of M2; ``clk`` and ``rst_n`` in the channel between M2 and M4.
- Macro halos of 20 um, with the slivers between macros blocked. A partial placement blockage in front of each pin edge
  keeps logic from crowding it. The placer leaves these bands empty, so the capture registers stand just beyond them.
- Power: Metal1 rails, Metal5 horizontal straps across the core and over the macros, crossing their Metal4 supply pins, and TopMetal1 vertical
  straps that are the block's supply pins. TopMetal2 is not used.
- Signals route on Metal1 to Metal5. TopMetal1 carries power only.

Outline
~~~~~~~

The outline is derived from the synthesis of the frozen RTL. The core area is the macro area plus the standard-cell area at
placement start (with scan flops), divided by the 56% starting utilization, as a rectangle of 1.5:1 on the row and site grid.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - standard-cell area at placement start
     - 858,799 um2 (41,525 cells)
   * - macro area
     - 636,699 um2
   * - core
     - 2001.60 x 1334.34 um, 2.671 mm2, 1.50:1, 56.0%
   * - die
     - 2021.76 x 1357.02 um, 2.744 mm2
   * - middle band between the macro strips
     - 894.8 um

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit 2e9952d, and the outline above is fixed with it. Any later RTL change needs a reason from a
report, a review or a failing test, named in its commit.

Register duplication
--------------------

A register whose loads are spread across the die can be copied after global placement, each copy driving the loads
near it. The named risk is the configuration and the counters. We avoid most of it in the architecture: every unit
keeps its own column and row counters and its own copy of the fields that it reads, and the coefficient bank drives
only the bypass multiplexer in front of the products. The multiplexer's output, which reaches every product of both
lanes, is a combinational net that placement repair buffers. Duplication is therefore kept for what placement shows.

Fanout and span
~~~~~~~~~~~~~~~

The logical fanout of a register is the number of input pins and output ports that its output reaches through
buffers and inverters. Scan inputs are not counted, because the chains are stitched after duplication and are static
in function. The span is the half perimeter of the box around those pins. The slack is the worst setup slack at the
slow corner of the paths that start at the register, after placement, with ideal clocks and estimated wires.

Criterion
~~~~~~~~~

A register is copied when its span is over D and its slack is under S, with both derived from the budget below.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - signal wire (platform average of Metal2 to Metal5)
     - 2.07 ohm/um, 0.173 fF/um
   * - ``sg13g2_buf_8`` at the slow corner
     - 0.13 ns intrinsic, 0.61 kohm drive, 8.0 fF input
   * - repeated wire at the slow corner
     - 0.43 ns/mm, repeaters about 0.86 mm apart
   * - clock tree on the worst path after placement, run r03
     - 0.18 ns (placement 0.503 ns, clock tree before repair 0.325 ns)
   * - sign-off extraction against the flow's estimate, run r03
     - 0.30 ns (flow 0.899 ns, sign-off 0.596 ns on the routed layout)
   * - setup margin of repair
     - 0.05 ns
   * - D
     - 1,200 um
   * - S
     - 0.55 ns

- A copy takes half of the loads and stands at their centroid, so the longest wire from a register shortens by
  about a quarter of the span. At 0.43 ns/mm this gains 0.11 ns for each millimetre of span.
- A copy adds a load to the data input's net and a sink to the clock tree, which costs about one buffer delay
  (0.13 ns). The copy pays for itself above a span of 0.13 / 0.11 = 1.2 mm, so D is 1,200 um.
- After placement a path still has to carry the clock tree, the difference between the flow's estimate and the
  sign-off's extraction, and repair's margin: 0.18 + 0.30 + 0.05 = 0.53 ns. S is 0.55 ns.

The figures are ``duplication_span`` and ``duplication_slack`` in the flow settings.

At 7.69 ns (the 130 MHz grade) no item of the budget depends on the period. D follows from the wire and the buffer
alone, so it stays 1,200 um. For S we measured the two layout terms again on the 130 MHz grade's first routed run
(r09): the clock tree took 0.07 ns from the worst path (placement +0.205 ns, clock tree +0.138 ns), and extraction
0.29 ns against the global-route estimate (+0.198 ns, routed -0.087 ns). That gives 0.07 + 0.29 + 0.05 = 0.41 ns,
under the 0.53 ns of the 115 MHz grade, so S = 0.55 ns holds for both grades and the settings do not differ.

Stage
~~~~~

The duplication stage runs between global placement and scan stitching and finds its registers by query on the placed
layout.

- The buffers behind the register are removed, and its direct loads are cut along the longer side of their box into
  as many groups of equal size as the span holds D, at least two and at most four.
- The group nearest the register stays with it. Every other group gets a copy with the register's cell, data input,
  clock, reset and scan enable, placed at the group's centroid.
- Repair buffers the split nets again, and the cells are legalized. Scan stitching then takes the copies into the
  chains like any other scan flop.
- Registers without a reset are never copied. A copy of such a register can power up with another value than its
  register and keep it until its first load, so macro pins that the two drive see values that the RTL cannot give.
  The equivalence check found exactly this with copies of the column registers in front of M0 and M1. Synchronizer
  stages are never copied either, because two copies could resolve differently.
- If no register meets the criterion, the stage saves the placed layout unchanged and says so.

The equivalence check proves the reference against the placed netlist, and that netlist against the stitched one with
each copy mapped to its register. A test run with the criterion loosened to every watched register that has a reset
(``make duplicate-loose``) copies the column and row counters of every unit and passes scan stitching and both
equivalence steps. A copy whose data input is moved to another register fails the second step (``make duplicate-bad``).

The table of the duplicated and the watched registers, with fanout, span and slack before and after, is generated
from the stage's reports into the run records (*Register duplication*).

Clock tree
----------

Both clocks enter on the south edge. The tree for ``clk`` is built with a fanout of at most 8, which the library's fanout limit requires.
The SRAM clock pins are balanced with the register tree so that the capture registers and the macros see the same edge.
Insertion delay and skew are measured on the routed layout and recorded in the run records.

Compact level
-------------

Release 3.0 adds ``fbd_compact``, a cost-down layout of the 115 MHz grade. It carries the function of release 2.1
(``rtl/`` with the patches in ``eco/``, synthesized with the block's settings) and keeps the 115 MHz grade's
constraints, port budgets, pin edges and pin order, layers and flow margins. The outline, the macro places, the
keep-outs that follow from them, the global placement density and the spare cells differ. ``make COMPACT=1`` builds it
with the settings of ``flow/settings_compact.tcl`` on top of the shared ones. Its power goal is that of ``fbd_eco``, at
most 44.0 mW in the workload run at 8.70 ns, and its die may not exceed 2.30 mm2. Release 3.1 sets itself a tighter
goal of at most 41.6 mW in the same run (release 3.0's 42.14 mW less 0.5 mW), with hold slack not below the flow's
0.05 ns margin and setup slack positive with the flow's margins. This goal is the release's own target, not a locked
limit.

Compact outline
~~~~~~~~~~~~~~~

We keep the die margins of the other levels (10.08 um and 11.34 um) and take the largest core within 1% of 1.5:1 on
the site and row grid whose die stays within 2.30 mm2. Its starting utilization then follows from the synthesis of the
patched RTL with scan flops. We take the largest core the bound allows because the cost goal is met there and the
named risks (the median network and the dividers' remainders near the macro pin edges, and the label state) gain from
every row. The clock tree, repair and scan stitching add about 4.5 points (68.1% to 72.4% in run r34), as they added 3
to the 2.744 mm2 layouts.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - standard-cell area at placement start (scan flops)
     - 884,168 um2 (41,796 cells)
   * - macro area
     - 636,699 um2
   * - core
     - 1823.52 x 1224.72 um (3,799 sites, 324 rows), 2.233 mm2, 1.49:1
   * - starting utilization
     - 68.1%
   * - die
     - 1843.68 x 1247.40 um, 2,299,806 um2, 16.2% under the 2.744 mm2 of ``fbd``
   * - middle band between the macro strips
     - 785.2 um

At 3,811 sites by 323 rows the die came to 2,300,000.6 um2, which the sign-off refused (run r17). Global placement runs
at a target density of 0.70 instead of 0.66, since the cells fill 64% of the free area here and the placer needs a
target above that.

Compact floorplan
~~~~~~~~~~~~~~~~~

The data flow runs west to east as in the other levels: co-registration, decomposition, median window and detection,
labeling and the blob queue. In the smaller core the macros are grouped by the unit that reads them. The two row
buffers M1 and M2, which the median window reads together on every beat, stand side by side on the south edge. The
label table M4 and the label memory M3 stand side by side on the north edge beside labeling, and M0 stays at the
north-west corner over co-registration. The north strip holds 1,790.9 um of macros in a core of 1,823.5 um, so the 20
um halos cannot meet. The macros share out the 32.6 um left, and the two gaps of 16.29 um are blocked whole. M4 is 82.8
um lower than M0 and M3, so 22 rows of the middle band reach up under it.

.. code-block:: text

    north | M0 co-reg     |x| M4 label table   |x| M3 labels      |
          |               |   (rows below M4)   |                  |
    west  | decomposition | labeling                               | east
    hi lo | lane 0, lane 1| median window, detection | blob queue  | px blob
          | ring pins | M1 row buffer    |ch| M2 row buffer        |
    south

.. list-table::
   :header-rows: 1

   * - Macro
     - Instance
     - x, y (um)
     - Orientation
   * - M0
     - ``u_coreg.u_coreg_ram.u_macro``
     - 10.080, 1016.290
     - R0
   * - M4
     - ``u_label.u_table_ram.u_macro``
     - 711.865, 1099.090
     - R0
   * - M3
     - ``u_label.u_label_ram.u_macro``
     - 1430.990, 1016.290
     - R0
   * - M1
     - ``u_background.u_line1_ram.u_macro``
     - 420.620, 11.340
     - MX
   * - M2
     - ``u_background.u_line2_ram.u_macro``
     - 1148.110, 11.340
     - MX

- Halos of 20 um and the gaps between macros blocked whole, as in the other levels. In front of every pin edge a
  40 um band has every second row blocked. The other levels draw the band as a partial blockage of 50%, which the
  detailed placer takes as hard: the band stays empty and the cells that the global placer spread into it pile up
  at 90 to 100% density against its edge, where the macros' wires leave (release 3.0's compact layout). Blocked rows
  hold both placers to the planned half.
- The south strip stands flush east with the 42 um clock channel between M1 and M2, where ``clk`` and ``rst_n`` enter
  4.8 um apart (ten vertical tracks), at least the 4.2 um pitch of the spread pins. The other levels keep their 3.84 um.
  The ring, scan and test pins spread over the south edge west of M1's halo.
- Inputs on the west edge and results and records on the east edge spread over the middle band, in the same order as in
  the other levels.

Three plans were judged at placement and global route, and then by the sign-off's power, since the power goal is the
tightest (runs r17 and r18). Plan A kept the strips of the 2.744 mm2 levels (M0, M1, M3 north and M2, M4 south). It
had 9% shorter wires at placement and a lower first-pass global-route overflow, but its sign-off power was 43.65 mW
against the goal of 44.0 mW. Plan C, above, came to 42.69 mW with more setup slack and a lower congestion peak, for 2.7%
more global-route wire, and to 42.14 mW once signed off in run r19. A core of 1.6:1 with plan A's strips (plan B) ran the label region over capacity at global
route. The median window settles beside M2, so M1's capture registers lie about 900 um from it. Its paths still have the
block's worst setup slack of +0.965 ns or more, and M1's read paths into their capture registers +1.16 ns (run r19).

Compact placement
~~~~~~~~~~~~~~~~~

Global placement runs at a target density of 0.70 and is driven by routability, aiming at 85% of the routing capacity
where routes crowd. In release 3.0 the label table's logic below M4 asked 103% of the tracks after placement, the tree
took that to 112% and the repair after it left 110%, whereupon the repair placed every cell again and moved 8,466
clock sinks by up to 113 um after their tree had been built (runs r19 and r21). Aiming at 85% leaves the room that
the tree and its repair take there, and no stage after the tree places every cell again (runs r22 to r34). The placer's
seed is 3: seeds 1 to 4 all route with these settings, and of the three that went through the sign-off's power check
seed 3 gave the most setup slack and the least power (run r33).

- A synchronizer's second stage goes beside its first after global placement, and the net between them is kept from
  the placer's repair, which had buffered it once the second stage drifted towards its loads.
- Once the tree is built, the registers, the clock gates and the tree's buffers are fixed. Repair and legalization
  place new and resized cells around them, so no sink moves after the tree (``make COMPACT=1 placement-moves``, which
  also fails when a stage moves over 10% of the other cells).
- The route stage stops on any overflow, as in every level, and its tightest global-route area after the router's
  iterations may not pass 95% of what detailed routing can fill (``make COMPACT=1 route-margin``).

Compact power grid and clock tree
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The grid is the one of the other levels, laid anew by the power grid stage for the outline: Metal1 rails, Metal5 straps
of 2.2 um at a pitch of 37.8 um across the core and over the macros, crossing their Metal4 supply pins, and TopMetal1
straps of 4.0 um at a pitch of 75.6 um, which are the block's supply pins. The TopMetal1 straps stand 0.62 um further
east than in the other levels (offset 20.62 um). The global router's gcells are 7.2 um wide, and a strap that lies
inside one gcell leaves it 6 vertical tracks under its via stacks; shifted, one strap in four lies so instead of two in
four, and placer seeds 1 to 4 routed where seed 1 had not (run r33). The columns that had overflowed still hold such a
strap, so the shift's effect is measured but how it helps is not established.

In run r34 the sign-off's static drop at the typical corner is 0.86 mV (0.072%) on VDD, at the west edge in the 56 um
strip west of the first TopMetal1 strap, and 0.57 mV (0.047%) on VSS. The own check at the slow corner, with the
workload's activity priced by the slow views and each rail fed at 1.08 V from its straps (``make ir-slow``), reads 0.53
mV (0.049%) on VDD and 0.60 mV (0.055%) on VSS beside M1's west end. Release 3.0's own check took its wire resistances
from the platform's RC script and read seven times the sign-off; both models and a hand calculation are compared in the
run record *Static IR drop: the own check against the sign-off*.

The clock tree is built by the same stage with the same cluster size, cluster diameter and skew bound, from buf_2,
buf_4 and buf_8 with a buf_8 root. In release 3.0 the tree took 9.90 mW of 42.14 mW, 4.38 mW of it in the buffers above
the clock gates, and 105 buf_16 roots right under gates drew 0.77 mW. With the fanout limit of 8 no tree cell drives
more than eight loads, which a buf_8 drives within the slew aim, so buf_16 only cost power. Once built, the tree and its
sinks are fixed (*Compact placement*). On the routed layout of r34 the registers of ``clk`` see a mean insertion delay
of 2.232 ns with a spread of 0.297 ns at the slow corner, and the SRAM clock pins arrive 0.118 ns before the register
mean (``make COMPACT=1 clock-report``); the sign-off reads a clock skew of 0.237 ns. The deeper tree adds 0.54 ns of
insertion to release 3.0's 1.694 ns, which the port budgets follow.

.. list-table::
   :header-rows: 1

   * - Tree of ``clk`` (run)
     - Above the gates
     - Below the gates
     - Clock network power
   * - r19
     - 372: buf_16 32, buf_8 123, buf_4 43, buf_2 174
     - 2,149: buf_16 104, buf_8 260, buf_4 286, buf_2 1,499
     - 9.90 mW
   * - r34
     - 424: buf_8 116, buf_4 46, buf_2 262
     - 2,221: buf_8 403, buf_4 322, buf_2 1,496
     - 9.14 mW

The scan chains are stitched again by place: eight chains of 1,039 or 1,040 flops on ``clk`` and one of 498 flops on
``ring_clk``.

Spare cells
~~~~~~~~~~~

The compact level is a production base, so it carries a pool of spare cells for metal-only ECOs, about 1% of its placed
cells. The pool is placed after global placement, so that it lies among the logic from the first legal placement on.

.. list-table::
   :header-rows: 1

   * - Master
     - Count
   * - ``sg13g2_inv_2``, ``sg13g2_buf_2``, ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - 48 each
   * - ``sg13g2_mux2_1``, ``sg13g2_a21oi_1``, ``sg13g2_a22oi_1``
     - 48 each
   * - ``sg13g2_sdfrbpq_1`` (scan flop with reset)
     - 48
   * - ``sg13g2_tiehi``
     - 48
   * - ``sg13g2_tielo``
     - 96
   * - total
     - 528

- One group stands at the centre of the cells of every 250 um tile of the core that holds at least 200 cells, so that
  the pool covers the standard-cell area. The other groups go to the label table, the median window and the two
  dividers, which hold most of the control and arithmetic that an ECO would touch, in shares of 2, 1 and 1. A unit's
  groups go to 150 um tiles in proportion to its registers there, each at the centre of those registers. A second group
  at one place stands 15 um above the first.
- The spare cells are held in place (FIRM) once legalized. After legalization and again on the final layout, no cell
  may lie farther than 250 um from a spare flop, or the stage stops. Both stages report the median distance to a spare
  flop of all cells and of each named unit's registers.
- Each group ties its inputs through one high and two low tie cells of at most 8 loads each. The flop's reset is held
  high and its clock low, and its outputs, like those of every spare gate, stay open.
- The spare flops stay off the scan chains and the clock tree, so that they add no sink, no chain length and no test
  pattern.
- Every spare cell and tie net is ``dont_touch``, so that repair neither removes nor resizes them. Spare cells are named
  ``spare_<group>_<cell>`` and ``spare_<group>_tie<n>``, and a tie's net ``spare_<group>_tie<n>_net``.

In run r34, 26 groups cover the core and 22 go to the named units. On the final layout the median distance to a spare
flop is 77 um over all cells, 72 um for the label table's registers, 49 um for the median window's and 50 um for the
dividers'. The farthest cell lies 232 um from one. Within 20 um of a group the standard cells fill a median 76.6% of the
free area and at most 89.4% (``make COMPACT=1 spare-room``), against 71.6% and 98.6% on release 3.0's layout.

Compact duplication and stage balance
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The criterion of Register duplication is derived again from this level's own run r34. D follows from the wire and the
buffer, not the outline, so it stays 1,200 um. For S, the clock tree took 0.16 ns from the register paths (placement
+0.796 ns, +0.633 ns when the repair after the tree began), the sign-off's extraction 0.10 ns against the global-route
estimate (+1.054 ns, sign-off +0.953 ns), and repair keeps its 0.05 ns margin: 0.31 ns, under the 0.55 ns of the other
levels, so S stays 0.55 ns. Before any repair after the tree the worst end was the enable of ``u_input.u_cfg_gate``
at -0.81 ns, a clock gate that the deeper tree reaches 1.07 ns before its last register. The repair mends such gate
enables, which no copied register would serve, so they stay out of S. No register met the criterion
(*Register duplication, compact level of the 115 MHz grade*, ``make COMPACT=1 duplication-table``). The decomposition
stages' worst setup slacks on the routed layout spread over 0.14 ns, within the 1.5 ns of the specification.

2,048-pixel derivative
----------------------

Release 4.0 adds ``fbd_2048``, the block for a detector line of 2,048 pixels per energy. It carries the function of
release 2.1 (``rtl/`` with the patches in ``eco/``) on rows of up to 1,024 beats of two lanes, one row every 1,024
cycles at full rate, and keeps the 115 MHz grade's ports, clocks, modes, resets, register map, constraints, port
budgets, pin edges and layers. It runs at 8.70 ns only. The same RTL serves every level: the define ``FBD_2048``,
given only by the derivative's design file (``design_2048.json``), selects the wider counters and fields, the macro
wrappers at the existing instance names, and the top module name ``fbd_2048``. No generate block selects a macro,
so the released levels keep every module, instance and register name, and their synthesized netlists do not change.
``make PIXELS=2048`` builds the level with the settings of ``flow/settings_2048.tcl``.

Widths
~~~~~~

Only the units that count beats or columns change. Decomposition, the median, detection, the label table's state,
the record queue, the ring and the configuration work per beat, per label or per ring bit and are the same.

.. list-table::
   :header-rows: 1

   * - Unit
     - Registers
     - ``fbd``
     - ``fbd_2048``
   * - input
     - beat counter
     - 9 bits
     - 10 bits
   * - co-registration
     - M0 read and write address, previous row's last beat
     - 9 bits
     - 10 bits
   * - background
     - M1 and M2 read and write address, last beat of the centre and the above row
     - 9 bits
     - 10 bits
   * - labeling
     - beat counter, beat pipeline, M3 read and write address, previous row's last word
     - 9 bits
     - 10 bits
   * - labeling
     - run, issue, wait and update area
     - 11 bits
     - 12 bits
   * - labeling, label scan
     - run, beat, update, group and record minimum and maximum column
     - 10 bits
     - 11 bits
   * - labeling, label scan
     - M4 entry and its forwarding registers
     - 32 bits
     - 34 bits
   * - labeling, label scan
     - result row counter, record sequence counter
     - 16 bits
     - 15 bits

A run is written to M4 at every label change and at every row end. It therefore holds at most 2,048 pixels, which 12
bits hold. The run and update area registers therefore never wrap, and the area saturates at 4,095 where an update or the
scan adds to an entry, as in ``fbd``. Shift clamping needs no change, because the co-registration window works on beats
and row starts, not on column numbers: columns 0 and 2,047 are the row ends as columns 0 and 1,023 are in ``fbd``.

Memories of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Macro
     - Instance
     - Cell
     - Use
   * - M0
     - ``u_coreg/u_coreg_ram``
     - RM_IHPSG13_2P_1024x32_c2_bm_bist
     - previous lo row
   * - M1, M2
     - ``u_background/u_line1_ram``, ``u_line2_ram``
     - RM_IHPSG13_2P_1024x32_c2_bm_bist
     - codes of the two previous rows
   * - M3
     - ``u_label/u_label_ram``
     - RM_IHPSG13_2P_1024x16_c2_bm_bist
     - previous row's labels, two 8-bit labels a word
   * - M4
     - ``u_label/u_table_ram/u_macro``
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - label features: area, minimum and maximum column, bits 9:0 of each column
   * - M5
     - ``u_label/u_table_ram/u_column_macro``
     - RM_IHPSG13_2P_256x8_c2_bm_bist
     - bit 10 of the minimum (bit 0) and of the maximum column (bit 1); bits 7:2 are written 0 and not read

M4's 32-bit word is full in ``fbd`` (area 12 bits, columns 10 bits each), and two 11-bit columns need 34 bits. The
label table's wrapper ``fbd_sram_256x34`` holds M4 and M5 on one address with one read and one write enable. The
label unit sees one 34-bit entry in the record's bit order (area 11:0, minimum column 22:12, maximum column 33:23).
M4 keeps the bit order of ``fbd``. Holding the top bits in 510 registers of the label table was rejected, since that
unit already crowds the routes. The wrappers ``fbd_sram_1024x32`` (with the collision bypass of the 512x32 wrapper)
and ``fbd_sram_1024x16`` differ from their 512-word forms only in the address width. Macro area is 1,082,070 um2,
against 636,699 um2 in ``fbd``.

Labels and records
~~~~~~~~~~~~~~~~~~

The unit keeps 255 labels. A 2,048-pixel row opens up to twice as many runs as a 1,024-pixel row, and labels run out
at half the flag density.

.. list-table::
   :header-rows: 1

   * - Flag pattern
     - Labels needed
     - Beats counted in ``lost_labels``
   * - one row, single flagged pixels at every second column
     - 1,024
     - 769
   * - one row, a flagged pixel every 4th column
     - 512
     - 257
   * - one row, a flagged pixel every 8th column
     - 256
     - 1
   * - one row, every 9th column or sparser
     - at most 228
     - 0
   * - two neighbouring rows that are not 8-connected, runs a and b
     - a + b, since the first row's blobs close only at the end of the second
     - a + b - 255 when positive

``lost_labels`` counts every beat that needed a new label and found none. From an empty table one dense row adds 769.
With closed blobs holding their labels while the record queue is full, a row can add up to one count a beat, 1,024, and
the counter then saturates at 65,535 after 64 such rows. The blob record keeps 64 bits with wider columns and 15-bit row and sequence
fields, given in the interface note. The ``records`` status field stays 16 bits, and the record's sequence number is
``records`` modulo 32,768.

Latency
~~~~~~~

No stage is added: the later read data of the 1024-word macros cost margin, not a cycle, and decomposition stays at 7
cycles against the bound of 10. The edge budget of Pipeline holds unchanged. Result beat k of row r leaves at edge
E(r+1, k+5) + 19, with S(r) = E(r, 1023) + 1 for a row of 1,024 beats. At full rate this is one row plus 24 cycles,
1,048 cycles after the pixel's own beat. Short rows, the last row before a pause and the row-boundary rules hold as in
the interface note with 1,024 beats in place of 512.

Clock of the derivative
~~~~~~~~~~~~~~~~~~~~~~~

At the slow corner the 1024x32 macro's read clock-to-output (B_CLK to B_DOUT) is 7.41 to 7.55 ns and the 1024x16
macro's 7.21 to 7.35 ns at a clock slew of 0.008 ns, against 6.56 to 6.70 ns for the 512x32 macro, and about 0.05 ns more
at the slews of the tree. With the 5% late derate the 1024x32 read takes up to 7.93 ns. Adding 0.26 ns of uncertainty,
the capture flop's setup of 0.33 ns and the clock derate of the paths that are not common leaves about 0.17 ns at
8.70 ns, when B_CLK and the capture register's clock arrive together. Every 100 um of wire from a read pin costs about
0.04 ns. We therefore hold three rules for every macro's read port:

- Every read word goes straight into a capture register, with no logic between.
- Every capture register stands within 60 um of its macro's pin edge. The placement stage holds the registers driven
  by a macro's read data in the rows in front of the pin edge, and stops when one lies farther away.
- B_CLK arrives no later than the earliest of its own capture registers and no more than 0.30 ns before their mean,
  at the slow corner (``make PIXELS=2048 clock-report``, which fails outside this bound). A lead helps the read path and
  the macro's input hold, and costs only the address and data setup into the macro, which keep about 5 ns.

The run record gives every macro's worst read-path slack.

No 130 MHz grade of the derivative is offered. At 7.69 ns the same sum leaves about -0.83 ns on a 1024x32 read with no
wire at all. Closing it needs either an added read stage, which changes the latency constant in four units, or a lead
of about 0.9 ns on every macro's B_CLK, three times the bound above and about half of the tree's insertion delay. We
plan and check neither in this release.

Outline and floorplan of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The outline follows the rule of Outline: macro area plus the standard-cell area at placement start (with scan flops),
divided by the 56% starting utilization, as a rectangle of 1.5:1 on the site and row grid, with the die margins of the
other levels (10.08 um and 11.34 um). With the cell area of the compact level (884,168 um2) the rule gives a core of
2295.36 x 1530.90 um and a die of 3.597 mm2, and the 3.70 mm2 limit holds up to about 6% more cell area.

The derivative's RTL is frozen at commit 33f4048, and the outline below, derived from its synthesis, is fixed with it
in ``flow/settings_2048.tcl``. Any later RTL change needs a reason from a report, a review or a failing test, named in
its commit.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - standard-cell area at placement start (scan flops)
     - 887,594 um2 (41,860 cells)
   * - macro area
     - 1,082,070 um2
   * - core
     - 2297.28 x 1534.68 um (4,786 sites, 406 rows), 3.526 mm2, 1.50:1, 55.9%
   * - die
     - 2317.44 x 1557.36 um, 3,609,088 um2, under the 3.70 mm2 limit
   * - middle band between the macro strips
     - 763.9 um

The 1024-word macros are 385.37 um tall. A north and a south strip take half the core height and leave a middle
band of about 760 um. Every macro has all its signal pins on the bottom edge, on Metal2, with the address and clock pins
in the middle and the read data over the whole width. North macros stand R0 and south macros MX, with every pin
edge facing the logic. Two plans are judged at placement and global route before either is routed.

.. code-block:: text

    Plan A
    north | M0 co-reg  |x| M1 row buffer  |   notch    | M3 labels |
    west  | decomp.    | median window, detection | labeling, queue | east
    south | ring pins  | M2 row buffer |ch| M4 label table |x| M5    |

    Plan B
    north | M0 co-reg  |x| M4 label table |x| M5 | gap | M3 labels  |
    west  | decomp.    | label table, median window    | labeling   | east
    south | ring pins  | M1 row buffer |ch| M2 row buffer | free     |

- Plan A keeps the strips of ``fbd``: M1 over the median window on the north edge and M2 below it on the south edge,
  179 um further west, because M4, M5 and the clock channel need 1,063 um east of M2. Labeling gets a region of its
  own, about 885 by 1,008 um between M3 and M4, with a notch of 442 um between M1 and M3 opening above it. About 84 nets
  (M2's and M1's write data and addresses) cross the band vertically.
- Plan B keeps the compact level's grouping: M1 and M2 side by side in the south strip, centred on the die, and M4
  and M5 in the north strip between M0 and M3. The label table's logic then shares the band under M4 with the median
  window, which is where the compact level's routes crowded.
- In both plans ``clk`` and ``rst_n`` enter in the 42 um channel beside M2, 4.8 um apart (ten tracks), the halos are
  20 um, gaps under 100 um are blocked whole, and each pin edge has a 40 um band of every second row blocked, as in the
  compact level. The inputs stand on the west edge, the results and records on the east edge and the ring, scan and test
  pins on the south edge west of the first south macro, in the order of ``fbd``.

The capture registers and the address logic sit at the macros in both plans. The read paths are therefore alike, and
the choice rests on routing and timing: both plans were placed, globally routed and routed with the same settings and
seed (run r36). We had expected plan A to win, since it keeps labeling, the unit with 4,334 registers, out of the
median window's band. Plan B came out ahead on every figure but one, and the level takes it.

.. list-table::
   :header-rows: 1

   * - Run r36
     - Plan A
     - Plan B
   * - first global route, overflow
     - 312 tracks on 273 gcell edges
     - 302 tracks on 253 gcell edges
   * - tightest area after the router's iterations
     - 92%
     - 90%
   * - routed wire
     - 3,121 mm
     - 3,083 mm
   * - setup slack after placement, after the tree, routed
     - +0.307, +0.191, +0.204 ns
     - +0.303, +0.252, +0.278 ns
   * - hold slack, routed
     - +0.111 ns
     - +0.094 ns
   * - worst read-path slack of M0, M1, M2, M3
     - +0.204, +0.268, +0.282, +0.418 ns
     - +0.303, +0.278, +0.359, +0.524 ns
   * - B_CLK lead on the earliest capture register
     - -0.007 to +0.119 ns (M3 late)
     - +0.077 to +0.205 ns
   * - cells placed, routed
     - 52,907, 53,760
     - 52,465, 53,086

The label table's logic settles under M4 and M5 in plan B, but the taller band there (1,008 um) holds it, and the
tightest area lies in labeling at 90%. In plan A, M3's read clock arrived after its earliest capture register, breaking
the bound of Clock of the derivative.

Power grid and production practice of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The grid is that of the other levels, laid for the outline. The TopMetal1 straps are placed against the global
router's grid on purpose. The router counts capacity per 7.2 um gcell from the die origin, and a strap's via stacks
take 9 to 10 of the 15 vertical Metal2 tracks of the gcell that holds it (and the same on Metal4). A strap centred on a
gcell boundary splits that loss 5 and 4 between two gcells, and no gcell column keeps fewer than about 10 tracks. The
straps therefore stand at a pitch of 72.0 um (VDD to VSS 36.0 um, five gcells) with their centres on gcell boundaries.
This rule is compared with the pitch of the other levels by global routing both on one placement before it is taken.
Static IR drop must stay within 3% on each rail by both the sign-off and the own slow-corner check.

The level carries the compact level's production practice: routability-driven global placement, the pin-edge bands
of blocked rows, synchronizer stages side by side, a clock tree of buf_2, buf_4 and buf_8 with a buf_8 root, the
registers, clock gates and tree buffers held in place once the tree stands (``placement-moves``), the route margin
(tightest global-route area at most 95% once the router's iterations end) and a spare pool with the masters, ties,
names and reach check of Spare cells.

The spread rule is derived again for this core. The core also has sparse corners, such as the south-west one with
little but the ring, scan and test pins, whose buffers and repair cells arrive after the pool and lay up to 482 um
from a spare flop (run r36). After the covering tiles, a group therefore goes wherever a cell, a port or a free place of
a 50 um grid over the core lies farther than 200 um from every group, which leaves 50 um of the 250 um reach for
legalization and repair. In run r38 the 250 um tiles with at least 200 cells take 36 groups and the sparse places 15
more, so the compact level's 48 groups would leave none for the named units. With 60 groups (660 cells, 1.2% of the
placed cells) they keep 9, and no cell lies farther than 194 um from a spare flop.

The long single-cell moves of the repair after the tree and the choice of placer seed 4 among seeds 1 to 4, judged by
the same run and checks, are in run record r37.

Clock tree, duplication and stage balance of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tree is built as in the compact level. On the routed layout of run r38 the registers of ``clk`` see a mean
insertion delay of 1.995 ns with a spread of 0.340 ns at the slow corner, and the macros' clock pins arrive at 1.751
to 1.833 ns. Every read clock leads its earliest capture register by 0.146 to 0.215 ns, inside the bound of Clock of
the derivative, and the worst read paths keep +0.343 ns (M0), +0.419 ns (M1), +0.394 ns (M2) and +0.611 ns (M3).

.. list-table::
   :header-rows: 1

   * - Tree of ``clk`` (r38)
     - Above the gates
     - Below the gates
   * - buffers by size
     - 518: buf_8 154, buf_4 40, buf_2 324
     - 2,575: buf_8 519, buf_4 339, buf_2 1,717

The criterion of Register duplication is derived again from this level's runs. D follows from the wire and the buffer,
so it stays 1,200 um. For S, the clock tree took 0.60 ns from the worst path before the repair after it (placement
+0.301 ns, -0.301 ns when that repair began), the sign-off's extraction took nothing against the global-route
estimate (+0.322 ns, sign-off +0.338 ns), and repair keeps its 0.05 ns margin: S is 0.65 ns. We did not separate
the clock gate enables from that worst path as in the compact level, so 0.65 ns is an upper figure. No register
meets the criterion at S up to 0.88 ns: the ten registers whose sinks span over 1,200 um have 0.880 ns or more
(*Register duplication, 2,048-pixel derivative*). The decomposition stages' worst setup slacks on the routed layout
spread over 0.514 ns, within the 1.5 ns of the specification.

Budgets of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Limit
   * - row cycles in the workload run
     - at most 1,024
   * - die
     - at most 3.70 mm2
   * - power in the workload run at 8.70 ns, ``delay`` 0
     - at most 52.0 mW
   * - cells
     - at most 62,000
   * - static IR drop
     - at most 3% per rail
   * - decomposition stage spread, routed
     - at most 1.5 ns

The power budget is the compact level's 41.4 mW, about 5.1 mW for the 1024-word macros' access energy, about 2 mW for
the larger die and 3.5 mW to spare. A run with ``delay`` 1, which reads M0 on every beat, is also priced for the chip's
budget. In run r38 the workload read 50.70 mW and the ``delay`` 1 run 51.43 mW: M0 takes 3.6 mW more, and that run
is 6% longer for the same 24 rows, so the other units' average falls. Register duplication follows the criterion of Register duplication, derived again from
this level's own runs.

Testbench of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The locked benches instantiate ``fbd`` and check the released record fields. The derivative has benches of its
own, written by ``scripts/bench_2048.py`` from the locked ones with the fewest substitutions: the bench's and the DUT's
module names, the case folder, the record's field ranges and the four-state bench's row length. They are
``tests/bench_2048/fbd_2048_tb.sv`` (cases and the power runs), the scan-shift bench and the four-state bench, and
``scripts/bench_2048.py --check`` fails when a committed bench differs from the generator's output. The cases in
``tests/cases_2048/`` are written by the model with the row length as a parameter, and the model's 1,024-pixel cases
stay byte-identical.

The derivative's runs together take no more core cycles than the locked bench's 529,000 and stay under 40 seconds.
Full 1,024-beat rows are used only where the length matters:

- the workload, at ``delay`` 0, which gives ``FIGURE row_cycles``;
- columns 1,023, 1,024 and 2,047 in the window and in the labels, blobs with pixels there and a run across a whole row;
- shift -8 and +8 at both row ends, with ``delay`` 0 and with ``delay`` 1, and over-long rows;
- labels running out on a full row (a flagged pixel at every 8th column loses one attempt, at every 9th none);
- the record-queue bound, with a following row of 1,024 beats;
- a core reset and a ring reset after beat 512 of a full row.

Everything else runs on short rows. Every case checks ``px_tdata`` and ``px_tvalid`` in every cycle against the model,
so the latency rule is checked on every beat. The sign-off's bars apply on the derivative's RTL: 90% of lines and
branches reached, and its mutant draws caught. Four planted faults in the parameterized parts each fail a named case:
the beat counter's top bit, M5's data, a record column field, and read-address bit 9 of a 1024-word wrapper stuck at 0
(a bit inverted on both ports would only permute the words). The power record prices the workload at ``delay`` 0
against the budget, and at ``delay`` 1 for the chip's budget.

Hand-off level
--------------

Release 5.0 adds ``fbd_handoff``, the 115 MHz grade laid out afresh at the grade's outline for the chip's tape-out.
It becomes the 115 MHz hand-off in place of ``fbd_eco``, whose layout is that of release 2.0 with the write skip of
release 2.1 as an ECO. That layout has no spare cells, its first global route overflows by 2,600 tracks on 1,547
gcell edges and its tightest area after the router's iterations is 104%, its clock and reset pins stand 3.84 um apart,
and its tree keeps buf_16 cells. The new level carries the function of release 2.1 (``rtl/`` with the patches in
``eco/``), the 115 MHz grade's constraints, modes, port budgets, pin edges, pin order and layers, and the production
practice of the compact level and the derivative. ``make HANDOFF=1`` builds it with the settings of
``flow/settings_handoff.tcl`` on top of the shared ones. No RTL changes, and the six released levels keep their
layouts.

.. list-table::
   :header-rows: 1

   * - Item
     - Limit or target
   * - die
     - at most 2,744,000 um2; the outline of Outline, die 2021.76 x 1357.02 um (2,743,569 um2), core 2001.60 x
       1334.34 um, 56.9% at placement start with the scan flops of the patched RTL
   * - power in the workload run at 8.70 ns
     - at most 42.5 mW (limit); 42.0 mW or less (release target)
   * - setup, slow corner
     - positive with the flow's margins
   * - hold, fast corner
     - at least the flow's 0.05 ns margin
   * - tightest global-route area after the router's iterations
     - at most 95%, with no overflow
   * - moves after the clock tree
     - no register, clock gate or tree buffer; at most about 5% of the other cells in any later stage
   * - SRAM read clocks
     - no later than the earliest capture register and at most 0.3 ns ahead of their mean
   * - spare cells
     - about 1% of the placed cells, every cell within 250 um of a spare flop
   * - decomposition stage spread, routed
     - at most 1.5 ns

Hand-off pins
~~~~~~~~~~~~~

The level takes the place of ``fbd_eco``'s abstract in the chip floorplan, so every pin keeps ``fbd_eco``'s side,
order and place. Only ``clk`` and ``rst_n`` move, to 4.8 um apart (ten vertical tracks) about the same middle of the
clock channel, since the spread pins keep at least 4.2 um between them and these two stood 3.84 um apart. Each moves
0.48 um outwards. The floorplan check compares every pin with the 115 MHz grade's place, and the integration notes
list the two that differ.

Hand-off floorplan
~~~~~~~~~~~~~~~~~~

Two macro plans are judged at placement and global route by the same figures: the congestion map, the first-pass and
final overflow, the tightest area, the worst paths, the SRAM read slack and B_CLK leads, and the repair buffers.

- Plan A keeps the strips of the 115 MHz grade: M0, M1 and M3 on the north edge, M2 and M4 on the south edge flush
  east, with the clock channel between them.
- Plan B takes the strips of the compact level and the derivative: M0, M4 and M3 on the north edge, the two row
  buffers M1 and M2 side by side on the south edge. The south strip starts at x = 581.36 um, where plan A's M2 stands,
  so that the channel between M1 and M2 has the same middle as plan A's and the ring pins span the same edge. Every pin
  then stands where plan A has it.

Both plans keep the halos, the blocked gaps and the pin-edge bands of blocked rows of the compact level. The
decision order was fixed before the runs: no overflow, tightest area at most 95%, setup slack after the tree, then
power. Plan B's tightest area came to 98% in labeling between M4 and the median window, which now reads both row
buffers from the south strip, and it had 7% more wire and 0.34 ns less setup slack (run r40). The level takes plan A,
so its macros stand where ``fbd_eco`` has them.

Hand-off power grid
~~~~~~~~~~~~~~~~~~~

The grid is that of the other levels, laid for the outline. Two TopMetal1 strap rules are compared on at least two
placements of this level by the first global route and the tightest area: the straps of the 115 MHz grade (75.6 um
from an offset of 20.0 um) and the rule of the derivative, with the strap centres on the global router's 7.2 um gcell
boundaries (72.0 um from an offset of 18.72 um, centres at 28.8 + 36 k um from the die origin). On seeds 1 and 2 the gcell rule left
341 and 465 tracks of first-route overflow against 1,973 and 1,730 with the 115 MHz grade's, and a tightest area of
91% and 90% against 91% and 88% (run r41). The first route decides, since a metal-only ECO's incremental route starts
from it, so the level takes the gcell rule. Its supply pins therefore differ from ``fbd_eco``'s (integration notes).

In release 2.1 the sign-off's worst VDD node (0.125%) lies in the west strip, where VDD's first strap is centred 57.8
um into the core and the Metal1 rails there are fed only through it. Under the gcell rule VDD's first strap would be
centred 54.7 um in. A single VDD strap centred at 14.4 um (a gcell boundary, 4.3 um into the core, 10.4 um from the
next strap) feeds those rails. VSS's strips are 18.7 um at the west end and 38.9 um at the east end, VDD's 2.9 um at
the east end. The worst nodes of both IR figures, the sign-off's at the typical
corner and the own check's at the slow corner, are located in the run record.

Hand-off placement and clock tree
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Global placement is routability-driven, aiming at 85% of the routing capacity where routes crowd, and synchronizer
stages stand side by side. The tree is built from buf_2, buf_4 and buf_8 with a buf_8 root, with the cluster size,
diameter and skew bound of the other levels, since with the fanout limit of 8 a buf_16 only costs power (the compact
level's tree saved 0.76 mW against release 3.0's). Once the tree stands, the registers, clock gates and tree buffers
are held in place (``make HANDOFF=1 placement-moves``). Each SRAM read clock must arrive no later than its earliest
capture register and at most 0.3 ns ahead of their mean, as in the derivative, and the clock report gives each
macro's read-path slack.

In the derivative three of four seeds let the repair after the tree spread about a third of the cells that were not
held, for a cause not found (run r37). None of this level's seeds did so. Built again with this release's scripts, the
derivative's seed 1 repeated it, and every move kept its row: most cells moved one to eight sites along it and 12,253
were mirrored, while each legalization reported no displacement. With the repair's own cell moves switched off on the
same placement, the stage moved 2.5% of the other cells instead of 35.1%, at the same slack (run r41). The spread is
the repair's pass that moves cells for shorter wires after new logic. What makes that pass spread some placements and
not others is not reported, and stays open. The hand-off level's repair before detailed routing runs without those
moves. With them, seed 3 moved 5.04% of the other cells and failed the 5% limit; without them, seeds 1 to 4 move 1.2%
to 4.8% and keep 0.07 ns more setup slack on average.

Placer seeds 1 to 4 were routed and priced by the sign-off's power check (run r41). The decision order leaves seeds
2, 3 and 4 under the release's 42.0 mW target, and the level takes seed 3, which has the most setup slack of them
(+0.875 ns), the lowest tightest area (88%) and the fewest first-route overflows. Over the four seeds setup slack spreads
over 0.38 ns and power over 0.69 mW.

On the routed layout of run r42 the registers of ``clk`` see a mean insertion delay of 1.905 ns with a spread of 0.217
ns at the slow corner, and the macros' clock pins arrive at 1.825 to 1.901 ns. Every read clock leads its earliest
capture register by 0.018 ns (M0) to 0.074 ns and their mean by at most 0.090 ns, inside the bound, and the worst read
paths keep +1.146 ns (M0), +1.141 ns (M1), +1.178 ns (M2), +1.216 ns (M3) and +2.495 ns (M4). No register, clock gate
or tree buffer moved after the tree, and the tree stage moved 4.8% of the other cells, the later stages 0.7% at most.

.. list-table::
   :header-rows: 1

   * - Tree of ``clk``
     - Above the gates
     - Below the gates
     - Clock network power
   * - ``fbd_eco`` (r15 layout)
     - 415: buf_16 30, buf_8 129, buf_4 25, buf_2 231
     - 2,217: buf_16 112, buf_8 238, buf_4 307, buf_2 1,560
     - 10.35 mW
   * - ``fbd_handoff`` (r42)
     - 360: buf_8 109, buf_4 79, buf_2 172
     - 2,827: buf_8 546, buf_4 361, buf_2 1,920
     - 9.20 mW

Hand-off spare cells, scan and duplication
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The spare pool follows the rule of the derivative: a group over every 250 um tile with at least 200 cells, a group
wherever a cell, a port or a free place of a 50 um grid lies over 200 um from every group, and the rest in the label
table, the median window and the dividers in shares of 2, 1 and 1, with the masters, ties, names, reach check and FIRM
status of Spare cells. With 52 groups (572 cells, about 1.1% of the placed cells) the covering
groups number 43 to 45 over seeds 1 to 4, which leaves 7 to 9 for the named units. The placement stage stops if a unit
gets none. ``make HANDOFF=1 spare-room`` reports the room beside each group.

In run r42 the pool's median distance to a spare flop is 82 um over all cells, 80 um for the label table's registers,
72 um for the median window's and 75 um for the dividers', and the farthest cell lies 208 um from one. Within 20 um of
a group the standard cells fill a median 70.8% of the free area and at most 85.6% (``make HANDOFF=1 spare-room``).

The scan chains are stitched again by place: eight chains of 1,039 or 1,040 flops on ``clk`` and one of 498 flops on
``ring_clk``. The criterion of Register duplication is derived again from run r42. D stays 1,200 um. For S, the tree
took 0.23 ns from the worst path before the repair after it (placement +0.842 ns, +0.610 ns when that repair began),
the sign-off's extraction 0.21 ns against the global-route estimate (+1.141 ns, sign-off +0.929 ns), and repair keeps
its 0.05 ns margin: 0.49 ns, under the 0.55 ns of the other levels, so S stays 0.55 ns. No register meets the
criterion, and the 20 registers whose sinks span over 1,200 um keep 3.3 ns or more (*Register duplication, hand-off
level of the 115 MHz grade*). The decomposition stages' worst setup slacks on the routed layout spread over 0.165 ns,
within the 1.5 ns of the specification. The level's power is 41.54 mW in the workload run (run r42).

Not applicable
--------------

The block is one level, so no budget between levels and no flat timing across a hierarchy applies.
