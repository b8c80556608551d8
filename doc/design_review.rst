Design review
=============

Concrete cases were worked through the plan by reviewers who had no part in it and had only the requirements and the plan.
Each row gives the failing case found, its severity, the fix now in the specification, and the test or run that covers it.
A second set of cases, found later by reading the plan, follows in its own table, and a third set comes from the review of the
short-row change (R2-3).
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
