.. Written by scripts/duplication_table.py from the duplication stage's reports (make duplication-table).

Register duplication
====================

Criterion of the run: span over 1200.0 um, slack below 0.550 ns.

No register met the criterion, so no register was duplicated and the layout after the stage is the placed layout.

Sinks spanning more than 1200 um: 23 registers, the lowest slack among them 3.379 ns (``u_label.merge_survivor[3]$_DFF_P_``, fanout 257, span 1477 um).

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
     - 1.427
     - 0
     - 1.427
   * - counters
     - ``u_background.align1_column``
     - 9
     - no
     - 3
     - 1049
     - 5.357
     - 0
     - 5.357
   * - counters
     - ``u_background.next_column``
     - 9
     - yes
     - 9
     - 83
     - 4.872
     - 0
     - 4.872
   * - counters
     - ``u_background.row_parity``
     - 1
     - yes
     - 2
     - 11
     - 7.499
     - 0
     - 7.499
   * - counters
     - ``u_background.rows_seen``
     - 3
     - yes
     - 3
     - 26
     - 7.115
     - 0
     - 7.115
   * - counters
     - ``u_coreg.align1_column``
     - 9
     - no
     - 3
     - 155
     - 6.576
     - 0
     - 6.576
   * - counters
     - ``u_coreg.next_column``
     - 9
     - yes
     - 8
     - 57
     - 5.408
     - 0
     - 5.408
   * - counters
     - ``u_coreg.rows_seen``
     - 2
     - yes
     - 3
     - 35
     - 7.399
     - 0
     - 7.399
   * - counters
     - ``u_input.column``
     - 9
     - yes
     - 5
     - 20
     - 6.165
     - 0
     - 6.165
   * - counters
     - ``u_label.beat_count``
     - 9
     - yes
     - 3
     - 27
     - 5.369
     - 0
     - 5.369
   * - counters
     - ``u_label.row_number``
     - 16
     - yes
     - 11
     - 164
     - 4.376
     - 0
     - 4.376
   * - thresholds
     - ``u_background.centre_row_min_area``
     - 12
     - no
     - 1
     - 0
     - 7.724
     - 0
     - 7.724
   * - thresholds
     - ``u_background.centre_thickness_threshold``
     - 8
     - no
     - 1
     - 0
     - 7.669
     - 0
     - 7.669
   * - thresholds
     - ``u_background.centre_zeff_threshold``
     - 8
     - no
     - 1
     - 0
     - 7.728
     - 0
     - 7.728
   * - thresholds
     - ``u_background.current_min_area``
     - 12
     - no
     - 1
     - 0
     - 7.732
     - 0
     - 7.732
   * - thresholds
     - ``u_background.current_thickness_threshold``
     - 8
     - no
     - 1
     - 0
     - 7.627
     - 0
     - 7.627
   * - thresholds
     - ``u_background.current_zeff_threshold``
     - 8
     - no
     - 1
     - 0
     - 7.739
     - 0
     - 7.739
   * - thresholds
     - ``u_background.u_detect.centre_min_area``
     - 12
     - no
     - 1
     - 0
     - 7.244
     - 0
     - 7.244
