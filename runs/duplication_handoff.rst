.. Written by scripts/duplication_table.py from the duplication stage's reports (make duplication-table).

Register duplication, hand-off level of the 115 MHz grade
=========================================================

Criterion of the run: span over 1200.0 um, slack below 0.550 ns.

No register met the criterion, so no register was duplicated and the layout after the stage is the placed layout.

Sinks spanning more than 1200 um: 20 registers, the lowest slack among them 3.314 ns (``u_label.merge_survivor[5]$_DFF_P_``, fanout 257, span 1338 um).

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
     - 1.432
     - 0
     - 1.432
   * - counters
     - ``u_background.align1_column``
     - 9
     - no
     - 3
     - 1098
     - 4.975
     - 0
     - 4.975
   * - counters
     - ``u_background.next_column``
     - 9
     - yes
     - 10
     - 78
     - 4.571
     - 0
     - 4.571
   * - counters
     - ``u_background.row_parity``
     - 1
     - yes
     - 2
     - 15
     - 7.524
     - 0
     - 7.524
   * - counters
     - ``u_background.rows_seen``
     - 3
     - yes
     - 3
     - 20
     - 7.245
     - 0
     - 7.245
   * - counters
     - ``u_coreg.align1_column``
     - 9
     - no
     - 3
     - 104
     - 6.479
     - 0
     - 6.479
   * - counters
     - ``u_coreg.next_column``
     - 9
     - yes
     - 8
     - 46
     - 5.721
     - 0
     - 5.721
   * - counters
     - ``u_coreg.rows_seen``
     - 2
     - yes
     - 3
     - 24
     - 7.212
     - 0
     - 7.212
   * - counters
     - ``u_input.column``
     - 9
     - yes
     - 6
     - 24
     - 5.934
     - 0
     - 5.934
   * - counters
     - ``u_label.beat_count``
     - 9
     - yes
     - 3
     - 22
     - 5.350
     - 0
     - 5.350
   * - counters
     - ``u_label.row_number``
     - 16
     - yes
     - 11
     - 139
     - 4.066
     - 0
     - 4.066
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
     - 7.735
     - 0
     - 7.735
   * - thresholds
     - ``u_background.centre_zeff_threshold``
     - 8
     - no
     - 1
     - 0
     - 7.719
     - 0
     - 7.719
   * - thresholds
     - ``u_background.current_min_area``
     - 12
     - no
     - 1
     - 0
     - 7.705
     - 0
     - 7.705
   * - thresholds
     - ``u_background.current_thickness_threshold``
     - 8
     - no
     - 1
     - 0
     - 7.730
     - 0
     - 7.730
   * - thresholds
     - ``u_background.current_zeff_threshold``
     - 8
     - no
     - 1
     - 0
     - 7.725
     - 0
     - 7.725
   * - thresholds
     - ``u_background.u_detect.centre_min_area``
     - 12
     - no
     - 1
     - 0
     - 7.155
     - 0
     - 7.155
