# Korcula-RRX port budgets at the top, against the timing model
# The budgets count from the block's reference register, as in
# constraints/korcula_rrx_func.sdc. Its early and late clock arrival at this
# corner are in reference_arrival(CLOCK,early) and reference_arrival(CLOCK,late).

# Clocks
source [file join [file dirname [info script]] .. constraints korcula_rrx_grade.tcl]
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_ring -period 26.04 [get_ports clk_ring]
set_clock_uncertainty -setup 0.21 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]
set_clock_uncertainty -setup 0.78 [get_clocks clk_ring]
set_clock_uncertainty -hold 0.05 [get_clocks clk_ring]
set_propagated_clock [all_clocks]

# Timing derates
# The model already holds the block's derates, so its own cell is set back to 1.
# Derated twice, the outputs read 0.2 ns worse at the slow corner.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set model_cell [get_lib_cells */korcula_rrx]
if {[llength $model_cell] != 1} {
    error "views_top.sdc: no single library cell korcula_rrx to take the derates off"
}
set_timing_derate -early 1.0 -cell_delay $model_cell
set_timing_derate -late 1.0 -cell_delay $model_cell

# Scan held off
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Budgets from the reference arrival
# Setup counts from the late arrival and hold from the early one, as the
# block's SDC does through -reference_pin.
proc input_budget {clock max ports} {
    set_input_delay -clock $clock -max [expr {$max + $::reference_arrival($clock,late)}] $ports
    set_input_delay -clock $clock -min $::reference_arrival($clock,early) $ports
}

proc output_budget {clock max ports} {
    set_output_delay -clock $clock -max [expr {$max - $::reference_arrival($clock,late)}] $ports
    set_output_delay -clock $clock -min [expr {-$::reference_arrival($clock,early)}] $ports
}

# clk_core: beat bus, Ipatov result, report and readback
input_budget clk_core 2.8 [get_ports {beat_valid beat_data[*]}]
input_budget clk_core 3.15 [get_ports {ipatov_index[*] ipatov_amplitude[*]}]
input_budget clk_core 3.85 [get_ports {report_ready readback_ready}]
output_budget clk_core 3.85 [get_ports {report_data[*] report_valid readback_data[*] readback_valid}]

# clk_core: reset and scan
set core_half [expr {0.5 * $core_period}]
input_budget clk_core $core_half [get_ports {rst_core_n scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
output_budget clk_core $core_half [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]

# clk_ring: register ring, reset and scan
input_budget clk_ring 10.4 [get_ports {ring_in_data[*] ring_in_valid}]
output_budget clk_ring 10.4 [get_ports {ring_out_data[*] ring_out_valid}]
set ring_half [expr {0.5 * 26.04}]
input_budget clk_ring $ring_half [get_ports {rst_ring_n scan_in[8]}]
output_budget clk_ring $ring_half [get_ports {scan_out[8]}]
