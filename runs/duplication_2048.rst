.. Written by scripts/duplication_table.py from the duplication stage's reports (make duplication-table).

Register duplication, 2,048-pixel derivative
============================================

Criterion of the run: span over 1200.0 um, slack below 0.550 ns.

No register met the criterion, so no register was duplicated and the layout after the stage is the placed layout.

Sinks spanning more than 1200 um: 10 registers, the lowest slack among them 0.880 ns (``u_label.merge_valid$_DFF_PP0_``, fanout 278, span 1408 um).

Slack under 0.550 ns: 9 registers, the widest span among them 573 um (``u_coreg.pair_valid$_DFF_PP0_``, fanout 7, slack 0.449 ns).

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
     - 0.767
     - 0
     - 0.767
   * - counters
     - ``u_background.align1_column``
     - 10
     - no
     - 3
     - 760
     - 5.330
     - 0
     - 5.330
   * - counters
     - ``u_background.next_column``
     - 10
     - yes
     - 9
     - 78
     - 4.934
     - 0
     - 4.934
   * - counters
     - ``u_background.row_parity``
     - 1
     - yes
     - 2
     - 11
     - 7.498
     - 0
     - 7.498
   * - counters
     - ``u_background.rows_seen``
     - 3
     - yes
     - 4
     - 34
     - 7.228
     - 0
     - 7.228
   * - counters
     - ``u_coreg.align1_column``
     - 10
     - no
     - 3
     - 96
     - 6.497
     - 0
     - 6.497
   * - counters
     - ``u_coreg.next_column``
     - 10
     - yes
     - 7
     - 63
     - 5.198
     - 0
     - 5.198
   * - counters
     - ``u_coreg.rows_seen``
     - 2
     - yes
     - 3
     - 28
     - 7.205
     - 0
     - 7.205
   * - counters
     - ``u_input.column``
     - 10
     - yes
     - 4
     - 27
     - 6.186
     - 0
     - 6.186
   * - counters
     - ``u_label.beat_count``
     - 10
     - yes
     - 2
     - 14
     - 5.186
     - 0
     - 5.186
   * - counters
     - ``u_label.row_number``
     - 15
     - yes
     - 11
     - 150
     - 4.054
     - 0
     - 4.054
   * - counters
     - ``u_label.u_table_ram.column_word``
     - 2
     - no
     - 5
     - 208
     - 4.244
     - 0
     - 4.244
   * - thresholds
     - ``u_background.centre_row_min_area``
     - 12
     - no
     - 1
     - 0
     - 7.742
     - 0
     - 7.742
   * - thresholds
     - ``u_background.centre_thickness_threshold``
     - 8
     - no
     - 1
     - 0
     - 7.742
     - 0
     - 7.742
   * - thresholds
     - ``u_background.centre_zeff_threshold``
     - 8
     - no
     - 1
     - 0
     - 7.735
     - 0
     - 7.735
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
     - 7.739
     - 0
     - 7.739
   * - thresholds
     - ``u_background.current_zeff_threshold``
     - 8
     - no
     - 1
     - 0
     - 7.741
     - 0
     - 7.741
   * - thresholds
     - ``u_background.u_detect.centre_min_area``
     - 12
     - no
     - 1
     - 0
     - 7.401
     - 0
     - 7.401
