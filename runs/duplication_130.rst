.. Written by scripts/duplication_table.py from the duplication stage's reports (make duplication-table).

Register duplication, 130 MHz grade
===================================

Criterion of the run: span over 1200.0 um, slack below 0.550 ns.

.. list-table::
   :header-rows: 1

   * - Register
     - Logical fanout
     - Sink span (um)
     - Slack before (ns)
     - Copies
     - Slack after (ns)
     - Not copied because
   * - ``u_label.merge_valid$_DFF_PP0_``
     - 277
     - 1213
     - 0.397
     - 0
     - 0.397
     - has one direct sink once its buffers are gone

Sinks spanning more than 1200 um: 27 registers, the lowest slack among them 0.397 ns (``u_label.merge_valid$_DFF_PP0_``, fanout 277, span 1213 um).

Slack under 0.550 ns: 23 registers, the widest span among them 1213 um (``u_label.merge_valid$_DFF_PP0_``, fanout 277, slack 0.397 ns).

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
     - 3
     - 0.883
     - 0
     - 0.883
   * - counters
     - ``u_background.align1_column``
     - 9
     - no
     - 3
     - 1172
     - 3.271
     - 0
     - 3.271
   * - counters
     - ``u_background.next_column``
     - 9
     - yes
     - 10
     - 66
     - 1.773
     - 0
     - 1.773
   * - counters
     - ``u_background.row_parity``
     - 1
     - yes
     - 2
     - 12
     - 6.511
     - 0
     - 6.511
   * - counters
     - ``u_background.rows_seen``
     - 3
     - yes
     - 4
     - 29
     - 6.195
     - 0
     - 6.195
   * - counters
     - ``u_coreg.align1_column``
     - 9
     - no
     - 3
     - 145
     - 5.552
     - 0
     - 5.552
   * - counters
     - ``u_coreg.next_column``
     - 9
     - yes
     - 7
     - 54
     - 4.569
     - 0
     - 4.569
   * - counters
     - ``u_coreg.rows_seen``
     - 2
     - yes
     - 3
     - 30
     - 6.201
     - 0
     - 6.201
   * - counters
     - ``u_input.column``
     - 9
     - yes
     - 4
     - 15
     - 5.289
     - 0
     - 5.289
   * - counters
     - ``u_label.beat_count``
     - 9
     - yes
     - 3
     - 21
     - 4.371
     - 0
     - 4.371
   * - counters
     - ``u_label.row_number``
     - 16
     - yes
     - 11
     - 203
     - 3.309
     - 0
     - 3.309
   * - thresholds
     - ``u_background.centre_row_min_area``
     - 12
     - no
     - 1
     - 0
     - 6.706
     - 0
     - 6.706
   * - thresholds
     - ``u_background.centre_thickness_threshold``
     - 8
     - no
     - 1
     - 0
     - 6.663
     - 0
     - 6.663
   * - thresholds
     - ``u_background.centre_zeff_threshold``
     - 8
     - no
     - 1
     - 0
     - 6.683
     - 0
     - 6.683
   * - thresholds
     - ``u_background.current_min_area``
     - 12
     - no
     - 1
     - 0
     - 6.703
     - 0
     - 6.703
   * - thresholds
     - ``u_background.current_thickness_threshold``
     - 8
     - no
     - 1
     - 0
     - 6.691
     - 0
     - 6.691
   * - thresholds
     - ``u_background.current_zeff_threshold``
     - 8
     - no
     - 1
     - 0
     - 6.651
     - 0
     - 6.651
   * - thresholds
     - ``u_background.u_detect.centre_min_area``
     - 12
     - no
     - 1
     - 0
     - 6.154
     - 0
     - 6.154
