.. Written by scripts/duplication_table.py from the duplication stage's reports (make duplication-table).

Register duplication, 115 MHz grade
===================================

Criterion of the run: span over 1200.0 um, slack below 0.550 ns.

No register met the criterion, so no register was duplicated and the layout after the stage is the placed layout.

Sinks spanning more than 1200 um: 23 registers, the lowest slack among them 1.018 ns (``u_label.merge_valid$_DFF_PP0_``, fanout 279, span 1291 um).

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
     - 32
     - 1.318
     - 0
     - 1.318
   * - counters
     - ``u_background.align1_column``
     - 9
     - no
     - 3
     - 1049
     - 4.399
     - 0
     - 4.399
   * - counters
     - ``u_background.next_column``
     - 9
     - yes
     - 9
     - 98
     - 4.141
     - 0
     - 4.141
   * - counters
     - ``u_background.row_parity``
     - 1
     - yes
     - 2
     - 10
     - 7.498
     - 0
     - 7.498
   * - counters
     - ``u_background.rows_seen``
     - 3
     - yes
     - 4
     - 24
     - 7.093
     - 0
     - 7.093
   * - counters
     - ``u_coreg.align1_column``
     - 9
     - no
     - 3
     - 154
     - 6.611
     - 0
     - 6.611
   * - counters
     - ``u_coreg.next_column``
     - 9
     - yes
     - 9
     - 41
     - 5.478
     - 0
     - 5.478
   * - counters
     - ``u_coreg.rows_seen``
     - 2
     - yes
     - 3
     - 24
     - 7.255
     - 0
     - 7.255
   * - counters
     - ``u_input.column``
     - 9
     - yes
     - 4
     - 25
     - 6.111
     - 0
     - 6.111
   * - counters
     - ``u_label.beat_count``
     - 9
     - yes
     - 3
     - 25
     - 5.177
     - 0
     - 5.177
   * - counters
     - ``u_label.row_number``
     - 16
     - yes
     - 10
     - 178
     - 4.338
     - 0
     - 4.338
   * - thresholds
     - ``u_background.centre_row_min_area``
     - 12
     - no
     - 1
     - 0
     - 7.738
     - 0
     - 7.738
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
     - 7.724
     - 0
     - 7.724
   * - thresholds
     - ``u_background.current_min_area``
     - 12
     - no
     - 1
     - 0
     - 7.723
     - 0
     - 7.723
   * - thresholds
     - ``u_background.current_thickness_threshold``
     - 8
     - no
     - 1
     - 0
     - 7.722
     - 0
     - 7.722
   * - thresholds
     - ``u_background.current_zeff_threshold``
     - 8
     - no
     - 1
     - 0
     - 7.742
     - 0
     - 7.742
   * - thresholds
     - ``u_background.u_detect.centre_min_area``
     - 12
     - no
     - 1
     - 0
     - 6.863
     - 0
     - 6.863
