.. Written by scripts/duplication_table.py from the duplication stage's reports (make duplication-table).

Register duplication, hand-off level of the 115 MHz grade
=========================================================

Criterion of the run: span over 1200.0 um, slack below 0.550 ns.

No register met the criterion, so no register was duplicated and the layout after the stage is the placed layout.

Sinks spanning more than 1200 um: 23 registers, the lowest slack among them 0.891 ns (``u_label.merge_valid$_DFF_PP0_``, fanout 280, span 1235 um).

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
     - 143
     - 1.535
     - 0
     - 1.535
   * - counters
     - ``u_background.align1_column``
     - 9
     - no
     - 3
     - 1125
     - 4.584
     - 0
     - 4.584
   * - counters
     - ``u_background.next_column``
     - 9
     - yes
     - 11
     - 96
     - 4.022
     - 0
     - 4.022
   * - counters
     - ``u_background.row_parity``
     - 1
     - yes
     - 2
     - 38
     - 7.482
     - 0
     - 7.482
   * - counters
     - ``u_background.rows_seen``
     - 3
     - yes
     - 4
     - 34
     - 7.160
     - 0
     - 7.160
   * - counters
     - ``u_coreg.align1_column``
     - 9
     - no
     - 3
     - 108
     - 6.651
     - 0
     - 6.651
   * - counters
     - ``u_coreg.next_column``
     - 9
     - yes
     - 7
     - 58
     - 5.593
     - 0
     - 5.593
   * - counters
     - ``u_coreg.rows_seen``
     - 2
     - yes
     - 3
     - 20
     - 7.291
     - 0
     - 7.291
   * - counters
     - ``u_input.column``
     - 9
     - yes
     - 5
     - 18
     - 6.151
     - 0
     - 6.151
   * - counters
     - ``u_label.beat_count``
     - 9
     - yes
     - 3
     - 17
     - 5.427
     - 0
     - 5.427
   * - counters
     - ``u_label.row_number``
     - 16
     - yes
     - 11
     - 193
     - 4.165
     - 0
     - 4.165
   * - thresholds
     - ``u_background.centre_row_min_area``
     - 12
     - no
     - 1
     - 0
     - 7.638
     - 0
     - 7.638
   * - thresholds
     - ``u_background.centre_thickness_threshold``
     - 8
     - no
     - 1
     - 0
     - 7.703
     - 0
     - 7.703
   * - thresholds
     - ``u_background.centre_zeff_threshold``
     - 8
     - no
     - 1
     - 0
     - 7.745
     - 0
     - 7.745
   * - thresholds
     - ``u_background.current_min_area``
     - 12
     - no
     - 1
     - 0
     - 7.632
     - 0
     - 7.632
   * - thresholds
     - ``u_background.current_thickness_threshold``
     - 8
     - no
     - 1
     - 0
     - 7.726
     - 0
     - 7.726
   * - thresholds
     - ``u_background.current_zeff_threshold``
     - 8
     - no
     - 1
     - 0
     - 7.737
     - 0
     - 7.737
   * - thresholds
     - ``u_background.u_detect.centre_min_area``
     - 12
     - no
     - 1
     - 0
     - 7.239
     - 0
     - 7.239
