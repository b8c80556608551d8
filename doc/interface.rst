Portico-FBD interface
=====================

This note gives everything that can be seen at the ports of ``fbd`` and in its configuration and status registers.
A testbench can be written from it alone. The architecture behind it is in the specification.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Use
   * - ``clk``
     - in
     - 1
     -
     - core clock, 8.70 ns (7.69 ns in the 130 MHz grade)
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``hi_tdata``, ``lo_tdata``
     - in
     - 24
     - clk
     - two 12-bit log-attenuation pixels, column 2k in bits 11:0, column 2k+1 in bits 23:12
   * - ``hi_tvalid``, ``lo_tvalid``
     - in
     - 1
     - clk
     - beat valid, no TREADY
   * - ``hi_tuser``, ``lo_tuser``
     - in
     - 1
     - clk
     - row start, on the first beat of a row
   * - ``px_tdata``
     - out
     - 40
     - clk
     - pixel results, layout below
   * - ``px_tvalid``
     - out
     - 1
     - clk
     - result beat valid, no TREADY
   * - ``px_tuser``
     - out
     - 1
     - clk
     - first beat of a result row
   * - ``blob_data``
     - out
     - 64
     - clk
     - blob record, layout below
   * - ``blob_valid``
     - out
     - 1
     - clk
     - record valid
   * - ``blob_ready``
     - in
     - 1
     - clk
     - record taken when ``blob_valid`` and ``blob_ready`` are both high at a clock edge
   * - ``ring_clk``
     - in
     - 1
     -
     - configuration ring clock, 40 ns, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - ring reset, active low
   * - ``ring_si``
     - in
     - 1
     - ring_clk
     - serial data into the segment
   * - ``ring_so``
     - out
     - 1
     - ring_clk
     - serial data out of the segment (segment bit 0)
   * - ``ring_shift``
     - in
     - 1
     - ring_clk
     - shift the segment by one bit
   * - ``ring_update``
     - in
     - 1
     - ring_clk
     - copy the segment's configuration field to the shadow
   * - ``ring_capture``
     - in
     - 1
     - ring_clk
     - load the segment from the status copy and the shadow
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, 0 in functional mode
   * - ``test_mode``
     - in
     - 1
     -
     - bypasses the reset synchronizers, 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 9
     - clk, ring_clk
     - chains 0 to 7 on ``clk``, chain 8 on ``ring_clk``

All inputs are sampled at the rising edge of their clock and all outputs change after it.
``scan_in`` and ``scan_out`` are connected when the chains are stitched in the layout.
In the RTL ``scan_out`` is held low.

Input stream
------------

A beat is a cycle in which ``hi_tvalid`` and ``lo_tvalid`` are both high.
A beat with ``hi_tuser`` and ``lo_tuser`` both high is a row start.
A row has up to 512 beats (1,024 pixels), at most one beat a cycle, with gaps anywhere.
Pixel values are unsigned 12-bit log attenuations.

The input unit hands on the beats of every row that it accepts, in order, as columns 0, 1, 2 and so on.
A row ends at its 512th beat, or earlier when the next row start arrives. A row that ends early is a short row, and its length
n is the number of beats handed on for it (1 to 511). The next row start is accepted in the same cycle, so a lost beat costs
no more than the pixels near it. Nothing is added to a short row, and nothing of the next row is lost.
The input unit is either waiting or in a row.

- Waiting: after reset and after the 512th beat of a row. A row start is accepted when a configuration set is pending
  (see Configuration). Other beats are dropped, and the first of them after a 512th beat is an error.
- In a row: beats are handed on as the row's next columns. A row start is accepted at once and begins a new row.

Protocol errors, each counted once in ``protocol_errors``:

.. list-table::
   :header-rows: 1

   * - Case
     - Counted
     - Then
   * - ``hi_tvalid`` differs from ``lo_tvalid``
     - every such cycle, in any state
     - no beat in that cycle; a row goes on
   * - both valid, ``hi_tuser`` differs from ``lo_tuser``
     - every such beat, in any state
     - the beat is dropped; a row goes on
   * - row start before the 512th beat of a row
     - once
     - the row ends as a short row, and the row start is accepted
   * - beat without row start after the 512th beat
     - once, then the unit waits
     - dropped until the next row start. A mismatch of ``hi_tuser`` and ``lo_tuser`` as that beat counts once, and the
       plain beats after it are dropped without an error.

A row start that is not accepted because no configuration set is pending is dropped with its row, and is not an error.
After the first accepted row start a set is always pending, so this happens only after a core reset.

Pixel results
-------------

Every accepted row r, except the first after a core reset, produces the results of row r-1.
Result row r-1 has min(n(r-1), n(r)) beats, where n is a row's length: its result beat k holds columns 2k (lane 0) and 2k+1 (lane 1)
of row r-1. When row r is shorter than row r-1, the columns of row r-1 from 2n(r) on give no result, because at full rate every cycle of
row r and of the rows after it is taken by their own beats. A single lost beat in row r therefore costs the results of the last two
columns of row r-1, besides the columns of row r that moved up by one.
``px_tuser`` is high on result beat 0.

.. list-table::
   :header-rows: 1

   * - Bits of ``px_tdata``
     - Field
   * - 7:0
     - lane 0 thickness code
   * - 15:8
     - lane 0 Zeff code
   * - 16
     - lane 0 flag
   * - 19:17
     - zero
   * - 27:20
     - lane 1 thickness code
   * - 35:28
     - lane 1 Zeff code
   * - 36
     - lane 1 flag
   * - 39:37
     - zero

Latency
~~~~~~~

Let E(r, j) be the clock edge at which beat j of row r is sampled at the ports, for j below the row's length n.
Past the end of the row the windowed units advance once a cycle, so for i from 0 to 4 let E(r, n + i) = S(r) + i edges, where S(r) is
the first edge at which the row is known to have ended: E(r, 511) + 1 for a row of 512 beats, and for a short row the edge at which the
next row start is sampled. These edges count whatever happens in those cycles, beats of the next row included.
Result beat k of row r leaves at edge E(r+1, k+5) + 19: ``px_tvalid`` is high and ``px_tdata`` holds the beat in the cycle after that edge.
In every other cycle ``px_tvalid`` is low.

- At full rate with rows of 512 beats this is one row plus 5 beats plus 19 cycles, 536 cycles after the pixel's own beat.
- A result beat whose column c + 10 is missing from row r+1 (because k + 5 is at or above n(r+1)) leaves on the edges that follow the
  end of row r+1, so at full rate every result beat still leaves 5 beats plus 19 cycles after the beat of row r+1 in its own column,
  counting the next row's beats on from the end of row r+1.
- A short row's results leave on the same rule from the row after it, and the row after a short row is timed from its own beats.
- Results of the last row before the input stops leave only when another row is accepted. A short row is known to have ended only when
  the next row start arrives, so the last results of the row before it wait for that row start.

Co-registration
~~~~~~~~~~~~~~~

The lo pixel paired with hi column c of row r is lo column c + s of row r (``delay`` = 0) or of the previous accepted row (``delay`` = 1),
where s is the row's ``shift`` limited to -8 .. +8.
A column outside the row that it is taken from (0 .. 2n - 1 for a row of n beats), a column at or beyond the end of hi row r (2n(r)),
or a previous row that was not accepted since reset, gives a lo pixel of zero. Columns past the end of row r are never read from the
line buffer, because at full rate the cycles after row r belong to the next row's own reads.

Thickness and Zeff codes
~~~~~~~~~~~~~~~~~~~~~~~~

With H and L the co-registered pixels and the row's coefficients (12-bit two's complement):

