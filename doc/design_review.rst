Design review
=============

Concrete cases were worked through the plan by reviewers who had no part in it and had only the requirements and the plan.
Each row gives the failing case found, its severity, the fix now in the specification, and the test or run that covers it.
A second set of cases, found later by reading the plan, follows in its own table, a third set comes from the review of the
short-row change (R2-3), a fourth from the review of the clock gates and SRAM enables, and a fifth from the review of the
130 MHz grade.
Testbench runs are named by their ``+case`` argument.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - A +8 column shift needs lo beat k+4 before beat k can leave, so a pixel's window completes on input column c+10 of the next row. Gaps in
       that span moved results, and the last columns of the last row never left.
     - high
     - Latency stated from the beat carrying column c+10 of row r+1; windowed units advance on idle cycles with padding after a row's last beat.
     - ``gaps``: exact per-beat latency with gaps inside the 5-beat span, between rows and after the last row; every other run checks latency
       on every beat.
   * - DR-2
     - Units loading configuration at their own row starts applied a new shift to the old row's last beats and new thresholds to rows coded with old
       coefficients.
     - medium
     - The input unit takes the pending set at each row start; every field acts on the rows that carry it, at the point where it acts.
     - ``config``: updates landing in the first, middle and last 30 cycles of a row, checked row by row against the model.
   * - DR-3
     - In a U shape the merged arm's label closed and gave a second record.
     - high
     - The merged label's row marks move to the survivor; a merged label never closes or gives a record and is freed with its survivor's group.
     - ``labels``: U, V and W shapes with both arm orders, a merge on the last beat of a row.
   * - DR-4
     - An eight-stage decomposition map left the stages 3.1 ns apart in slack against a limit of 1.5 ns.
     - high
     - Seven stages of about two carry-propagate steps each; rounding folded into the division.
     - Per-stage slack report at the slow corner after placement, then after routing.
   * - DR-5
     - A ring reset during the shadow copy let the core commit zeros or a metastable mix.
     - high
     - The transfer register has no reset, and the core commits only if its synchronized request is still high the cycle after the copy.
     - ``resets``: a ring reset in each core cycle of a transfer; the configuration in force is the old or the new set, whole.
   * - DR-6
     - A second update during a core reset was lost, and the core came up with the first set.
     - high
     - ``ring_update`` always loads the shadow and sets a dirty bit; a new transfer starts from it when the last one has ended.
     - ``config``: two updates during a core reset, and updates around the core's reset release.
   * - DR-7
     - Status loaded by ``ring_capture`` was stale or arrived after shifting had begun.
     - high
     - Snapshots cross continuously; the ring side keeps the last complete copy and capture loads it in its own cycle; the maximum age is stated.
     - ``status``: records and lost labels counted, captured and shifted while blobs close, checked within the stated age.
   * - DR-8
     - The first row after a core reset ran on cleared coefficients and wrote zero codes into the line buffer.
     - medium
     - After a core reset no row is accepted until a set copied since the reset is pending.
     - ``config``: core reset with a configuration that differs from the reset values and a row start in the first cycle after release.
   * - DR-9
     - A short row left an older row in words 500 to 511 of the line buffers, giving results for pixels that never arrived and reviving freed labels.
     - medium
     - The line buffers keep each row's length and never use a word beyond it; extra beats are dropped and each protocol error is
       counted. (This replaced an earlier fix that padded short rows to 512 beats, which R2-3 showed to lose the next row.)
     - ``protocol``: short, long, missing and early row starts and misaligned valids, each followed by good rows matching the model.
   * - DR-10
     - Clock gates on the unit's beat valid stopped the pipelines, so the last row's codes left 48 cycles late after a gap.
     - medium
     - Each stage is gated by the valid entering it; valid bits are not gated; windows are gated by their advance.
     - ``gaps`` on RTL and on the gate-level netlists (gate simulation of every run).

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R2-1
     - Labels 3 into 2 on row 5 and 2 into 1 on row 6 left 3 forwarded to a dead label, so a later pixel of row 6 counted in a merged label and
       the blob came out too small.
     - high
     - Fixed. The forward table is rewritten at every merge, so every entry names a live label, and labels in flight are rewritten alike.
     - ``labels``: the chain case (columns 18, 20 to 23 and 24 to 25 on one row, 19 and 21 on the next) gives one blob.
   * - R2-2
     - With ``blob_ready`` low for 100 cycles, 32 of 40 records closing on one row were dropped, although the port was idle for most of the row.
     - medium
     - Fixed. The judging scan waits while the queue is full, and closed labels stay allocated until their record is queued, so M4 holds the
       backlog and no record is dropped.
     - ``pressure``: 40 blobs closing on one row with ``blob_ready`` low for the first 100 cycles of the next row.
   * - R2-3
     - One beat lost at full rate makes the next row start early; the padding beat needs that same cycle, so the next row is dropped and the
       earlier row's flags leave one row late.
     - high
     - Fixed. A row start ends a short row at once and is accepted in the same cycle; rows carry their lengths, and columns beyond a
       row's end count as outside it (see the short-row review below).
     - ``protocol``: a lost beat at full rate keeps the next row; ``short_rows``: rows of 511 down to 1 beat back to back.

Short-row review
----------------

The change for R2-3 lets a row start end a short row at once, carries row lengths in the line buffers and treats columns beyond a
row's length as outside the row. Its review worked rows of 511, 500, 2 and 1 beats, a short row before a long one, a short row at the
end of a frame, a short row carrying a new set, and short rows during merges and a busy closure scan through the changed plan.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R3-1
     - Rows of 512, 512, 1 beats at full rate put two labeling row ends one cycle apart. A blob whose last run was still being written to
       M4 closed on the second, and the closure scan read its entry before the write landed, so the blob came out too small (or the
       read met the write on one address).
     - high
     - The scan does not read a member's entry while an update of that label is in flight in the read, add and write pipeline.
     - ``short_rows``: a blob ending at the last columns of a row followed by a row of one beat.
   * - R3-2
     - After a row of 511 beats the last result beat's window reached columns 1022 and 1023 of the older rows, but the only cycle left to
       read them was the next row's beat 0, which needs the macro's read port for column 0. The same held for M0 with ``delay`` and a
       +8 shift, and for the north-east label of M3.
     - high
     - Columns at or beyond the end of the newest row of a window count as outside it in every unit, and the last beat of a result row has
       no north-east neighbour.
     - ``short_rows`` and ``protocol``: a lost beat at full rate with a +8 shift and ``delay`` 1, and with blobs at the row's last columns.
   * - R3-3
     - A row of two beats holds its start beat in co-registration until the next row start. A set taken 20 cycles after that row's start,
       by a row that started later, reached the decomposition and background copies first, so the short row ran with the next row's set.
     - medium
     - A new set is taken only 20 cycles after the previous row's fifth advance (the interface's E(r, 4)), so the row after a row of
       fewer than five beats always carries its set.
     - ``short_rows``: a new set pending across rows of two beats and a row start 20 cycles after a short row's start.
   * - R3-4
     - Result rows that begin on consecutive cycles after short rows changed the background's centre copy while the earlier row's first
       beat was still in the median stages, so it was detected with the later row's thresholds.
     - medium
     - Each result row's thresholds and ``min_area`` travel through the median stages with its first beat.
     - ``short_rows``: rows of one and two beats with different thresholds back to back.
   * - R3-5
     - After a short result row every M3 read of the next row met or came before the write of the same word (at six beats, at full
       rate).
     - low
     - A previous result row of fewer than 8 beats counts as empty and M3 is not read for it; 8 leaves one beat of margin over the
       collision at six.
     - ``short_rows``: rows of 7, 8 and 9 beats; the wrapper's assertion runs in every testbench run.
   * - R3-6
     - A short row is known to have ended only at the next row start, so after a row of two beats and a 512-cycle gap the previous row's
       last results left one row late, and at the end of a frame they wait for the next frame.
     - low
     - None. A gap inside a row and the end of a short row cannot be told apart until the next row start, and a time-out would cut rows
       with long gaps, which the interface allows. The latency rule states it.
     - ``short_rows``: a short row as the last row before the input stops, then a row start after a gap.

Clock gate and SRAM enable review
---------------------------------

We read every clock gate (416 instances) and every SRAM read and write enable in the RTL against the Test section of the
specification and the Plan of *Portico-FBD power*.
Where a fault planted in a copy of the RTL shows coverage, the testbench runs that fail are named. No case is an open fault.
Rows R4-6, R4-8, R4-9 and R4-12 first had no locked case for some of their paths. Cases were then added for them, and the
sign-off's fault check plants each of those faults and names the run that must fail. The figures of these four rows come
from that check at commit b09fb35.

