.. Written by scripts/duplication_table.py from the duplication stage's reports (make duplication-table).

Register duplication, compact level of the 115 MHz grade
========================================================

Criterion of the run: span over 1200.0 um, slack below 0.550 ns.

No register met the criterion, so no register was duplicated and the layout after the stage is the placed layout.

Sinks spanning more than 1200 um: 9 registers, the lowest slack among them 2.990 ns (``u_label.merge_survivor[0]$_DFF_P_``, fanout 257, span 1371 um).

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
     - 1.603
     - 0
     - 1.603
   * - counters
     - ``u_background.align1_column``
     - 9
     - no
     - 3
     - 804
     - 5.394
     - 0
     - 5.394
   * - counters
     - ``u_background.next_column``
     - 9
     - yes
     - 10
     - 122
     - 5.045
     - 0
     - 5.045
   * - counters
     - ``u_background.row_parity``
     - 1
     - yes
     - 2
     - 77
     - 7.414
     - 0
     - 7.414
   * - counters
     - ``u_background.rows_seen``
     - 3
     - yes
     - 3
     - 54
     - 7.117
     - 0
     - 7.117
   * - counters
     - ``u_coreg.align1_column``
     - 9
     - no
     - 3
     - 119
     - 6.486
     - 0
     - 6.486
   * - counters
     - ``u_coreg.next_column``
     - 9
     - yes
     - 8
     - 53
     - 5.412
     - 0
     - 5.412
   * - counters
     - ``u_coreg.rows_seen``
     - 2
     - yes
     - 3
     - 31
     - 7.240
     - 0
     - 7.240
   * - counters
     - ``u_input.column``
     - 9
     - yes
     - 6
     - 26
     - 5.884
     - 0
     - 5.884
   * - counters
     - ``u_label.beat_count``
     - 9
     - yes
     - 3
     - 23
     - 5.267
     - 0
     - 5.267
   * - counters
     - ``u_label.row_number``
     - 16
     - yes
     - 11
     - 183
     - 4.559
     - 0
     - 4.559
   * - thresholds
     - ``u_background.centre_row_min_area``
     - 12
     - no
     - 1
     - 0
     - 7.715
     - 0
     - 7.715
   * - thresholds
     - ``u_background.centre_thickness_threshold``
     - 8
     - no
     - 1
     - 0
     - 7.728
     - 0
     - 7.728
   * - thresholds
     - ``u_background.centre_zeff_threshold``
     - 8
     - no
     - 1
     - 0
     - 7.743
     - 0
     - 7.743
   * - thresholds
     - ``u_background.current_min_area``
     - 12
     - no
     - 1
     - 0
     - 7.741
     - 0
     - 7.741
   * - thresholds
     - ``u_background.current_thickness_threshold``
     - 8
     - no
     - 1
     - 0
     - 7.725
     - 0
     - 7.725
   * - thresholds
     - ``u_background.current_zeff_threshold``
     - 8
     - no
     - 1
     - 0
     - 7.740
     - 0
     - 7.740
   * - thresholds
     - ``u_background.u_detect.centre_min_area``
     - 12
     - no
     - 1
     - 0
     - 7.436
     - 0
     - 7.436