- T = c0*L + c1*H. Thickness code = min(255, max(0, floor((T + 512) / 1024))).
- N = a0*L + a1*H + a2, D = b0*L + b1*H + b2.
- Zeff code = 0 when D <= 0 or N < 0, otherwise 255 when 32*N + 2*D >= 1024*D, otherwise floor((32*N + 2*D) / D) div 4.
  This is 8*N/D rounded half up, in eighths of Z, saturated at 255.

Background and detection
~~~~~~~~~~~~~~~~~~~~~~~~

The median of pixel (r, c) is the 8th smallest of the 15 Zeff codes at rows r-1, r, r+1 and columns c-2 .. c+2.
Entries at columns outside their own row (0 .. 2n - 1 for a row of n beats), entries of all three rows at columns at or beyond the end
of row r+1 (2n(r+1)), and rows r-1 that were not accepted since reset, count as Zeff code 0.
Rows r-1 and r+1 may be shorter or longer than row r. Columns past the end of row r+1 are not read from the line buffers, for the same
reason as in co-registration.
The flag is set when Zeff(r, c) - median > ``zeff_threshold`` (a signed difference, so a negative one never flags) and
thickness(r, c) > ``thickness_threshold``, with both thresholds from the set carried by row r.

Blob records
------------

Flagged pixels are grouped into 8-connected blobs.
Neighbours are taken column by column. A pixel of result row r and one of result row r-1 are neighbours only when both columns lie inside
both rows, so the last pixel of a result row has no north-east neighbour, as at column 1023. A result row of fewer than 8 beats is not connected to the result row after it, because the labeling unit reads a row's labels
back before a row that short has written them. A blob that crosses such a row therefore gives two records.
A blob closes when a result row without any of its pixels has been processed, and then gives one record if its area is above ``min_area``
(the area saturated at 4,095, so ``min_area`` 4,095 passes no blob).

A blob is judged with the ``min_area`` carried by the result row on which it closed (its first result row without its pixels).
While its judging waits, for example on a full record queue, the end of each later result row replaces that value with the later
row's own. A result row ends for this purpose between the edge at which its last result beat leaves and 8 cycles after it, so a blob
judged in that window may use either value.
Records of blobs that close on the same row may leave in any order.
When the judging of one row's blobs runs past the end of the next row, the two rows' records may also mix.

.. list-table::
   :header-rows: 1

   * - Bits of ``blob_data``
     - Field
   * - 11:0
     - area in pixels, saturating at 4095
   * - 21:12
     - minimum column
   * - 31:22
     - maximum column
   * - 47:32
     - the latest result row whose first beat left two or more edges before the edge that queues the record (result rows
       counted from 0 after reset, modulo 65536)
   * - 63:48
     - record sequence number (records queued since reset, from 0, modulo 65536)

The queue holds 8 records. A record is queued at a clock edge, and with the queue empty ``blob_valid`` is high after that edge.
While the queue is full, the unit waits and keeps the closed blobs' labels, so no record is dropped.
``blob_data`` is stable while ``blob_valid`` is high and ``blob_ready`` is low.

The unit has 255 labels. A blob holds one label from its first pixel until its record is queued or judged too small.
When two blobs merge, the blob keeps the lower label, and the higher one is held through the end of the result row after
the one in which they merged. From then on it is given back once its pixels have been added to the lower label's, which
the unit does only in cycles in which no blob is being judged. In those cycles a sweep visits the labels one a cycle,
255 cycles for all of them and waiting in cycles with a merge, and for each held label that merged into the visited one
adds its pixels and gives it back. Each of these folds takes at least five cycles and waits for a label table cycle that
the pixel side leaves free. Counted from that row end, a merged label is given back at the latest when the cycles
without judging have covered a full round of the sweep (255 cycles without a merge) after the last merge of its blob,
plus, for every fold begun meanwhile, five cycles and each cycle in which the pixel side used the label table, plus one
cycle at the start of every stretch of cycles without judging. A merged label whose blob is judged first is given back
with the blob. The labels in use thus follow the blobs open in the current and the previous result row, not the number
of merges in a blob's life.
When a flagged pixel needs a new label and none is free, the pixel joins no blob, later pixels treat it as background, and
``lost_labels`` counts the attempt.
Judging uses only the label table's read cycles that the pixel side leaves free, and the steps that give merged labels
back stop when judging starts. With ``blob_ready`` high, a closing row and a following
row of 512 beats each, and no more than 64 flagged runs in the following row, the records of blobs that close at the end of a row are queued within 600 cycles after that row's last result
beat, so their queued-row field is at most two above the closing row.
Short rows leave fewer free cycles, since every result row end writes its last run to the table, so judging may then run further
behind, and no bound is given for blobs that close near short rows. It still covers every closed blob, and no label is freed
before its blob's record is queued or judged too small, or, for a merged label, before its pixels were added to its
blob's surviving label.

