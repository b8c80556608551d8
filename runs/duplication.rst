.. Written by scripts/duplication_table.py from the duplication stage's reports (make duplication-table).

Register duplication, 115 MHz grade
===================================

Criterion of the run: span over 1200.0 um, slack below 0.550 ns.

No register met the criterion, so no register was duplicated and the layout after the stage is the placed layout.

Sinks spanning more than 1200 um: 23 registers, the lowest slack among them 0.946 ns (``u_label.merge_valid$_DFF_PP0_``, fanout 277, span 1407 um).

Slack under 0.550 ns: 5 registers, the widest span among them 163 um (``u_label.u_label_ram.read_data[9]$_DFF_P_``, fanout 2, slack 0.312 ns).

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
     - 1.265
     - 0
     - 1.265
   * - counters
     - ``u_background.align1_column``
     - 9
     - no
     - 3
     - 1087
     - 4.524
     - 0
     - 4.524
   * - counters
     - ``u_background.next_column``
     - 9
     - yes
     - 10
     - 108
     - 3.860
     - 0
     - 3.860
   * - counters
     - ``u_background.row_parity``
     - 1
     - yes
     - 2
     - 20
     - 7.493
     - 0
     - 7.493
   * - counters
     - ``u_background.rows_seen``
     - 3
     - yes
     - 3
     - 11
     - 7.202
     - 0
     - 7.202
   * - counters
     - ``u_coreg.align1_column``
     - 9
     - no
     - 3
     - 151
     - 6.307
     - 0
     - 6.307
   * - counters
     - ``u_coreg.next_column``
     - 9
     - yes
     - 8
     - 53
     - 5.593
     - 0
     - 5.593
   * - counters
     - ``u_coreg.rows_seen``
     - 2
     - yes
     - 3
     - 92
     - 7.304
     - 0
     - 7.304
   * - counters
     - ``u_input.column``
     - 9
     - yes
     - 5
     - 34
     - 5.981
     - 0
     - 5.981
   * - counters
     - ``u_label.beat_count``
     - 9
     - yes
     - 3
     - 20
     - 5.168
     - 0
     - 5.168
   * - counters
     - ``u_label.row_number``
     - 16
     - yes
     - 10
     - 170
     - 4.367
     - 0
     - 4.367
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
     - 7.675
     - 0
     - 7.675
   * - thresholds
     - ``u_background.current_min_area``
     - 12
     - no
     - 1
     - 0
     - 7.707
     - 0
     - 7.707
   * - thresholds
     - ``u_background.current_thickness_threshold``
     - 8
     - no
     - 1
     - 0
     - 7.728
     - 0
     - 7.728
   * - thresholds
     - ``u_background.current_zeff_threshold``
     - 8
     - no
     - 1
     - 0
     - 7.657
     - 0
     - 7.657
   * - thresholds
     - ``u_background.u_detect.centre_min_area``
     - 12
     - no
     - 1
     - 0
     - 7.290
     - 0
     - 7.290