.. list-table::
   :header-rows: 1
   :widths: 6 30 10 32 22

   * - Item
     - Case
     - Finding
     - Reason or action
     - Covered by
   * - R4-1
     - Pipeline stage gates (co-registration align and output, decomposition S1 to S7, background align, median, detection, the
       labeling table-memory stages) around a gap, a row start and a row end.
     - safe
     - Each stage's data registers are clocked by the valid that enters the stage at the same edge, and the valid bits are
       ungated, so a beat is taken in the cycle in which it arrives whatever the spacing. Clocking the divider's S5 from the S3
       valid fails eight runs, and clocking the median's S2 from its input valid fails ten.
     - ``gaps``, ``config``, ``protocol``, ``short_rows`` and ``resets`` fail on both planted faults.
   * - R4-2
     - Windows after a row's last beat, after the start beat that ends a short row, and with a gap inside that tail.
     - safe
     - The window gates open on the push, which includes the co-registration tail count and the background's pending pad. In a
       padding push the head gates hold the beats of the newest row. Planted faults fail nine runs without the tail in the
       co-registration window gate, two without the tail that a short row's end starts, four with the head slots not held, and
       nine without the background pad.
     - ``gaps``, ``protocol``, ``short_rows``
   * - R4-3
     - Labeling window (west, north-west and north labels) during a gap, and while it holds word 0 across a gap between rows.
     - safe
     - The window moves only with a decided beat. The north-east label runs ungated at a fixed latency, merges come only with
       decided beats, and the label held for word 0 has pixels in the row that just ended, so closure cannot free it during the
       gap. A window clocked on every cycle fails ``gaps`` only.
     - ``gaps``
   * - R4-4
     - A new set at a row start, for the row set register, the coefficient bank and its bypass in the start beat's S1 cycle, the
       background's current, centre and result copies, and result rows that begin on consecutive cycles.
     - safe
     - Every copy loads when the row's start beat reaches the point where it acts, and the row set register loads only 20 cycles
       after the previous row's fifth advance, when the last copy has been taken. Without the S1 bypass all twelve runs fail.
       Thresholds read from the centre copy at detection (R3-4) and a set taken at every accepted row start (R3-3) each fail
       ``short_rows`` only.
     - ``config``, ``short_rows``
   * - R4-5
     - The first cycles after the core reset is released, and a row start in the first cycle after release.
     - safe
     - All gate enables come from state that the reset clears, and no register without reset (row set, coefficient bank,
       thresholds, window slots, forward table, queue entries, holding register, snapshot) is read before its first load. The
       first accepted row takes the pending set because the fifth-beat flag resets high. With that flag reset low all twelve
       runs fail.
     - ``resets``, ``config``, ``coreg``
   * - R4-6
     - Ring clock gates (segment, shadow, transfer register, status copy) through a ring reset in mid-transfer and in the first
       ring cycle after it, and the core's snapshot gate after a core reset.
     - ring gates safe, snapshot wait fault, low
     - The transfer gate needs the dirty bit or the need level, which the ring reset clears, so the transfer register holds
       through the reset. Its other term (request and acknowledge low) keeps the set still while the core copies it. Without
       that term the twelve locked runs pass, because no locked update lands between a request and the core's copy, and an RTL
       run cannot show a torn copy. The ``handshake`` case updates the set again in the ring cycle after a request rises, with
       the core at 50 ns, and starts a row while only the first set can be pending. With the term removed the transfer
       register takes the second set before the core copies it, so that row carries the wrong set. 80 result beats of the
       case differ, and of its 11 records one is missing and three others come instead. The snapshot gate is in the same
       position, since the ring side can still be copying the old snapshot after a core reset. A fixed wait of eight core
       cycles before the first snapshot did not cover ring periods above about six core periods. The first snapshot now
       waits for the ring side, which stops copying while it sees the core in reset and reports this back, and the core
       loads it once the ring side has seen the core running again (*Portico-FBD specification*, Clocks and crossings).
       The snapshot register then never changes while the ring side may copy it, at any ratio of the clocks.
     - ``resets`` for the ring reset, ``handshake`` (run ``ratio,handshake``) for the transfer term. For the snapshot wait,
       the timed testbench of ``make snapshot-sim`` checks the order of each copy and the snapshot's last change, the
       first new copy and the age of every capture at seven pairs of clock periods (core 7.69 ns to 50 ns, ring 3 ns to
       160 ns), through core and ring resets at many phases. With the fixed wait (``make snapshot-sim-bad``) copies come
       within one core period of a change with the ring at 50 ns against 7.69 ns and at 60 ns and 160 ns against 8.70 ns,
       and none at 40 ns.
   * - R4-7
     - Scan shift with ``scan_en`` and ``test_mode`` high.
     - safe
     - All 416 gates, including the capture and bypass gates inside the SRAM wrappers, take ``scan_en`` on the test enable, so
       the gated flops shift. The macro enables follow scan data during shift and write random words, which no unit uses after
       the reset that follows a test.
     - No locked run, since the testbench holds ``scan_en`` low in all runs. The scan shift simulation through every chain (the
       ``scan-sim`` target) covers it and was not run in this review.
   * - R4-8
     - M0 read only in delay rows and written on every beat. After a one-beat row the next row's column 0 read meets the write,
       in consecutive cycles when one-beat rows come back to back.
     - safe
     - The writes must stay on every beat, since the next row may take ``delay`` 1, and writing only in delay rows fails six
       runs. A collision returns the write data through the wrapper's bypass, two deep for M0. The one M0 collision in the
       locked cases (``short_rows``) falls on lo pixels that the row's shift of +5 leaves unused, and no locked case collides
       twice in a row, so a wrapper without any M0 bypass passes the twelve locked runs. The ``collisions`` case runs one-beat
       rows back to back with ``delay`` 1 and ``shift`` 0, two and three in a row, and without the M0 bypass 7 of its result
       beats differ.
     - Writes by ``gaps``, ``coreg``, ``config``, ``short_rows``, ``resets`` and ``ratio``. The bypass by ``collisions``
       (run ``short_rows,collisions,overhang``).
   * - R4-9
     - M1 and M2 read at each beat and the older one written a cycle later, including a read past the centre row's end but
       inside the row above.
     - safe
     - That read is needed, because the column is the right neighbour of the centre row's last result beat and holds the above
       row's entry. ``protocol``, ``random`` and ``short_rows`` make such reads (1,037, 1,231 and 3,818 of them). Leaving the
       read out, so that the capture register keeps the previous word, passes the twelve locked runs. Counting the above row
       as padding there instead fails ``short_rows`` already, on a one-beat result row under a two-beat row (one result beat
       and one record). The ``overhang`` case puts rows of 100 and 301 beats between rows of 512, with the above row's Zeff
       rising just past the cut, so that those entries decide the last pixel's flag in each lane. Both faults change both
       flags and the records of the blobs around them. Without the collision bypass ``short_rows`` fails.
     - ``short_rows`` for collisions, ``overhang`` (run ``short_rows,collisions,overhang``) for the read past the centre
       row.
   * - R4-10
     - M3 read one word ahead, word 0 read at the previous row's last beat, and each result beat written.
     - safe
     - A read is left out only where the word lies beyond the previous row or that row is too short to link, and those words
       count as background. Dropping the word-0 read at a row's last beat fails four runs.
     - ``pressure``, ``protocol``, ``short_rows``, ``status``
   * - R4-11
     - M3 written only where the word changes, as planned in *Portico-FBD power* (Plan).
     - safe with a condition
     - The write of word k can be skipped when the read of word k at the previous beat (for word 0, at the previous row's last
       beat) returned the same 16 bits, since no other write reaches the word in between. The skip must also require that this
       read was made. A trial with that condition passes all twelve runs, and without it five runs fail. The condition is to be
       kept when the change is made.
     - ``config``, ``short_rows``, ``resets``, ``status``, ``random``
   * - R4-12
     - M4 update that skips the read when its label is fresh or still in flight, and scan reads in free cycles through the same
       capture register.
     - safe
     - An update one, two or three cycles behind an earlier update of the same label takes that result from the write, recent or
       older register instead of reading, since the read would meet or precede the earlier write. Only the two-cycle path is
       taken in the locked cases (three times, in ``short_rows``), and removing the one- or the three-cycle path passes the
       twelve locked runs. The ``features`` case has a blob whose last run of one row and first run of the next meet at full
       rate, with a dot of another label on the next row's second to fifth beat. Its record of 1,045 pixels comes out with
       1,042 without the one-cycle path and with 13 without the three-cycle path. The fresh path fails all twelve runs when
       removed, and a scan read let through in the cycle of its member's write fails ``short_rows``.
     - All runs for the fresh path, ``short_rows`` for the two-cycle path and the scan, ``features`` (run ``labels,features``)
       for the one- and three-cycle paths.
   * - R4-13
     - Blob queue entries and the scan's sum and record registers.
     - safe
     - An entry gate opens on push, which needs ready, and the sum gate opens only on arriving read data, which the read-slot
       rule keeps from meeting a finished sum. An entry gate opened on ``record_valid`` alone fails ``pressure`` and ``config``.
     - ``pressure``, ``config``
   * - R4-14
     - State vector gates of the label table, by event (allocation, release of one label or of a group whose merged members lie
       in other groups of 16, merge, mark, selection, closure at a row end, flush).
     - safe
     - Each vector's gate opens on each term of its next-state function. A one-step SAT proof with every state bit and input
       free shows that none of the 96 gates holds back a change while closed (label 0 taken as clear, as reset and the mask keep
       it). The same proof fails when a release in a row-end cycle is dropped. ``make gate-proof`` repeats the proof on the
       RTL's own assertions, and ``make gate-proof-bad`` shows it failing without the release term of the allocated vector. Removing one event from its gate trips the
       assertions in all twelve runs for allocation, release, mark, selection, closure and flush, in eight for merge and for
       release of merged labels, and in five for release of members in other groups.
     - All runs. Members in other groups by ``labels``, ``pressure``, ``config``, ``protocol`` and ``random``.
   * - R4-15
     - State vector events that meet in one cycle (a release or a selection at a row end, an allocation with a release, a merge
       with a release).
     - safe, row-end release seen by assertions only
     - A release at a row end and a selection at a row end occur only in ``short_rows``. A release lost there leaks a label
       without changing any output in the locked cases, so only the assertions show it. An allocation with a release in another
       group trips four runs. A merge never meets a release that changes the merged vector, because a group release waits for
       the comparator bank and a single label has no merged bit.
     - ``short_rows`` for both row-end cases. ``coreg``, ``short_rows``, ``status`` and ``ratio`` for an allocation with a
       release. Gate-level runs carry no assertions, and the equivalence check ties the netlist to the RTL.
   * - R4-16
     - Timing of the new enables. A release reaches 16 gates through the comparator bank and a 16-input OR, and a gate samples
       its enable before its flops see the clock edge.
     - safe
     - Before the change this path ended on the flops' data inputs. A late enable would hold back a release in silicon. On
       the routed layout of run r06 the worst setup slack at the 96 gates' enable pins is +1.84 ns at the slow corner (shipped
       slow SPEF, ``g_state[15].g_vector[1]``), and the sign-off's gating checks passed.
     - No testbench run. Sign-off timing of r06 and of every later routed run.

