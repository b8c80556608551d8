.. Written by scripts/duplication_table.py from the duplication stage's reports (make duplication-table).

Register duplication
====================

Criterion of the run: span over 1200.0 um, slack below 0.550 ns.

No register met the criterion, so no register was duplicated and the layout after the stage is the placed layout.

Sinks spanning more than 1200 um: 17 registers, the lowest slack among them 2.607 ns (``u_label.merge_survivor[5]$_DFF_P_``, fanout 257, span 1414 um).

Slack under 0.550 ns: 1 register, the widest span among them 52 um (``u_label.u_label_ram.read_data[8]$_DFF_P_``, fanout 2, slack 0.503 ns).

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
     - 5
     - 1.387
     - 0
     - 1.387
   * - counters
     - ``u_background.align1_column``
     - 9
     - no
     - 3
     - 1052
     - 5.648
     - 0
     - 5.648
   * - counters
     - ``u_background.next_column``
     - 9
     - yes
     - 5
     - 33
     - 4.820
     - 0
     - 4.820
   * - counters
     - ``u_background.row_parity``
     - 1
     - yes
     - 2
     - 14
     - 7.500
     - 0
     - 7.500
   * - counters
     - ``u_background.rows_seen``
     - 3
     - yes
     - 4
     - 20
     - 7.164
     - 0
     - 7.164
   * - counters
     - ``u_coreg.align1_column``
     - 9
     - no
     - 2
     - 83
     - 6.553
     - 0
     - 6.553
   * - counters
     - ``u_coreg.next_column``
     - 9
     - yes
     - 5
     - 41
     - 5.512
     - 0
     - 5.512
   * - counters
     - ``u_coreg.rows_seen``
     - 2
     - yes
     - 2
     - 16
     - 7.274
     - 0
     - 7.274
   * - counters
     - ``u_input.column``
     - 9
     - yes
     - 4
     - 14
     - 5.752
     - 0
     - 5.752
   * - counters
     - ``u_label.beat_count``
     - 9
     - yes
     - 3
     - 23
     - 3.633
     - 0
     - 3.633
   * - counters
     - ``u_label.row_number``
     - 16
     - yes
     - 12
     - 150
     - 4.301
     - 0
     - 4.301
   * - thresholds
     - ``u_background.centre_row_min_area``
     - 12
     - no
     - 1
     - 0
     - 7.683
     - 0
     - 7.683
   * - thresholds
     - ``u_background.centre_thickness_threshold``
     - 8
     - no
     - 3
     - 18
     - 5.373
     - 0
     - 5.373
   * - thresholds
     - ``u_background.centre_zeff_threshold``
     - 8
     - no
     - 2
     - 23
     - 5.173
     - 0
     - 5.173
   * - thresholds
     - ``u_background.current_min_area``
     - 12
     - no
     - 1
     - 0
     - 7.700
     - 0
     - 7.700
   * - thresholds
     - ``u_background.current_thickness_threshold``
     - 8
     - no
     - 1
     - 0
     - 7.705
     - 0
     - 7.705
   * - thresholds
     - ``u_background.current_zeff_threshold``
     - 8
     - no
     - 1
     - 0
     - 7.712
     - 0
     - 7.712
   * - thresholds
     - ``u_background.u_detect.centre_min_area``
     - 12
     - no
     - 1
     - 0
     - 7.331
     - 0
     - 7.331
   * - thresholds
     - ``u_background.u_detect.row_thickness_threshold``
     - 8
     - no
     - 2
     - 10
     - 5.694
     - 0
     - 5.694
   * - thresholds
     - ``u_background.u_detect.row_zeff_threshold``
     - 8
     - no
     - 1
     - 0
     - 5.499
     - 0
     - 5.499
