# CLOCKS
set core_period $functional_period
set ring_period 40.0
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# MODE
# Functional mode: every flop takes its functional input and the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]
# Functional mode: the flops' resets come through the reset synchronizers, not straight from the pins.
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] common.sdc]

# CORE PORTS (clk)
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set core_test_budget [expr {0.25 * $core_period}]

set_input_delay {*}$core_outside -max 3.5 [get_ports {hi_* lo_*}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {hi_* lo_*}]

set_output_delay {*}$core_outside -max 4.3 [get_ports px_*]
set_output_delay {*}$core_outside -min 0.0 [get_ports px_*]

set_input_delay {*}$core_outside -max 3.9 [get_ports blob_ready]
set_input_delay {*}$core_outside -min 0.0 [get_ports blob_ready]
set_output_delay {*}$core_outside -max 3.9 [get_ports {blob_data* blob_valid}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {blob_data* blob_valid}]

set_input_delay {*}$core_outside -max $core_test_budget [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_output_delay {*}$core_outside -max $core_test_budget [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]

# RING PORTS (ring_clk)
set ring_outside [at_mean_arrival ring_clk]
set ring_test_budget [expr {0.25 * $ring_period}]

set_input_delay {*}$ring_outside -max 16.0 [get_ports {ring_si ring_shift ring_update ring_capture}]
set_input_delay {*}$ring_outside -min 0.0 [get_ports {ring_si ring_shift ring_update ring_capture}]
set_output_delay {*}$ring_outside -max 16.0 [get_ports ring_so]
set_output_delay {*}$ring_outside -min 0.0 [get_ports ring_so]

set_input_delay {*}$ring_outside -max $ring_test_budget [get_ports {scan_in[8]}]
set_input_delay {*}$ring_outside -min 0.0 [get_ports {scan_in[8]}]
set_output_delay {*}$ring_outside -max $ring_test_budget [get_ports {scan_out[8]}]
set_output_delay {*}$ring_outside -min 0.0 [get_ports {scan_out[8]}]

# RESETS
# rst_n and ring_rst_n are asserted asynchronously and released through two-stage synchronizers, so they carry no
# clock. Their paths are held to one core period, the specification's bound for asynchronous inputs, so that an
# assertion reaches every synchronizer within a cycle.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
# The asynchronous resets have no launching edge, so they have no hold relation either
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
