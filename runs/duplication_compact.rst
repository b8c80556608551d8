.. Written by scripts/duplication_table.py from the duplication stage's reports (make duplication-table).

Register duplication, compact level of the 115 MHz grade
========================================================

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
     - 280
     - 1311
     - 0.422
     - 0
     - 0.422
     - has one direct sink once its buffers are gone

Sinks spanning more than 1200 um: 10 registers, the lowest slack among them 0.422 ns (``u_label.merge_valid$_DFF_PP0_``, fanout 280, span 1311 um).

Slack under 0.550 ns: 6 registers, the widest span among them 1311 um (``u_label.merge_valid$_DFF_PP0_``, fanout 280, slack 0.422 ns).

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
     - 4
     - 1.294
     - 0
     - 1.294
   * - counters
     - ``u_background.align1_column``
     - 9
     - no
     - 3
     - 759
     - 5.381
     - 0
     - 5.381
   * - counters
     - ``u_background.next_column``
     - 9
     - yes
     - 11
     - 53
     - 5.169
     - 0
     - 5.169
   * - counters
     - ``u_background.row_parity``
     - 1
     - yes
     - 2
     - 20
     - 7.502
     - 0
     - 7.502
   * - counters
     - ``u_background.rows_seen``
     - 3
     - yes
     - 4
     - 16
     - 7.198
     - 0
     - 7.198
   * - counters
     - ``u_coreg.align1_column``
     - 9
     - no
     - 3
     - 96
     - 6.614
     - 0
     - 6.614
   * - counters
     - ``u_coreg.next_column``
     - 9
     - yes
     - 7
     - 53
     - 5.581
     - 0
     - 5.581
   * - counters
     - ``u_coreg.rows_seen``
     - 2
     - yes
     - 3
     - 13
     - 7.260
     - 0
     - 7.260
   * - counters
     - ``u_input.column``
     - 9
     - yes
     - 5
     - 16
     - 6.205
     - 0
     - 6.205
   * - counters
     - ``u_label.beat_count``
     - 9
     - yes
     - 3
     - 23
     - 5.425
     - 0
     - 5.425
   * - counters
     - ``u_label.row_number``
     - 16
     - yes
     - 11
     - 155
     - 4.174
     - 0
     - 4.174
   * - thresholds
     - ``u_background.centre_row_min_area``
     - 12
     - no
     - 1
     - 0
     - 7.745
     - 0
     - 7.745
   * - thresholds
     - ``u_background.centre_thickness_threshold``
     - 8
     - no
     - 1
     - 0
     - 7.739
     - 0
     - 7.739
   * - thresholds
     - ``u_background.centre_zeff_threshold``
     - 8
     - no
     - 1
     - 0
     - 7.737
     - 0
     - 7.737
   * - thresholds
     - ``u_background.current_min_area``
     - 12
     - no
     - 1
     - 0
     - 7.740
     - 0
     - 7.740
   * - thresholds
     - ``u_background.current_thickness_threshold``
     - 8
     - no
     - 1
     - 0
     - 7.741
     - 0
     - 7.741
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
     - 7.484
     - 0
     - 7.484
