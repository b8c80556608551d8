.. Written by scripts/duplication_table.py from the duplication stage's reports (make duplication-table).

Register duplication, 130 MHz grade
===================================

Criterion of the run: span over 1200.0 um, slack below 0.550 ns.

No register met the criterion, so no register was duplicated and the layout after the stage is the placed layout.

Sinks spanning more than 1200 um: 19 registers, the lowest slack among them 0.679 ns (``u_label.merge_valid$_DFF_PP0_``, fanout 275, span 1346 um).

Slack under 0.550 ns: 13 registers, the widest span among them 178 um (``u_label.u_label_ram.read_data[12]$_DFF_P_``, fanout 3, slack -0.861 ns).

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
     - 17
     - 0.931
     - 0
     - 0.931
   * - counters
     - ``u_background.align1_column``
     - 9
     - no
     - 3
     - 1049
     - 3.951
     - 0
     - 3.951
   * - counters
     - ``u_background.next_column``
     - 9
     - yes
     - 10
     - 102
     - 3.494
     - 0
     - 3.494
   * - counters
     - ``u_background.row_parity``
     - 1
     - yes
     - 2
     - 16
     - 6.492
     - 0
     - 6.492
   * - counters
     - ``u_background.rows_seen``
     - 3
     - yes
     - 4
     - 15
     - 6.247
     - 0
     - 6.247
   * - counters
     - ``u_coreg.align1_column``
     - 9
     - no
     - 3
     - 148
     - 5.509
     - 0
     - 5.509
   * - counters
     - ``u_coreg.next_column``
     - 9
     - yes
     - 8
     - 62
     - 4.655
     - 0
     - 4.655
   * - counters
     - ``u_coreg.rows_seen``
     - 2
     - yes
     - 3
     - 20
     - 6.210
     - 0
     - 6.210
   * - counters
     - ``u_input.column``
     - 9
     - yes
     - 6
     - 32
     - 4.959
     - 0
     - 4.959
   * - counters
     - ``u_label.beat_count``
     - 9
     - yes
     - 3
     - 17
     - 4.386
     - 0
     - 4.386
   * - counters
     - ``u_label.row_number``
     - 16
     - yes
     - 12
     - 310
     - 3.521
     - 0
     - 3.521
   * - thresholds
     - ``u_background.centre_row_min_area``
     - 12
     - no
     - 1
     - 0
     - 6.717
     - 0
     - 6.717
   * - thresholds
     - ``u_background.centre_thickness_threshold``
     - 8
     - no
     - 1
     - 0
     - 6.728
     - 0
     - 6.728
   * - thresholds
     - ``u_background.centre_zeff_threshold``
     - 8
     - no
     - 1
     - 0
     - 6.706
     - 0
     - 6.706
   * - thresholds
     - ``u_background.current_min_area``
     - 12
     - no
     - 1
     - 0
     - 6.719
     - 0
     - 6.719
   * - thresholds
     - ``u_background.current_thickness_threshold``
     - 8
     - no
     - 1
     - 0
     - 6.718
     - 0
     - 6.718
   * - thresholds
     - ``u_background.current_zeff_threshold``
     - 8
     - no
     - 1
     - 0
     - 6.726
     - 0
     - 6.726
   * - thresholds
     - ``u_background.u_detect.centre_min_area``
     - 12
     - no
     - 1
     - 0
     - 6.042
     - 0
     - 6.042
