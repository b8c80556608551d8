# CLOCKS
set core_period 40.0
set ring_period 40.0
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# MODE
# Scan shift: every flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]
# Scan shift: the reset synchronizers are bypassed, so the reset pins drive the flops directly.
set_case_analysis 1 [get_ports test_mode]
# Scan shift: both resets are held inactive by the tester, so no flop is cleared while the chains move.
set_case_analysis 1 [get_ports {rst_n ring_rst_n}]

source [file join [file dirname [info script]] common.sdc]

# CORE PORTS (clk)
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set core_budget [expr {0.25 * $core_period}]

set_input_delay {*}$core_outside -max $core_budget [get_ports {hi_* lo_* blob_ready scan_en test_mode rst_n scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {hi_* lo_* blob_ready scan_en test_mode rst_n scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_output_delay {*}$core_outside -max $core_budget [get_ports {px_* blob_data* blob_valid scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {px_* blob_data* blob_valid scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]

# RING PORTS (ring_clk)
set ring_outside [at_mean_arrival ring_clk]
set ring_budget [expr {0.25 * $ring_period}]

set_input_delay {*}$ring_outside -max $ring_budget [get_ports {ring_si ring_shift ring_update ring_capture ring_rst_n scan_in[8]}]
set_input_delay {*}$ring_outside -min 0.0 [get_ports {ring_si ring_shift ring_update ring_capture ring_rst_n scan_in[8]}]
set_output_delay {*}$ring_outside -max $ring_budget [get_ports {ring_so scan_out[8]}]
set_output_delay {*}$ring_outside -min 0.0 [get_ports {ring_so scan_out[8]}]