Configuration ring
------------------

The ring segment is 178 bits long. Bit 0 drives ``ring_so``.
At each rising edge of ``ring_clk``, with the values of the inputs and the segment before the edge:

.. list-table::
   :header-rows: 1

   * - Inputs
     - Segment
     - Shadow
   * - ``ring_capture``
     - loaded with {status copy, shadow}
     - unchanged, unless ``ring_update``
   * - ``ring_shift`` without ``ring_capture``
     - {``ring_si``, segment[177:1]}
     - unchanged, unless ``ring_update``
   * - ``ring_update``
     - as the rows above
     - loaded with segment[129:0] as it was before the edge; the set is marked to be sent to the core

Bits shifted in first end at bit 0 after 178 shifts.
Bits 177:130 of the segment are read-only status; ``ring_update`` takes only bits 129:0.

Register map
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Type
     - Acts on
   * - 0
     - ``delay``: 1 pairs hi row r with lo row r-1
     - bit
     - co-registration output of the row
   * - 5:1
     - ``shift``: lo column offset, limited to -8 .. +8
     - signed
     - co-registration output of the row
   * - 17:6, 29:18
     - ``c0``, ``c1``
     - signed 12
     - decomposition of the row
   * - 41:30, 53:42, 65:54
     - ``a0``, ``a1``, ``a2``
     - signed 12
     - decomposition of the row
   * - 77:66, 89:78, 101:90
     - ``b0``, ``b1``, ``b2``
     - signed 12
     - decomposition of the row
   * - 109:102
     - ``zeff_threshold``
     - unsigned 8
     - detection of the row as the centre row
   * - 117:110
     - ``thickness_threshold``
     - unsigned 8
     - detection of the row as the centre row
   * - 129:118
     - ``min_area``
     - unsigned 12
     - blobs closing at the end of the row
   * - 145:130
     - ``protocol_errors``
     - status, saturating
     -
   * - 161:146
     - ``lost_labels``
     - status, saturating
     -
   * - 177:162
     - ``records``
     - status, wrapping
     - records queued since core reset

Reset values of the shadow and of all fields are zero.

Configuration transfer
~~~~~~~~~~~~~~~~~~~~~~

``ring_update`` always loads the shadow.
When no transfer is open, the ring side sends the shadow to the core, where it becomes the pending set.
An update made while a transfer is open is sent after it, so the last update always reaches the core.
The pending set is in the core no later than 100 ns after the ``ring_update`` edge when no transfer was open, and a transfer
takes at most 320 ns from its start to the point where the next can start. These figures, and the others of this section and of
Resets, hold at the nominal periods. Both crossings are four-phase handshakes through two-stage synchronizers, so they work at any
ratio of the two clocks, with one limit: the ring side copies a snapshot three ring periods after the core changes it at
the earliest, and the constraints give that path one core period, so the ring period must be above a third of the core
period (2.9 ns at 8.70 ns, 2.6 ns at 7.69 ns). With Tc the ``clk`` period and Tr the ``ring_clk`` period the bounds are:

