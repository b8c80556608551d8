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
     - The input unit hands on exactly 512 beats a row, padding short rows and dropping extra beats, and counts each protocol error.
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
     - Open. Accepting the early row start needs row lengths in every line buffer and a labeling scan that fits short rows, which is an
       architecture change with its own review. The present behaviour is specified and tested.
     - ``protocol``: a lost beat at full rate, checked against the specified behaviour (the next row is dropped).