130 MHz grade review
--------------------

The 130 MHz grade changes one RTL module, the closure scan's search, which now holds its last member decoded by halves
in place of ``search_last``, and the flow's repair on the routed layout, which now repairs setup before hold with a
0.3 ns margin. A reviewer with no part in the change read the requirements, the specification, the plan in the record
of r09 and the diff, and looked for the faults that retiming brings. Equality of the old and new search was proved by
k-induction on the module with the old register beside the new ones (Yices and Z3, outside the repository), and the
old module ran as a shadow beside the new one in all twelve testbench runs with no differing cycle. No functional
fault was found. Two faults were in documents (R5-9, R5-13) and are fixed.

.. list-table::
   :header-rows: 1
   :widths: 6 30 10 32 22

   * - Item
     - Case
     - Finding
     - Reason or action
     - Covered by
   * - R5-1
     - ``candidates`` against the old ``(i > search_last)`` form during a search, including the first find after a
       take, later members in the same group of 16 and in a higher one, and the last member.
     - safe
     - While ``search_active`` is high the registers always hold the decode of the old ``search_last``. Each search
       starts with a take, which loads label 0 in both forms. A find that does not end the search loads the same
       ``candidate_label`` into both, and a closed gate holds both. The decode is exact for all labels, because
       ``i > L`` holds exactly when the high half of i is above that of L, or equal with the low half above.
     - The proof. Shadow in all twelve runs with no differing cycle. Later members in another group of 16 occur in
       ``labels`` (22), ``pressure,reuse`` (19), ``protocol`` (6), ``config`` and ``random``. Later members in
       the same group occur in eight runs.
   * - R5-2
     - The claim of identical behaviour in every cycle, after a search ends with a find and no take. Example: a
       group of one label, 164.
     - safe, claim too wide
     - The old scan keeps ``search_last`` at 0 when ``search_done`` is set, but the new gate opens on that find
       and loads the decode of 164. Until the next take, ``candidates`` differs from the old form. No output can
       see it, because ``candidates`` acts only through ``find``, which needs ``search_active``, and the next take
       reloads label 0. The outputs and all other registers stay the same. The run record of the
       change should claim the same member in the same cycle and the same outputs, not identical state.
     - A cover trace of the proof reaches the difference at the third clock edge after reset. The testbench runs show
       it in idle cycles of all twelve runs (8,317 in ``labels``) and never while a search is active.
   * - R5-3
     - A take in the cycle of a find that ends the search, and a take with the scan idle.
     - safe
     - A take and a find meet only when ``search_done`` is set. The take arm comes first in both forms, so both
       load label 0. A take on an idle scan opens the gate through ``take`` alone. With the gate enabled by ``find``
       alone, all twelve runs fail. Without the take arm in the gated block, all twelve fail. With the gate
       enabled by ``take`` alone, eight fail.
     - The proof. A take in the cycle of ``search_done`` occurs in ``labels`` (125), ``pressure,reuse`` (53),
       ``config`` (16), ``protocol`` (12), ``random`` (3), ``gaps`` and ``coreg,arith``. Idle takes occur in all
       twelve runs.
   * - R5-4
     - A find held back by ``bank_busy``, by ``release_owns_bank`` or by a member waiting for its read slot.
     - safe
     - Each stall clears ``find``, so the gate stays closed and the registers hold, as ``search_last`` did.
     - The proof. During an active search ``bank_busy`` is high in ``labels`` (25 cycles) and ``pressure,reuse``
       (120), ``release_owns_bank`` in ``labels`` (135) and ``pressure,reuse`` (138), and a member waits for its
       slot in ``config`` (671), ``pressure,reuse`` (107), ``labels`` (34) and ``coreg,arith`` (2).
   * - R5-5
     - Label 255 as a member, and label 0.
     - safe
     - After label 255 the registers hold no bit above it (``at_high`` bit 15 alone), so the next find ends the
       search, as ``i > 255`` did. Label 0 is never a candidate in either form. ``above_high[0]`` and
       ``above_low[0]`` can only hold 0, so the netlist keeps them as two flops whose data input is tied low,
       like the label-0 bits of the label table's vectors.
     - The proof. Finds of label 255 occur in ``pressure,reuse`` (3) and ``status`` (1).
   * - R5-6
     - Core reset, in mid-search and before the first search, and the reset values of the three registers.
     - safe
     - A reset clears ``search_active``, so the reset values are never read before a take loads label 0. Reset
       values of all ones in the three registers pass all twelve runs, and the proof still holds with them.
     - The proof with ``rst_n`` free, and again with reset values of all ones. ``resets`` passes, and the
       four-state reset run passes with no unknown control output.
   * - R5-7
     - Scan shift through the new flops, with ``scan_en`` on the new gate's test enable.
     - safe
     - The gate takes ``scan_en`` on its test enable like the other 416 gates. All 8,786 scan flops of the routed
       130 MHz netlist, the 48 new ones included, lie on the nine chains. After a shift the registers can hold a
       pattern that is no decode, but no search starts before a take reloads them.
     - The scan shift simulation on the routed 130 MHz netlist passes on all nine chains (257 bits each, none
       wrong). No testbench run raises ``scan_en``.
   * - R5-8
     - Timing of the new gate's enable, which comes through the search loop (``candidate_more`` to
       ``search_done`` to ``take``) and is sampled at the gate's clock pin, earlier than at the flops it drives.
     - safe
     - On the routed 130 MHz database the gate's clock arrives at 1.097 ns and the clock of ``above_low[15]`` at
       1.760 ns, so the enable has about 0.66 ns less time than a data input of the loop. Its setup slack is
       still +0.300 ns at the slow corner, against +0.248 ns for the worst register of the scan class
       (``search_label[0]`` through the comparator bank to ``above_low[15]``). Hold at the gate is +0.549 ns at
       the fast corner. The class was -0.087 ns in r09.
     - Static timing of that database at the slow and fast corners with the flow's extraction, recorded in r10.
   * - R5-9
     - The Plan of r09 against the RTL.
     - fault, low
     - The Plan describes a 256-bit mask register updated from a prefix OR of the candidates, with 256 more flops
       and about 0.7% more utilization. The RTL instead holds 48 flops of decoded halves and adds 412 cells in
       synthesis. The Plan's expected gain and risk describe the design that was not built. The record of r10
       now describes the decoded halves and their cost, and why the mask form was dropped (global routing
       overflowed).
     - Record of r10.
   * - R5-10
     - Mutants in the new logic, for example ``at_high`` compared with ``>=`` instead of ``==``, ``at_high[15]``
       stuck at 1, ``above_high[0]`` or ``above_low[0]`` stuck at 0, or a changed reset value.
     - safe, not all catchable
     - Each changes no output. ``above_high`` already covers each group that an ``at_high`` of ``>=`` adds, bits 0
       of ``above_high`` and ``above_low`` are constant, and the reset values are never read (R5-6). No test can
       catch them. If the sign-off draws one and its proof does not finish, the survivor must be listed with this
       reason, since the design is not changed to remove a mutant. The sign-off's draw in r10 left only the two
       survivors of release 1.1.
     - The proof repeated with ``at_high`` compared with ``>=`` passes. Both the ``>=`` fault and the reset value
       fault pass all twelve runs. The faults of R5-3 and a ``>=`` in ``above_low`` (eight runs fail) or a lost
       ``above_high`` term (ten runs fail) are caught.
   * - R5-11
     - Valid bits, row starts, short-row flags, configuration sets, window and line-buffer bypasses, the label
       table's read, add and write pipeline, crossings and resets after the change. Decomposition latency and
       pixel-to-flag latency.
     - safe
     - No other RTL file changed, and the scan's outputs (selection, release, M4 read requests, records) are the
       same in each cycle (R5-1). The decomposition stays at 7 cycles and the pixel-to-flag latency at one row
       plus 5 beats plus 19 cycles.
     - All twelve runs pass on the new RTL, each checking latency on every result beat. The shadow shows no
       differing cycle.
   * - R5-12
     - Setup repair before hold repair on the routed layout, and the hold repair now bound by the 0.3 ns setup
       margin, in both grades.
     - safe at 130 MHz, not run at 115 MHz
     - At 7.69 ns the routed stage resized 12 cells, WNS went from +0.055 to +0.168 ns with the SRAM read paths
       binding, and the hold repair still reached +0.097 ns at the fast corner. The same script runs at 8.70 ns,
       where a hold endpoint with less than 0.3 ns of setup slack would now get no buffer. The 115 MHz grade is
       rebuilt with this flow and RTL and signed off in the runs after r10.
     - The routed 130 MHz database above, and the whole sign-off of both grades (run table).
   * - R5-13
     - The routed setup margin's reason in the flow settings names run r10.
     - fault, low
     - No r10 record is committed, on the branch or on main, so the figure of up to 0.5 ns that justifies the
       0.3 ns margin, and the +0.055 to +0.168 ns result, have no record to name. The record of r10 now gives
       them.
     - Record of r10.