.. list-table::
   :header-rows: 1

   * - Bound
     - Any periods
     - At 8.70 ns and 40 ns
     - At 7.69 ns and 40 ns
   * - pending set after ``ring_update``, no transfer open
     - Tr + 4 Tc
     - 100 ns (74.8 ns)
     - 100 ns (70.8 ns)
   * - transfer start to the next start
     - 6 Tr + 7 Tc
     - 320 ns (300.9 ns)
     - 320 ns (293.8 ns)
   * - age of the captured snapshot
     - 11 Tr + 6 Tc
     - 600 ns (492.2 ns)
     - 600 ns (486.1 ns)
   * - first set pending after a core reset
     - 14 Tc + 10 Tr
     - 600 ns (521.8 ns)
     - 600 ns (507.7 ns)
   * - status valid after the later reset release
     - the largest of 13 Tr + 6 Tc, 12 Tr + 7 Tc and 7 Tr + 9 Tc
     - 1,000 ns (572.2 ns)
     - 1,000 ns (566.1 ns)

Each formula counts a level that crosses a two-stage synchronizer, and the release of a reset pin, as acted on at most three
periods of the receiving clock later. The ring side copies a snapshot one ring edge after its synchronizer delivers the
request, so a copy lands up to 4 Tr after its request, and the age spans two such copies and the round trip between them.
Status is valid once a snapshot taken after the later release has been copied. After a ring reset the first copy may still
be of an older snapshot, and after a core reset the first snapshot waits for the ring side (see Resets).

The input unit takes the pending set at an accepted row start only when the start is sampled at least 20 edges after E(r, 4) of
the previous accepted row r (see Latency), and that row then carries it. E(r, 4) is the edge of row r's fifth beat, or for a row of
fewer than five beats an edge of its tail, which lies after the next row start, so the row after such a short row always carries the
same set as that row. Otherwise the new row carries the previous row's set and the pending set waits for a later row start. The first row
start after a core reset always takes the pending set.
Every field acts on exactly the rows that carry it, at the point named in the register map.

Status
~~~~~~

The core counts ``protocol_errors``, ``lost_labels`` and ``records`` and sends snapshots to the ring side continuously.
A protocol error counts one edge after the edge that samples it, a lost label seven edges after the edge after which its
result beat is on ``px_tdata``, and a record one edge after the edge that queues it. A snapshot taken at an edge holds the
counts of the edges before it.
``ring_capture`` loads the last complete snapshot, which was taken no more than 600 ns before the capture edge.
This holds from 1,000 ns after the later release of the two resets. Before the first snapshot after a ring reset, captures read zeros.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Clears
     - Keeps
   * - ``rst_n``
     - 3 ``clk`` periods
     - the pipeline, all rows and labels, the pending and active configuration, the status counters, the record queue
     - the ring side, the shadow, the status copy on the ring side
   * - ``ring_rst_n``
     - 3 ``ring_clk`` periods
     - the segment, the shadow, the transfer handshake, the status copy
     - the core, its pending and active configuration

Both are asserted asynchronously and released two edges of their own clock after the pin rises (``test_mode`` low), so
the third edge after the rise is the first that samples the inputs.
While ``rst_n`` is low, ``px_tvalid`` and ``blob_valid`` are low and all inputs are ignored.
After ``rst_n`` rises the core asks the ring side for the shadow, which is sent whether or not it was updated,
and no row start is accepted until that set is pending, which takes at most 600 ns.
Input up to the first accepted row start is dropped.
While ``ring_rst_n`` is low, ``ring_so`` is low and the ring inputs are ignored.
A ring reset during a transfer leaves the core's pending set either as it was or as the complete new set, never a mixture.
The core's status counters restart at zero after a core reset, and its first snapshot waits for the ring side. A core
reset raises the core's status halt, which holds until the ring side has reported seeing it. The ring side takes no
snapshot while it sees the halt and reports this back, and the core takes its first snapshot once the ring side has then
seen the halt end. The snapshot register therefore never changes while the ring side may copy it, within the limit on
the ring period given under Configuration transfer. Until that snapshot has been copied, captures read a snapshot from
before the reset.
A ring reset alone does not stop the core's snapshots, and the ring side copies the next one after its release.

