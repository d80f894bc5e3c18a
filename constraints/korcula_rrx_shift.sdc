# Korcula-RRX scan shift mode

# Clocks
source [file join [file dirname [info script]] korcula_rrx_grade.tcl]
create_clock -name clk_core -period 40.0 [get_ports clk_core]
create_clock -name clk_ring -period 40.0 [get_ports clk_ring]
set_clock_uncertainty -setup 0.21 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]
set_clock_uncertainty -setup 0.78 [get_clocks clk_ring]
set_clock_uncertainty -hold 0.05 [get_clocks clk_ring]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Timing derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set ring [at_mean_arrival clk_ring]
set half [expr {0.5 * 40.0}]

# clk_core ports
# scan_en is timed here as a clk_core input at the shift period, with no case
# analysis, so that its buffer tree to every SE and clock gate enable is
# checked for setup and hold. The functional mode holds it low.
set core_inputs [get_ports {beat_valid beat_data[*] ipatov_index[*] ipatov_amplitude[*] report_ready readback_ready
    rst_core_n scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$core -max $half $core_inputs
set_input_delay {*}$core -min 0.0 $core_inputs
set core_outputs [get_ports {report_data[*] report_valid readback_data[*] readback_valid
    scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$core -max $half $core_outputs
set_output_delay {*}$core -min 0.0 $core_outputs

# clk_ring ports
set ring_inputs [get_ports {ring_in_data[*] ring_in_valid rst_ring_n scan_in[8]}]
set_input_delay {*}$ring -max $half $ring_inputs
set_input_delay {*}$ring -min 0.0 $ring_inputs
set ring_outputs [get_ports {ring_out_data[*] ring_out_valid scan_out[8]}]
set_output_delay {*}$ring -max $half $ring_outputs
set_output_delay {*}$ring -min 0.0 $ring_outputs

# scan_en feeds the chains of both clocks. The tester sets it up against each
# shift clock, so it has a budget from each. A launch that counts from one
# clock is bounded by one shift period at the registers of the other.
set_input_delay {*}$ring -max $half -add_delay [get_ports scan_en]
set_input_delay {*}$ring -min 0.0 -add_delay [get_ports scan_en]
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks clk_core] -through [get_ports scan_en] -to [get_clocks clk_ring]
# Same bound for the clk_ring launch into clk_core registers.
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks clk_ring] -through [get_ports scan_en] -to [get_clocks clk_core]

# Crossings between clk_core and clk_ring
# The clocks stay asynchronous in shift, and no chain mixes them. The only
# paths left between them run into clock gate enables, which are bounded to
# one clk_core functional period as in functional mode.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ring]
# Same bound from clk_ring to clk_core.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_core]
# Hold has no meaning across the asynchronous boundary, because the first
# synchronizer stage samples at any phase.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]
# Same reason from clk_ring to clk_core.
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]
