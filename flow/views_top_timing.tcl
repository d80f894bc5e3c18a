# Port slack of the block's timing model at one corner, in a top level

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(BLOCK_LEF)
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_liberty $::env(MODEL_LIB)
set flow [file dirname [info script]]
read_verilog $flow/views_top.v
link_design korcula_rrx_top

# Reference arrivals of the flat block
set file [open $::env(FLAT_SLACK_FILE)]
foreach line [split [read $file] \n] {
    set fields [split $line \t]
    if {[lindex $fields 0] eq "clock"} {
        lassign $fields - clock pin early late
        set reference_arrival($clock,early) $early
        set reference_arrival($clock,late) $late
    }
}
close $file

source $flow/views_top.sdc
source $flow/port_slack.tcl
set out [open $::env(SLACK_FILE) w]
puts $out [join [list corner $::env(CORNER) model [file tail $::env(MODEL_LIB)]] \t]
write_port_slack $out
puts $out end
close $out
