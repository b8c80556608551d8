.. Written by scripts/duplication_table.py from the duplication stage's reports (make duplication-table).

Register duplication
====================

Criterion of the run: span over 1200.0 um, slack below 0.550 ns.

No register met the criterion, so no register was duplicated and the layout after the stage is the placed layout.

Sinks spanning more than 1200 um: 17 registers, the lowest slack among them 3.024 ns (``u_label.merge_survivor[2]$_DFF_P_``, fanout 257, span 1598 um).

Watched registers, with the largest fanout and span and the lowest slack of their bits:

.. list-table::
   :header-rows: 1

   * - Group
     - Register
     - Bits
     - Reset
     - Logical fanout
     - Sink span (um)
     - Slack before (ns)
     - Copies
     - Slack after (ns)
   * - coefficients
     - ``coefficient_bank``
     - 96
     - no
     - 2
     - 3
     - 1.091
     - 0
     - 1.091
   * - counters
     - ``u_background.align1_column``
     - 9
     - no
     - 3
     - 1064
     - 4.934
     - 0
     - 4.934
   * - counters
     - ``u_background.next_column``
     - 9
     - yes
     - 10
     - 69
     - 4.107
     - 0
     - 4.107
   * - counters
     - ``u_background.row_parity``
     - 1
     - yes
     - 2
     - 13
     - 7.480
     - 0
     - 7.480
   * - counters
     - ``u_background.rows_seen``
     - 3
     - yes
     - 3
     - 5
     - 7.310
     - 0
     - 7.310
   * - counters
     - ``u_coreg.align1_column``
     - 9
     - no
     - 3
     - 177
     - 6.499
     - 0
     - 6.499
   * - counters
     - ``u_coreg.next_column``
     - 9
     - yes
     - 8
     - 53
     - 5.689
     - 0
     - 5.689
   * - counters
     - ``u_coreg.rows_seen``
     - 2
     - yes
     - 3
     - 17
     - 7.276
     - 0
     - 7.276
   * - counters
     - ``u_input.column``
     - 9
     - yes
     - 4
     - 22
     - 6.450
     - 0
     - 6.450
   * - counters
     - ``u_label.beat_count``
     - 9
     - yes
     - 3
     - 30
     - 5.395
     - 0
     - 5.395
   * - counters
     - ``u_label.row_number``
     - 16
     - yes
     - 10
     - 139
     - 4.162
     - 0
     - 4.162
   * - thresholds
     - ``u_background.centre_row_min_area``
     - 12
     - no
     - 1
     - 0
     - 7.725
     - 0
     - 7.725
   * - thresholds
     - ``u_background.centre_thickness_threshold``
     - 8
     - no
     - 1
     - 0
     - 7.715
     - 0
     - 7.715
   * - thresholds
     - ``u_background.centre_zeff_threshold``
     - 8
     - no
     - 1
     - 0
     - 7.705
     - 0
     - 7.705
   * - thresholds
     - ``u_background.current_min_area``
     - 12
     - no
     - 1
     - 0
     - 7.733
     - 0
     - 7.733
   * - thresholds
     - ``u_background.current_thickness_threshold``
     - 8
     - no
     - 1
     - 0
     - 7.645
     - 0
     - 7.645
   * - thresholds
     - ``u_background.current_zeff_threshold``
     - 8
     - no
     - 1
     - 0
     - 7.727
     - 0
     - 7.727
   * - thresholds
     - ``u_background.u_detect.centre_min_area``
     - 12
     - no
     - 1
     - 0
     - 7.335
     - 0
     - 7.335