Release 2.1 ECO review
----------------------

Release 2.1 carries the M3 write skip of R4-11 as a functional ECO on the released layouts. A reviewer with no part in
the change read the requirements, the specification, the interface note, the patch and the ECO stage with its
[frozen] table, and worked the cases below through them. A scratch copy of the label unit held a model of M3's
contents beside the RTL and asserted, in all twelve runs, that every skipped write equals M3's word, that every read
word was written since reset with equal or empty halves, and that every row start at the label unit follows a last
beat. It is not part of the repository. No functional fault was found. The reset value of the read-made register had
no test (R6-4), two registers were redundant (R6-7), and the ECO stage had three faults (R6-9 to R6-11). All are fixed.

.. list-table::
   :header-rows: 1
   :widths: 6 30 10 32 22

   * - Item
     - Case
     - Finding
     - Reason or action
     - Covered by
   * - R6-1
     - A skipped write whose word changed between the read at beat k-1 and the write at beat k.
     - safe
     - Only result-stage writes reach M3, one per word and row. When beat k-1 reads, the writes in flight are those of
       beats k-6 to k-2 (lower words) or, just after a row start, of the previous row's last five beats, which reach
       word k only if that row had 6 beats or fewer, and such a row is not linked, so no read was made. Renaming does
       not touch M3, and the skip compares the label as read. The scratch model held on 310,978 writes after a read.
     - All runs. The read-made term by ``config``, ``protocol,status``, ``short_rows,collisions,overhang``,
       ``resets`` and ``random`` (planted fault ``skip_unread``).
   * - R6-2
     - Result rows of 1, 2 and 7 beats, of exactly 8 and 9 beats at full rate, and rows ended early by a row start.
     - safe
     - Rows under 8 beats are not linked and their last beat reads no word 0. In an 8-beat row word 0 is written two
       edges before the last beat reads it. A row ended early reaches the label unit with its last beat flagged.
     - ``short_rows,collisions,overhang``, ``ratio,handshake``, ``protocol,status``, ``random``
   * - R6-3
     - A gap of any length, or a configuration change, between the read and the write.
     - safe
     - The carried read moves only with a decided beat. The label unit takes only ``min_area`` from the configuration,
       and M3 holds labels.
     - ``gaps``, ``config``, ``random``
   * - R6-4
     - A core reset between the read and the write, and the first row after it. The last row before the reset names
       label 5 in word 0, the first row after it has no flag there, and the second a dot in column 0.
     - safe with a condition, no test before
     - The reset clears the read-made register, so the first row writes every word. With that register reset to 1,
       word 0 keeps label 5, the dot joins an unallocated label and its record is lost, yet all twelve runs passed.
       New case ``reset_word0``, run beside ``resets`` in the ECO levels, and planted fault ``skip_reset``.
     - ``resets,reset_word0`` (fault ``skip_reset``)
   * - R6-5
     - Can M3 hold a word whose set halves differ, or be read at a word not written since reset? The skip rebuilds the
       16 bits from the label as read and the two presence bits.
     - safe
     - Every write puts the same label or zero in each half. A read needs a linked previous row of 8 or more beats
       since reset, or is the row's own word 0 read at its last beat. After a scan test the first row after the reset
       writes every word that is read later.
     - All runs. Presence bits ignored fails ``config``, one bit ignored fails eleven runs (fault ``skip_bit0``).
   * - R6-6
     - Scan mode, ``scan_en`` and ``test_mode`` high.
     - safe
     - Corrected in release 3.0. The patch drives M3's write enable (``A_MEN`` and ``A_WEN``) with ``result_valid &&
       !write_skip``, not with ``result_valid`` alone as this row first said, so in shift M3 is written wherever the
       shifted state leaves ``result_valid`` high and the skip low, a subset of the writes of release 2.0. The finding
       still holds. M3's contents after a scan test are arbitrary as before, and the first row after the core reset reads
       none of them, because ``previous_row_valid`` resets low and the skip needs a read made, so that row writes every
       word it reaches. No clock gate was added. The new registers sit on one chain of 1,064 flops (the others hold
       1,036).
     - Scan shift simulation of each ECO level (``make scan-sim``).
   * - R6-7
     - ``looked_read`` and ``next_read`` load ``stage_read_ok`` at stages 3 and 4 every cycle, as ``stage_read_ok[4]``
       and ``[5]`` do.
     - fault, low
     - Two redundant registers and their clock sinks. The read-made register now takes ``stage_read_ok[5]``, and the
       patch adds 28 registers.
     - All runs on the patch as committed.
   * - R6-8
     - The ECO stage against the [frozen] table: base cells moved, removed or resized, ports, pins, outline, clock tree.
     - safe
     - No base cell moved, was removed or resized, and the ports are the same. Clock leaves gained only the new
       registers, none over 8 sinks.
     - Sign-off ``frozen`` of each ECO level.
   * - R6-9
     - The [frozen] start named the base's layout database.
     - fault
     - The sign-off cannot read the layout tool's database schema. The start is the base's final DEF.
     - Sign-off ``frozen``.
   * - R6-10
     - The except list named the base's fill.
     - fault
     - The frozen check does not count fill, so the entry matched no change and failed. It was removed. The base's fill
       comes back under its own names and places wherever no new cell took its sites.
     - Sign-off ``frozen``.
   * - R6-11
     - The repair of the new cells with only base cells kept.
     - fault
     - The hold repair put buffers in front of base pins (33 in the review's run), most at the line buffers' SRAM
       inputs in the background unit. Base nets are now kept as well, and the ECO stage and the repair fail when a base pin ends on another net
       than planned. With base nets left open the repair stopped on that check.
     - ``make ECO=1 final`` of each grade.
   * - R6-12
     - Timing of the new write enable, 7 logic levels from ``result_flag`` and ``result_label`` through the compare to
       ``A_MEN`` and ``A_WEN``.
     - safe
     - The endpoint walk keeps the base's hold and slew buffers in front of the macro pins. Figures of the sign-off in
       the ECO record.
     - Sign-off timing of each ECO level.
   * - R6-13
     - The ECO netlist from random register and SRAM starts.
     - safe
     - Gate-level runs of the patched synthesis and of the ECO's final netlist, from three random starts and all ones.
     - Sign-off ``gatesim`` of each ECO level.
   * - R6-14
     - The power goals, release 2.0's figures less 0.5 mW.
     - safe
     - In the workload run 95% of M3's writes are skipped, against 28 registers on the free-running clock. The
       ``north_*`` registers could load only on a decided beat to save more, which was not done. Figures in the ECO
       record.
     - Sign-off ``power`` and ``goals`` of each ECO level.

Compact level review
--------------------

Release 3.0 lays the function of release 2.1 out again in a die of at most 2.30 mm2 (``fbd_compact``), with a pool of
spare cells. A reviewer with no part in the plan read the requirements, the specification's Compact level sections,
the floorplan, power grid, placement, scan and clock tree scripts with the level's settings, and the first compact
layout (run r16) with its sign-off, and worked cases C-1 to C-18 through them with numbers read from that layout. The
review came after r16, the first routed run of the level, and before the runs that decided the plan. When the plan
changed from A to C (runs r17 and r18), a second reviewer with no part in it worked cases D-1 to D-11 through plan C's
build before its sign-off in run r19.

.. list-table::
   :header-rows: 1
   :widths: 6 30 10 32 22

   * - Item
     - Case
     - Finding
     - Reason or action
     - Covered by
   * - C-1
     - The netlist of r16: each spare tie net had its tie cell's name, 144 times.
     - fault, high
     - The netlist declared one name as a wire and a cell, which stopped every sign-off check that reads it. Tie nets
       are now named ``spare_<group>_tie<n>_net``, and the placement stage refuses a net with a cell's name (seen to
       fail on the old names).
     - Sign-off of r19 (equiv, rtl, structure, crossings, gatesim, power, ir, parasitics).
   * - C-2
     - An ECO that clocks a spare flop from the nearest leaf of ``clk``.
     - fault, medium
     - For every spare flop of r16 the nearest leaf lay behind a clock gate, and 13 of those leaves already drove 8
       loads. The integration notes now name the nearest ungated leaf with fewer than 8 loads; every ungated leaf of
       r16 had room, the farthest 163 um from its flop.
     - Integration notes, Release 3.0.
   * - C-3
     - Distance from the input and co-registration cells in the north-west corner to a spare flop.
     - fault, medium
     - The row-by-row share of the groups left that corner without one, 488 to 511 um away. One group now covers
       every 250 um tile of at least 200 cells, and the placement stage stops when a cell lies over 250 um from a
       spare flop (seen to fail at a bound of 150 um). In r19 the farthest cell lies 206 um away.
     - Placement stage of r19.
   * - C-4
     - Spare density in the median window and the dividers.
     - fault, low
     - Shares in proportion to registers gave the label table 78% of the focused groups. The named units now take
       shares of 2, 1 and 1. In r19 the median distance to a spare flop is 74 um over all cells, 71 um for the
       label table's registers, 61 um for the median window's and 50 um for the dividers'.
     - Placement stage of r19.
   * - C-5
     - The largest core of about 1.5:1 whose die stays within 2.30 mm2.
     - fault, low
     - 3,812 sites by 322 rows left 0.26% of the bound unused. A first fix of 3,811 sites by 323 rows gave a die of
       2,300,000.6 um2, which the sign-off's goal refused (run r17). The core is now 3,799 sites by 324 rows, the
       largest within 1% of 1.5:1 (die 2,299,806 um2).
     - Floorplan stage and sign-off of r19 (goal die_area_um2).
   * - C-6
     - The settings that the compact level changes.
     - fault, low
     - The placement density of 0.70 was not named. The specification now names it with its reason.
     - Specification, Compact outline.
   * - C-7
     - The plans cited for the floorplan.
     - fault, low
     - They had no records. Runs r17 and r18 now record plans B and C from committed settings files.
     - Runs r17 and r18.
   * - C-8
     - The duplication criterion in the denser die.
     - fault, low
     - The compact sections said nothing of it. The reviewer's figures from r16 gave 0.03 ns for the clock tree and
       0.11 ns for extraction, 0.20 ns with the margin, under S = 0.55 ns. The specification derives it again and the
       table is generated for the level.
     - Specification, Compact duplication and stage balance; duplication table of r19.
   * - C-9
     - Outline, utilization and die area recomputed from the layout.
     - safe
     - As planned.
     - Floorplan check of r19.
   * - C-10
     - Macro places, gaps, halos and pin-edge bands.
     - safe
     - Pin edges face the core, the gaps are blocked whole, and the bands stand in front of every pin edge.
     - Floorplan check of r19.
   * - C-11
     - Pin pitch and order on each edge against ``fbd``.
     - safe
     - Every spread pin is at least 4.2 um from the next, and the order along each edge equals that of ``fbd``.
       ``clk`` and ``rst_n`` stand 3.84 um apart, as in every level (D-4).
     - Abstract check of r19.
   * - C-12
     - The power grid over the new outline.
     - safe
     - Every row segment crosses at least five VDD straps, and Metal5 straps cross every macro.
     - Sign-off grid and ir of r19.
   * - C-13
     - ``clk`` through the channel between M2 and M4.
     - safe
     - ``clk`` enters through the 42 um channel between the two south macros, and the clock checks pass.
     - Sign-off clocks of r19; clock report.
   * - C-14
     - Structure of the spare pool.
     - safe
     - Tie nets of 8 or 5 loads, no spare output connected, the spare clock pins the only unclocked pins, no spare flop
       in a chain or the tree.
     - Placement stage; sign-off placement, structure, electrical, constrained of r19; floorplan check.
   * - C-15
     - Scan chains by place.
     - safe
     - Eight chains of 1,039 or 1,040 flops on ``clk`` and one of 498 on ``ring_clk``.
     - Scan shift simulation of r19.
   * - C-16
     - Decomposition stage balance, routed.
     - safe
     - The reviewer read a spread of 0.13 ns from r16's sign-off timing, within 1.5 ns.
     - Stage report of r19.
   * - C-17
     - The four levels of release 2.1 with the shared scripts changed.
     - safe
     - With no level settings and no spare groups, every changed path reduces to the old one.
     - Final DEFs of the four levels equal to those of r15 (run r20).
   * - C-18
     - The compact level's constraints.
     - safe
     - The 115 MHz grade's files; port budgets count from this layout's own mean clock arrival.
     - Sign-off sdc of r19.
   * - D-1
     - Plan C: orientation of the five macros.
     - safe
     - Every macro's signal pins lie on its bottom edge, so R0 on the north edge and MX on the south edge face the core,
       and every macro stands flush on its core edge.
     - Floorplan check of r19.
   * - D-2
     - Plan C: 1,790.9 um of north macros in a core of 1,823.5 um.
     - safe
     - The two gaps of 16.29 um are blocked whole, and no row piece lies in them.
     - Floorplan check of r19.
   * - D-3
     - Plan C: the 22 rows under M4, 82.8 um lower than M0 and M3.
     - safe
     - They continue the middle band's rows, reach nine VDD and nine VSS TopMetal1 straps each, and route without
       violation. M4's band takes their top 10 rows.
     - Sign-off grid, ir, routing of r19.
   * - D-4
     - ``clk`` and ``rst_n`` at 3.84 um, under the 4.2 um pitch of the spread pins.
     - finding, low
     - The floorplan places the pair four tracks either side of the clock channel's middle, in every level. Both pins
       route and pass DRC there, and the levels of release 2.1 must keep their pins, so the places stay. Release 3.1
       puts them five tracks either side (4.8 um apart) in the compact level, and the floorplan check holds them there.
     - Sign-off DRC and routing of every level; floorplan check of r34.
   * - D-5
     - Cells in the 50% bands in front of the pin edges.
     - safe
     - The placer leaves the bands empty in both plans, so the capture registers stand 60 to 90 um from the pin edges.
       The macro read paths keep +1.16 ns of setup slack.
     - Sign-off slack of r19.
   * - D-6
     - Plan C: the grid over M4 and the macros' Metal4 supply pins.
     - safe
     - Every supply pin of every macro has at least one via to a Metal5 strap, and every rail reaches TopMetal1.
     - Sign-off grid and ir of r19 (0.05%).
   * - D-7
     - Plan C: the spare pool after the clock tree stage, whose repair placed every cell again.
     - fault, medium
     - 437 spare cells moved over 50 um, and three cells ended 251 um from a spare flop. The spare cells are now FIRM
       once legalized, and the finish stage repeats the reach check (210 um in r19).
     - Placement and finish stages of r19.
   * - D-8
     - Plan C: first-pass global-route overflow of 3,405 tracks against 1,392 in plan A.
     - risk, low
     - It clears in four iterations with a peak of 91%, and detailed routing ends clean. The route stage keeps its stop
       on any overflow, so a change that tips it fails loudly. Release 3.1 found the first pass fed by the label
       table's logic below M4 and by ridges of cells against the pin-edge bands; with routability-driven placement,
       blocked rows in the bands and shifted straps, the first pass overflows 1,146 tracks, and the tightest area
       after the router's iterations must stay at or under 95%.
     - Route stage of r19 (first pass 3,408 tracks, peak 90%); route stage and route margin of r34 (1,146 tracks, 90%).
   * - D-9
     - Plan C: clock insertion and skew, measured before the clock tree stage's re-placement.
     - safe
     - The clock report of the routed layout gives a mean insertion of 1.694 ns and a spread of 0.332 ns at the
       registers (``fbd_eco``: 1.851 ns and 0.321 ns), and the sign-off's clock checks pass.
     - Clock report and sign-off clocks of r19.
   * - D-10
     - Plan C: scan chains.
     - safe
     - Eight chains of 1,039 or 1,040 flops on ``clk`` and one of 498 on ``ring_clk``; no spare flop on a chain.
     - Scan shift simulation and floorplan check of r19.
   * - D-11
     - Plan C: evidence and documents before its sign-off.
     - fault, low
     - Only its power had been measured, and the specification still described plan A. Run r19 signs plan C off
       whole, and the specification and records describe it.
     - Run r19; specification, Compact floorplan.

