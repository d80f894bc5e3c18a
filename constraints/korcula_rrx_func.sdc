# Korcula-RRX functional mode

# Clocks
source [file join [file dirname [info script]] korcula_rrx_grade.tcl]
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_ring -period 26.04 [get_ports clk_ring]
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

# Scan held off
if {![info exists ::env(SCAN_EN_FREE)]} {
    # Functional mode holds scan_en low. The implementation flow sets
    # SCAN_EN_FREE and leaves it free, so that shift paths get hold repair too.
    set_case_analysis 0 [get_ports scan_en]
}

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set ring [at_mean_arrival clk_ring]

# clk_core: beat bus
set beat_ports [get_ports {beat_valid beat_data[*]}]
set_input_delay {*}$core -max 2.8 $beat_ports
set_input_delay {*}$core -min 0.0 $beat_ports

# clk_core: Ipatov result
set ipatov_ports [get_ports {ipatov_index[*] ipatov_amplitude[*]}]
set_input_delay {*}$core -max 3.15 $ipatov_ports
set_input_delay {*}$core -min 0.0 $ipatov_ports

# clk_core: report and readback
set ready_ports [get_ports {report_ready readback_ready}]
set_input_delay {*}$core -max 3.85 $ready_ports
set_input_delay {*}$core -min 0.0 $ready_ports
set stream_ports [get_ports {report_data[*] report_valid readback_data[*] readback_valid}]
set_output_delay {*}$core -max 3.85 $stream_ports
set_output_delay {*}$core -min 0.0 $stream_ports

# clk_core: reset and scan
set core_half [expr {0.5 * $core_period}]
set core_control [get_ports {rst_core_n scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$core -max $core_half $core_control
set_input_delay {*}$core -min 0.0 $core_control
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$core -max $core_half $core_scan_out
set_output_delay {*}$core -min 0.0 $core_scan_out

# clk_ring: register ring
set ring_inputs [get_ports {ring_in_data[*] ring_in_valid}]
set_input_delay {*}$ring -max 10.4 $ring_inputs
set_input_delay {*}$ring -min 0.0 $ring_inputs
set ring_outputs [get_ports {ring_out_data[*] ring_out_valid}]
set_output_delay {*}$ring -max 10.4 $ring_outputs
set_output_delay {*}$ring -min 0.0 $ring_outputs

# clk_ring: reset and scan
set ring_half [expr {0.5 * 26.04}]
set ring_control [get_ports {rst_ring_n scan_in[8]}]
set_input_delay {*}$ring -max $ring_half $ring_control
set_input_delay {*}$ring -min 0.0 $ring_control
set_output_delay {*}$ring -max $ring_half [get_ports {scan_out[8]}]
set_output_delay {*}$ring -min 0.0 [get_ports {scan_out[8]}]

# Crossings between clk_core and clk_ring
# The clocks are asynchronous and every crossing enters krx_sync or a
# handshake that holds its data stable. Setup from clk_core to clk_ring is
# bounded to one clk_core period to keep handshake bits close together.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ring]
# Same bound from clk_ring to clk_core, for the start request and the
# measurement registers that the core copies once the request is seen.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_core]
# Hold has no meaning across the asynchronous boundary, because the first
# synchronizer stage samples at any phase.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]
# Same reason from clk_ring to clk_core.
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]