Label memory writes
-------------------

Nothing at the ports depends on the SRAM accesses. Release 2.1 (the ECO levels ``fbd_eco`` and ``fbd_130_eco``)
changes one of them: the label memory M3 is written at a result beat only when the word changes. The write of word k is
skipped when the read of word k at the previous result beat (for word 0, at the last beat of the result row before)
was made and returned the same 16 bits. After a core reset, after a result row of fewer than 8 beats and beyond the
previous result row's length no such read is made, and the word is written. Releases 1.0 to 2.0 write M3 at every
result beat.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - ``ring_capture`` and ``ring_shift`` in one ring cycle
     - capture; no shift
   * - ``ring_update`` with ``ring_shift`` or ``ring_capture``
     - the shadow takes the segment as it was before the edge
   * - ``ring_update`` during an open transfer
     - the shadow is loaded; the new set is sent when the transfer has ended
   * - a set arriving in the core in the same cycle as a row start
     - taken by that row start or by the next; both are allowed
   * - two blobs merging in one beat as another closes
     - independent; each blob gives one record
   * - several blobs closing on one row
     - records in any order
   * - record queue full
     - the labeling unit waits; no record is lost
   * - ``blob_ready`` high with ``blob_valid`` low
     - nothing happens
   * - a row start before the 512th beat of a row
     - the row ends short and the row start is accepted in the same cycle; one protocol error
   * - a row start less than 20 edges after E(r, 4) of the previous row
     - the row carries the previous row's set; the pending set waits

2,048-pixel derivative
----------------------

The level ``fbd_2048`` has the ports, register map, configuration transfer, status, resets and meeting rules of the
sections above, on rows of up to 1,024 beats (2,048 pixels). Every rule that names the 512th beat of a row names the
1,024th beat instead: a row ends at its 1,024th beat or at the next row start, a short row has 1 to 1,023 beats, the
input unit waits after the 1,024th beat, and the protocol errors count a row start before the 1,024th beat and a beat
without row start after it. A lo or Zeff column outside its row is one outside 0 .. 2n - 1, up to 2,047.

- Latency: result beat k of row r leaves at edge E(r+1, k+5) + 19, with S(r) = E(r, 1023) + 1 for a row of 1,024
  beats. At full rate with rows of 1,024 beats this is one row plus 5 beats plus 19 cycles, 1,048 cycles after the
  pixel's own beat. The throughput is one row of 2,048 pixels every 1,024 cycles.
- The last pixel of a result row has no north-east neighbour, as at column 2,047.
- A blob's record has the layout below. Its sequence number is the ``records`` status count modulo 32,768.

.. list-table::
   :header-rows: 1

   * - Bits of ``blob_data``
     - Field
   * - 11:0
     - area in pixels, saturating at 4095
   * - 22:12
     - minimum column (0 to 2,047)
   * - 33:23
     - maximum column
   * - 48:34
     - the latest result row whose first beat left two or more edges before the edge that queues the record (result rows
       counted from 0 after reset, modulo 32,768)
   * - 63:49
     - record sequence number (records queued since reset, from 0, modulo 32,768)

- Labels: 255, as in the section on blob records. A flagged pixel that finds no free label is counted in
  ``lost_labels`` at each beat that needed one.
- Record-queue bound: with ``blob_ready`` high, a closing row and a following row of 1,024 beats each, and no more than
  64 flagged runs in the following row, the records of blobs that close at the end of a row are queued within 600 cycles
  after that row's last result beat, so their queued-row field is at most one above the closing row. Near short rows
  no bound is given, as in the section on blob records.