Release 3.1 review
------------------

Release 3.1 builds the compact level's clock tree on the places it keeps, makes the clock power step and gives the
route stage a margin (runs r21 to r34). A reviewer with no part in the work read the requirements, the cause found for
the placement of every cell after the tree, the new tree, the IR reconciliation (run record *Static IR drop: the own
check against the sign-off*), the changed scripts and the trial layouts, before the level's first whole sign-off of the
release. Only the sign-off's power item had been run on trial layouts by then. The review found cases E-1 to E-17.

.. list-table::
   :header-rows: 1
   :widths: 6 30 10 32 22

   * - Item
     - Case
     - Finding
     - Reason or action
     - Covered by
   * - E-1
     - The floorplan check against pin-edge bands drawn as blocked rows.
     - fault, high
     - The check still asked for a 50% partial blockage in front of every pin edge and failed on the new layout, so
       CI would have failed. It now counts the band's rows under a hard blockage against the planned share, and
       fails on release 3.0's compact layout read with the new settings (0 of 10 rows blocked at each macro).
     - Floorplan check of r34; ``make ci``.
   * - E-2
     - The route margin check.
     - fault, high
     - ``ROUTE_MARGIN_PCT`` was set nowhere, so the check stopped on a shell error in every run. It is 95% in the
       Makefile, and the check fails when the limit or the router's report is missing; its bad case (50%) fails.
     - Own checks of r34.
   * - E-3
     - Routing that depended on the placer's seed.
     - risk, high
     - With the settings then under review only seed 2 routed; seeds 1 and 3 and release 3.0's flow at seed 3 left
       one gcell over capacity. After the strap shift of E-4, seeds 1 to 4 route (tightest areas 96, 89, 90 and 97%),
       and seed 3 was taken for its setup slack and power.
     - Runs r31 to r33; route stage and route margin of r34.
   * - E-4
     - The gcells of the last overflow.
     - finding, medium
     - Each held a whole TopMetal1 strap with its via stacks and had 6 vertical tracks. The straps are shifted by 0.62
       um in the compact level, so one strap in four lies inside a gcell instead of two in four; seeds 1 to 4 then
       routed, where seed 1 had not, and the first global route's overflow fell from 1,321 to 1,041 tracks at seed 2.
       The strap that still lies inside a gcell stands in the columns that had overflowed, so the shift's effect is
       measured but its mechanism is not established.
     - Run r33; route stage of r34.
   * - E-5
     - The cause of the placement of every cell after the tree.
     - finding, medium
     - The chain of 103, 112 and 110% holds in the window below M4; the 107% after stitching was in another window,
       and the region split is coarse. The run record now says both. The layout tool's option that holds the
       placement back is named in ``tools/README.rst`` and is not used, since it leaves the crowding that set it off.
     - Run record of r21 to r33.
   * - E-6
     - The placement-moves check.
     - risk, medium
     - It passed by construction once the sinks were fixed. It now also fails when a clock gate or tree buffer moves,
       or when a stage moves over 10% of the other cells (release 3.0's tree stage moved 58.7%), and its latch pattern
       no longer takes delay cells for sinks.
     - Own checks of r34.
   * - E-7
     - Holding the registers, clock gates and tree buffers in place.
     - safe
     - 12,091 cells fixed; none changed master after the tree; hold repair added its cells with no displacement; the
       ECO and spare flows lock only placed cells, and the spare cells were fixed already.
     - Sign-off of r34.
   * - E-8
     - The duplication criterion after the new tree.
     - risk, medium
     - The criterion is derived again from r34 in the specification (*Compact duplication and stage balance*) and the
       table generated for it.
     - Duplication table and stage report of r34.
   * - E-9
     - The power goal of 41.6 mW.
     - risk, high
     - The layout under review read 41.57 mW. The layout taken (seed 3 with the strap shift) reads 41.42 mW in the
       sign-off's power item and in the whole sign-off.
     - Sign-off power of r34.
   * - E-10
     - The new clock tree: insertion, skew, slew, SRAM clock pins.
     - risk, low
     - No tree cell drives over 8 loads and no slew, capacitance or fanout limit is broken. Insertion grows by about
       0.2 ns with buf_8 as the largest buffer; the sign-off's clock checks judge skew and hold.
     - Sign-off clocks, slack and electrical of r34; clock report.
   * - E-11
     - The spare-room script.
     - fault, low
     - It has no limit and was listed among the checks. It is now a report outside the own checks, and takes the
       placement blockages out of the area.
     - ``make spare-room`` on r34.
   * - E-12
     - The clk and rst_n spacing in the floorplan check.
     - finding, low
     - It was skipped when either pin was missing. It now fails then.
     - Floorplan check and its bad case.
   * - E-13
     - The released levels with the shared scripts changed.
     - safe
     - Every new setting defaults to release 3.0's behaviour; ``fbd`` and ``fbd_130`` rebuilt to their final DEFs.
     - Release run r35 (all four final DEFs against r15's).
   * - E-14
     - A buffer between a synchronizer's stages after the placement stage.
     - risk, low
     - The net is kept from repair only while the cells are placed. In r34 every pair connects directly; a later
       buffer would not be caught before the floorplan check of a rebuilt stitching.
     - Listed open.
   * - E-15
     - The IR hand figures.
     - finding, low
     - Recomputed and correct; two small cells in the strip were left out of the table, and the currents are the
       layout tool's, which may read registers low.
     - Run record of the IR reconciliation.
   * - E-16
     - The IR record's method and conclusion.
     - risk, medium
     - The record had rebuilt the sign-off's network, which the project does not do to the sign-off's checks. It now
       compares only the sign-off's reported voltages with the hand figures, lists the disagreement as an open item
       whose reason starts with ``tool:``, and the integration notes give the higher of the two figures of each level.
     - Run record; integration notes; README.
   * - E-17
     - The trial record.
     - finding, medium
     - It read as a comparison study and lacked the sign-off's power figures. It is shortened to the search for the
       cause and its fix, with the power figures and the commit.
     - Run record of r21 to r33.

Release 4.0 review
------------------

Release 4.0 adds the 2,048-pixel derivative ``fbd_2048``. The plan's own review (*Design review of the 2,048-pixel
derivative plan*) found four faults, DR-11 to DR-14, which the specification's section *2,048-pixel derivative*
answers. A reviewer with no part in the work then read that section, the interface note's section of the same name and
the two floorplan plans against the requirements, before the RTL was changed, and found cases F-1 to F-20. The
section was corrected for every fault before the RTL change.

.. list-table::
   :header-rows: 1
   :widths: 6 30 10 32 22

   * - Item
     - Case
     - Finding
     - Reason or action
     - Covered by
   * - DR-11
     - The label table entry cannot hold 11-bit columns, and a whole-row run wraps an 11-bit area.
     - fault, high
     - The entry is 34 bits over M4 and the new M5 behind one wrapper, and every area register is 12 bits.
     - Case ``columns``; planted faults on M5's data and on a record column field.
   * - DR-12
     - The die limit had no room for M5.
     - fault, high
     - The limit is 3.70 mm2, and the outline is derived from the derivative's synthesis at its RTL freeze.
     - Outline in the specification; sign-off die figure.
   * - DR-13
     - The bench could not stay under 40 seconds at 1,024 beats a row.
     - fault, medium
     - Full rows only where the length matters, within the locked bench's 529,000 cycles.
     - Bench time in the sign-off's bench item.
   * - DR-14
     - A generate branch around a macro renames the released levels' cells.
     - fault, medium
     - The define ``FBD_2048`` selects widths, wrappers and the top name, with every released name unchanged.
     - Five released netlists compared before and after; final DEFs against the release 3.1 checksums.
   * - F-1
     - Why no 130 MHz grade is offered.
     - fault, medium
     - A lead of about 0.9 ns on each macro's read clock would also close the read path, which the text had left
       out, and the 7.93 ns term was not defined. Both are now in the section.
     - Text.
   * - F-2
     - The clock arrival bound at the macros, taken against the mean of the capture registers.
     - risk, high
     - A read path is limited by its earliest capture register. The bound now names B_CLK and is taken against the
       earliest register, with at most 0.30 ns of lead on the mean.
     - Clock report of the derivative (r38: every B_CLK 0.146 ns or more ahead of its earliest capture register),
       seen to fail once on ``fbd`` with a bound that cannot hold (1.0 to 2.0 ns); read slack of every macro in the
       run record.
   * - F-3
     - Capture registers held within 60 um of the pins, with no stated rule or check.
     - risk, high
     - Their loads lie 780 to 900 um away. The placement stage now holds them in front of the pin edge and stops
       when one lies farther than 60 um.
     - Placement stage of the derivative.
   * - F-4
     - ``lost_labels`` rising by at most 769 a row.
     - fault, low
     - That holds from an empty table only. With the queue full a row can add 1,024, and the counter saturates after
       64 such rows.
     - Text; case ``pressure``.
   * - F-5
     - The record-queue bound of 600 cycles at 1,024 beats.
     - finding, medium
     - At most one row above the closing row is right for 1,024-beat rows, but no full-row case exercised it.
     - Model's judging check at one row above; the full-row case named in the testbench section.
   * - F-6
     - The derivative's bench described as two substitutions.
     - fault, medium
     - The record's field ranges must change too, or the new column bits go unchecked. The text now lists them.
     - ``scripts/bench_2048.py --check``; planted fault on a record column field.
   * - F-7
     - Full-row cases missing from the plan.
     - fault, medium
     - Labels running out, the queue bound, shifts with both ``delay`` values and resets past beat 512 now run on
       full rows.
     - Cases ``pressure``, ``shifts`` and ``resets`` of the derivative.
   * - F-8
     - Coverage, mutant bars and planted faults not stated.
     - fault, medium
     - Stated: the sign-off's bars on the derivative's RTL and four planted faults, each failing a named case.
     - Sign-off of ``fbd_2048`` (r39): 99.8% of lines, 99.1% of branches, mutants 27 of 30 and 19 of 20, seven
       planted faults each caught.
   * - F-9
     - No scan-shift, four-state or power bench for the derivative.
     - fault, medium
     - The generator writes all three from the locked benches.
     - ``make PIXELS=2048 scan-sim xcheck``; power record at both ``delay`` values.
   * - F-10
     - Released levels unchanged, shown so far for ``fbd`` and the ECO text on a prototype.
     - risk, high
     - All five netlists are compared, the ECO patch is re-cut to apply without fuzz, and the shared flow scripts
       are checked against the released outputs.
     - The five netlists identical before and after; the five final DEFs rebuilt equal to release 3.1's with the
       changed scripts; the release run.
   * - F-11
     - Outline and the 3.70 mm2 limit.
     - safe
     - Recomputed; the limit holds up to about 6% more cell area than the compact level's.
     - Outline at the RTL freeze.
   * - F-12
     - Coordinates of both plans.
     - safe
     - Recomputed, with ``clk`` and ``rst_n`` 4.8 um apart.
     - Floorplan check.
   * - F-13
     - Routing plan A before the plans are judged.
     - risk, medium
     - The choice now follows the judging of both plans at placement and global route.
     - Run r36: plan B taken on its figures.
   * - F-14
     - Power budget with plan A's extra wire.
     - risk, low
     - Plan A cost about 1 mW more in the compact trials, which leaves about 2.5 mW to spare.
     - Power record of the derivative.
   * - F-15
     - The strap rule rests on an estimated track loss and the tool's default gcell.
     - finding, low
     - The rule is compared with the old pitch by global route before it is taken, and the gcell read from the log.
     - Run r37: with the other levels' straps the same placement left one gcell overflowing; one placement only.
   * - F-16
     - Label entry and record layout.
     - safe
     - 12 + 11 + 11 + 15 + 15 bits; M5 holds the columns' top bits.
     - Case ``columns``; planted fault on M5's data.
   * - F-17
     - Area widths without added saturation.
     - safe
     - A run holds at most 2,048 pixels; the entry sum saturates as in ``fbd``.
     - Case ``columns``.
   * - F-18
     - Latency and edge budget.
     - safe
     - One row plus 24 cycles, no stage added.
     - Every derivative case, every beat.
   * - F-19
     - The compact level's 48 spare groups on a larger core.
     - finding, low
     - The covering tiles would take every group. The tile size and count are derived again for this core.
     - Placement stage's spare reach check.
   * - F-20
     - Style of the new sections.
     - finding, low
     - Chains of "X, so Y", an undefined figure and the routing order. Edited.
     - Text.
   * - F-21
     - Spare pool on a core with sparse corners.
     - fault, medium
     - Found by the first placement: a ring input's buffer lay 457 um from a spare flop, since the covering tiles of the
       south-west corner held too few cells when the pool was placed. Groups now also go wherever a cell, a port or a
       free place lies over 200 um from every group.
     - Spare reach check of the placement and finish stages (r38).
   * - F-22
     - The repair after the tree spreading a third of the cells.
     - risk, medium
     - With seeds 1 to 3 the repair moved about 15,400 cells that were not held, by a median 3.84 um, which the
       placement-moves check refuses. Seed 4 moved 2.7%. Why the seeds differ so much was not found.
     - Run r37; ``make PIXELS=2048 placement-moves``.
   * - F-23
     - Single inverters moved by hundreds of microns.
     - finding, low
     - They move inside the repair after the tree, to the place of a cell that the same repair removed. Switching off
       the repair's cell moves or its rebuilt cones leaves them. The cause is inferred from the layouts, not confirmed
       by a switch.
     - Run r37.

Release 5.0 review
------------------

Release 5.0 adds the hand-off level ``fbd_handoff``. A reviewer with no part in the plan read the specification's
section *Hand-off level*, the level's settings, the trial settings, the floorplan, grid, placement and tree scripts,
the checks that the Makefile adds and the first plan A layout, against the requirements, before the seeds and the
strap rule were decided. Its cases are H-1 to H-22.

.. list-table::
   :header-rows: 1
   :widths: 6 30 10 32 22

   * - Item
     - Case
     - Finding
     - Reason or action
     - Covered by
   * - H-1
     - The gcell strap rule and the single VDD strap move the TopMetal1 supply pins against ``fbd_eco``'s, and some
       VDD places of ``fbd_eco`` lie under VSS straps of the new grid.
     - fault, high
     - The strap rule is compared as planned and the gcell rule is taken on its first-route overflow (r41). The
       supply pins are then a stated change of the abstract: the integration notes give both rules, every strap's
       net and centre follow from them, and a chip must take the grid from the new LEF view, not from ``fbd_eco``'s.
     - Integration notes, *Release 5.0*; ``make HANDOFF=1 view-checks``.
   * - H-2
     - The pin reference is written again from the shared settings, not read from ``fbd_eco``, and leaves out supply
       pins.
     - fault, medium
     - ``make signoff`` also compares the final pins with ``fbd_eco``'s final DEF (``pins-handoff``). A change of the
       shared pin settings would also change ``fbd``'s final DEF, which the release run compares with its checksum.
       Supply pins are compared by rule in the integration notes, not by a check.
     - ``make HANDOFF=1 check-floorplan``; ``pins-handoff``; the release run's DEF checksums.
   * - H-3
     - The pin check's bad case only moves one pin by a track.
     - fault, low
     - A second bad case changes that pin's layer. Supply straps are outside the pin check.
     - ``make HANDOFF=1 check-pins-bad``.
   * - H-4
     - The moves limit was 10%, the share counts held cells, and rebuilt cells that move are not counted.
     - fault, medium
     - The hand-off level's limit is 5%. The check now also reports the rebuilt cells that moved and the share of the
       unheld cells, as a report without a limit, and a bad case with no share allowed must fail. The largest single
       move has no bound and is given in the run records.
     - ``make HANDOFF=1 placement-moves`` and ``placement-moves-bad``; r41.
   * - H-5
     - The derivative's spread does not show in this level's first builds, so its cause cannot be read here.
     - fault, medium
     - The derivative's seed 1 was built again with this release's scripts and repeated the spread. Switching off the
       repair's own cell moves on the same placement cut it from 35.1% to 2.5%, at the same slack. The level's repair
       runs without them. What triggers the pass in some placements stays open.
     - r41.
   * - H-6
     - Seeds were to be built on plan A before the plans were judged.
     - fault, medium
     - The plans were judged first (r40), and the seeds built on plan A only. Plan B was built with one seed.
     - r40, r41.
   * - H-7
     - Power, the tightest target, was not among the judging figures.
     - fault, medium
     - The sign-off's power check prices every plan A seed, and the decision order was fixed before the runs: no
       overflow, tightest area at most 95%, moves within 5%, power under the release target, then the most setup slack.
     - r40, r41.
   * - H-8
     - The 42.0 mW target had no budget.
     - fault, medium
     - The power record compares the level with ``fbd_eco`` by class, and gives the levers that were used and those
       left.
     - Power record of the hand-off level.
   * - H-9
     - One placement for the old strap rule, and no rule for a split result.
     - fault, medium
     - Both rules on seeds 1 and 2. The first route decides, then the tightest area. On the second placement the two
       figures split, and the first route's four-fold difference decided.
     - r41.
   * - H-10
     - The east strips of both rules are as wide as the west strip that held the worst node.
     - risk, low
     - Both IR figures' worst nodes are located on the final layout.
     - Release record.
   * - H-11
     - Nothing fails when the worst node stands ahead of a net's first strap.
     - fault, low
     - No check was added; the release record locates each rail's worst node against the straps.
     - Release record.
   * - H-12
     - TopMetal1 spacing of the single VDD strap.
     - no fault
     - 10.4 um to the next strap against 1.64 um.
     - Sign-off DRC.
   * - H-13
     - A VDD strap of the new rule stands over ``rst_n``'s track and 1.4 um from ``clk``.
     - risk, low
     - Both nets routed without a DRC violation on every trial; the clock report gives the root's timing.
     - Routed DRC; ``make HANDOFF=1 clock-report``.
   * - H-14
     - The integration notes would list only the two moved pins.
     - fault, medium
     - A *Release 5.0* section lists the moved pins, the supply straps, the insertion delays, the views, the IR figure,
       the chains and the spare pool.
     - Integration notes.
   * - H-15
     - Shared scripts changed (power grid, settings, checks, Makefile).
     - risk, low
     - The release run compares the six released final DEFs with release 4.0's checksums.
     - Release run.
   * - H-16
     - A cover group aimed into the rowless clock channel was legalized 43 um away.
     - finding, low
     - Left as it is: the reach check passes with the farthest cell 208 um from a spare flop.
     - Placement stage's spare reach check.
   * - H-17
     - 52 groups leave few for the named units.
     - no fault
     - 43 to 45 groups cover the core over seeds 1 to 4, which leaves 7 to 9. The stage stops if a unit gets none.
     - Placement stage; r41.
   * - H-18
     - Plan B's pins.
     - no fault
     - Equal to plan A's.
     - Floorplan check on plan B (r40).
   * - H-19
     - Die and starting utilization are not stated.
     - finding, low
     - 2,743,569 um2 and 56.9% are given in the specification's section.
     - Floorplan report; sign-off die figure.
   * - H-20
     - SRAM read clocks and tree masters of the first layout.
     - no fault
     - Leads +0.061 to +0.152 ns, read slack over 1.1 ns, no buf_16.
     - ``make HANDOFF=1 clock-report``.
   * - H-21
     - CI time with the new level.
     - risk, low
     - Measured and given in the README.
     - CI.
   * - H-22
     - Strap places were given to an edge in one place and to the centre in another.
     - fault, low
     - Given as centres.
     - Text.

Release 6.0 review
------------------

Release 6.0 changes the labeling unit, so that a merged label is folded into its survivor and freed while judging is
idle, and the status crossing, so that the first snapshot after a core reset waits for the ring side. Both changes were
written first and then reviewed: a reviewer with no part in them read the RTL, the specification's sections on
labeling and crossings and the interface's sections on blob records, status and resets, built a unit testbench of the
labeling unit with a reference model and monitors, and ran directed and random cases on the base, patched and 2,048-pixel
RTL, while the record run r44 was signing the levels off and before the release run. The timed testbench of the
status crossing, the mutant check and the layout trials found the other cases. They are L-1 to L-14.

.. list-table::
   :header-rows: 1
   :widths: 6 30 10 32 22

   * - Item
     - Case
     - Finding
     - Reason or action
     - Covered by
   * - L-1
     - First version of the status halt with the opposite polarity (``status_live``, and a report set by the ring
       reset): a ring reset a few ring edges before a core reset left the report set, the core armed without the ring
       side having seen it in reset, and the ring side took the old request 9.3 ns after the new snapshot was loaded
       (7.69 and 40 ns).
     - fault, high
     - The core's reset sets ``status_halt``, and ``status_halted`` comes only from a sample of the halt, never from
       the ring reset.
     - ``make snapshot-sim``, its halt-order check; 625 resets at each of seven clock pairs.
   * - L-2
     - First version of the fold read the survivor through a second read port on the forward table: 3,600 more cells
       (45,413 against 41,801 at synthesis), and the base levels' first global route overflowed beside the label table.
     - fault, medium
     - The fold finds its label through the comparator bank with a sweep over the survivors while judging is idle,
       which adds about 1,800 cells.
     - Synthesis; layout trials of run r44.
   * - L-3
     - The ECO change list read base nets by their synthesized names. The base layout's repair had put an inverting
       rebuffer ahead of an inverter, so the net ``_02118_`` carried ``u_label.stage_valid[5]`` instead of its inverse,
       and ``u_label.current_read`` of ``fbd_eco`` took a wrong next state.
     - fault, high
     - The change list reads only ports, registers and macro outputs of the base and copies every gate of its cones.
     - Sign-off ``equiv`` and ``rtl`` at ``fbd_eco`` and ``fbd_130_eco`` (r44).
   * - L-4
     - The ECO repair's own cell moves shifted a base decap under a base filler that the repair stage then restored
       (``fbd_130_eco``, DPL-0005).
     - fault, medium
     - Base cells are locked before the repair as well as before the legalizer.
     - ``check_placement`` of the finish stage; sign-off ``frozen``.
   * - L-5
     - The base levels' label table region overflowed the router after its iterations with the fold's cells (``fbd``
       3 gcells, tightest 119%; ``fbd_130`` 1 gcell), and ``fbd_130``'s hold repair then overflowed one gcell by one
       track in a column that holds a TopMetal1 strap at the 75.6 um pitch.
     - fault, medium
     - The base levels place routability-driven at 85% and take the hand-off level's strap rule. Their supply pins
       therefore move, which the integration notes state for the chip.
     - Route stage and incremental route of the hold stage; integration notes, *Release 6.0*.
   * - L-6
     - No run reached a fold's injection at a row end, a merge of the survivor during a fold, a fold waiting for an
       update of its label, a fold dropped by judging, or a core reset during a fold. With the drop branch weakened,
       every run passed; the reviewer's directed case failed.
     - weakness, medium
     - A case that reaches each corner at both pixel counts. With it, the weakened drop branch fails, and so do a fold
       that ignores the pending update of its label, a fold that takes its survivor as never written, and a sweep that
       steps in merge cycles. A fold dropped after its entry was read is still not reached. The case is tuned to the
       fold's present timing, which the model does not follow, so a change of that timing can lose a corner without a
       run failing.
     - ``fold_timing`` (see the test notes).
   * - L-7
     - Two mutants survived the mutant check on the fold: the release decoder's enable held for one label, and a group
       release allowed in a merge cycle.
     - weakness, medium
     - Cases written for them.
     - ``fold_reuse``, ``merge_release``.
   * - L-8
     - The status crossing needs the ring period above a third of the core period, since the ring side copies a
       snapshot three ring periods after a change at the earliest and the path has one core period; the interface
       said any ratio (a copy 7.6 ns after a change at 8.70 and 2.5 ns).
     - text
     - The limit is stated in the interface and the specification.
     - ``make snapshot-sim`` at 8.70 and 3 ns (closest copy 9.135 ns).
   * - L-9
     - A halt report can be left from an earlier core reset when a second reset follows at once.
     - no fault
     - The report always comes from a halt sample taken after the last request the core raised, and no request is
       raised before the core is armed; the text says so.
     - ``make snapshot-sim``, pairs of core resets in quick succession.
   * - L-10
     - Status valid after the later release has a third path, the ring reset released last while the core waits in
       its halt (12 Tr + 7 Tc, 830 ns at 50 and 40 ns).
     - text
     - The bound is the largest of three terms; the timed testbench checks against it.
     - ``make snapshot-sim``.
   * - L-11
     - The interface gave only lower bounds for when a merged label comes back, so ``lost_labels`` near exhaustion
       could not be predicted from it.
     - text
     - An upper bound with its conditions is stated.
     - The model's window (test notes) and the ``merges`` case.
   * - L-12
     - Smaller text faults: the fold's update enters three cycles after its read at the earliest, a fold reads and
       writes the survivor's entry, the row after the merge row does not read every word of the merge row.
     - text
     - Corrected.
     - Text.
   * - L-13
     - The model labels pixel by pixel while the RTL decides a beat at once, so where lane 0 has no neighbour of its
       own and lane 1 links to column 2k + 2 of the row above, the model counts one more held label for about a row.
     - weakness, low
     - No case's outcome depends on it; near the 255 limit the model could expect a lost label that the RTL
       allocates. Listed open; the four-line change reorders one record line of a 2,048-pixel case.
     - None.
   * - L-14
     - The locked ``ratio`` case checks status against a snapshot age of 660 ns (9 Tr + 6 Tc at 50 and 40 ns), where
       the interface's bound is 740 ns.
     - weakness, low
     - The design passes it (oldest copy 648.2 ns in the timed testbench); a design that used the whole bound could
       fail it. The locked files stay as they are.
     - ``ratio,handshake`` run; ``make snapshot-sim``.
