.. Written by scripts/duplication_table.py from the duplication stage's reports (make duplication-table).

Register duplication, compact level of the 115 MHz grade
========================================================

Criterion of the run: span over 1200.0 um, slack below 0.550 ns.

No register met the criterion, so no register was duplicated and the layout after the stage is the placed layout.

Sinks spanning more than 1200 um: 10 registers, the lowest slack among them 0.809 ns (``u_label.merge_valid$_DFF_PP0_``, fanout 277, span 1249 um).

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
     - 1
     - 0
     - 1.404
     - 0
     - 1.404
   * - counters
     - ``u_background.align1_column``
     - 9
     - no
     - 3
     - 767
     - 5.230
     - 0
     - 5.230
   * - counters
     - ``u_background.next_column``
     - 9
     - yes
     - 10
     - 62
     - 5.069
     - 0
     - 5.069
   * - counters
     - ``u_background.row_parity``
     - 1
     - yes
     - 2
     - 21
     - 7.526
     - 0
     - 7.526
   * - counters
     - ``u_background.rows_seen``
     - 3
     - yes
     - 3
     - 18
     - 7.223
     - 0
     - 7.223
   * - counters
     - ``u_coreg.align1_column``
     - 9
     - no
     - 3
     - 106
     - 6.518
     - 0
     - 6.518
   * - counters
     - ``u_coreg.next_column``
     - 9
     - yes
     - 8
     - 54
     - 5.645
     - 0
     - 5.645
   * - counters
     - ``u_coreg.rows_seen``
     - 2
     - yes
     - 3
     - 23
     - 7.249
     - 0
     - 7.249
   * - counters
     - ``u_input.column``
     - 9
     - yes
     - 6
     - 30
     - 5.962
     - 0
     - 5.962
   * - counters
     - ``u_label.beat_count``
     - 9
     - yes
     - 3
     - 20
     - 5.401
     - 0
     - 5.401
   * - counters
     - ``u_label.row_number``
     - 16
     - yes
     - 11
     - 164
     - 4.182
     - 0
     - 4.182
   * - thresholds
     - ``u_background.centre_row_min_area``
     - 12
     - no
     - 1
     - 0
     - 7.719
     - 0
     - 7.719
   * - thresholds
     - ``u_background.centre_thickness_threshold``
     - 8
     - no
     - 1
     - 0
     - 7.741
     - 0
     - 7.741
   * - thresholds
     - ``u_background.centre_zeff_threshold``
     - 8
     - no
     - 1
     - 0
     - 7.736
     - 0
     - 7.736
   * - thresholds
     - ``u_background.current_min_area``
     - 12
     - no
     - 1
     - 0
     - 7.737
     - 0
     - 7.737
   * - thresholds
     - ``u_background.current_thickness_threshold``
     - 8
     - no
     - 1
     - 0
     - 7.735
     - 0
     - 7.735
   * - thresholds
     - ``u_background.current_zeff_threshold``
     - 8
     - no
     - 1
     - 0
     - 7.746
     - 0
     - 7.746
   * - thresholds
     - ``u_background.u_detect.centre_min_area``
     - 12
     - no
     - 1
     - 0
     - 7.379
     - 0
     - 7.379
