.. Written by scripts/duplication_table.py from the duplication stage's reports (make duplication-table).

Register duplication, 2,048-pixel derivative
============================================

Criterion of the run: span over 1200.0 um, slack below 0.650 ns.

No register met the criterion, so no register was duplicated and the layout after the stage is the placed layout.

Sinks spanning more than 1200 um: 9 registers, the lowest slack among them 0.684 ns (``u_label.merge_valid$_DFF_PP0_``, fanout 278, span 1443 um).

Slack under 0.650 ns: 26 registers, the widest span among them 543 um (``u_coreg.pair_valid$_DFF_PP0_``, fanout 7, slack 0.551 ns).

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
     - 1.119
     - 0
     - 1.119
   * - counters
     - ``u_background.align1_column``
     - 10
     - no
     - 3
     - 767
     - 5.300
     - 0
     - 5.300
   * - counters
     - ``u_background.next_column``
     - 10
     - yes
     - 10
     - 81
     - 4.608
     - 0
     - 4.608
   * - counters
     - ``u_background.row_parity``
     - 1
     - yes
     - 2
     - 22
     - 7.510
     - 0
     - 7.510
   * - counters
     - ``u_background.rows_seen``
     - 3
     - yes
     - 4
     - 18
     - 7.205
     - 0
     - 7.205
   * - counters
     - ``u_coreg.align1_column``
     - 10
     - no
     - 3
     - 105
     - 6.691
     - 0
     - 6.691
   * - counters
     - ``u_coreg.next_column``
     - 10
     - yes
     - 7
     - 49
     - 5.094
     - 0
     - 5.094
   * - counters
     - ``u_coreg.rows_seen``
     - 2
     - yes
     - 3
     - 32
     - 7.266
     - 0
     - 7.266
   * - counters
     - ``u_input.column``
     - 10
     - yes
     - 7
     - 20
     - 6.208
     - 0
     - 6.208
   * - counters
     - ``u_label.beat_count``
     - 10
     - yes
     - 3
     - 19
     - 4.742
     - 0
     - 4.742
   * - counters
     - ``u_label.row_number``
     - 15
     - yes
     - 11
     - 143
     - 4.614
     - 0
     - 4.614
   * - counters
     - ``u_label.u_table_ram.column_word``
     - 2
     - no
     - 5
     - 183
     - 5.284
     - 0
     - 5.284
   * - thresholds
     - ``u_background.centre_row_min_area``
     - 12
     - no
     - 1
     - 0
     - 7.735
     - 0
     - 7.735
   * - thresholds
     - ``u_background.centre_thickness_threshold``
     - 8
     - no
     - 1
     - 0
     - 7.737
     - 0
     - 7.737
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
     - 7.738
     - 0
     - 7.738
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
     - 7.135
     - 0
     - 7.135
