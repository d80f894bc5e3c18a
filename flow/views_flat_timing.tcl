# Port slack of the flat block at one corner

foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design korcula_rrx
read_spef $::env(SPEF_FILE)

set ::clock_tree_built 1
source $::env(SDC_FILE)
source [file join [file dirname [info script]] port_slack.tcl]
set out [open $::env(SLACK_FILE) w]
puts $out [join [list corner $::env(CORNER) flat] \t]

# Reference arrivals
# The port delays count from the clock pin that at_mean_arrival picks, from its
# early arrival for hold and its late one for setup. The top session counts its
# budgets from the same two times. A written SDC has the pins typed in and
# needs none.
if {[llength [info commands at_mean_arrival]]} {
    foreach clock [all_clocks] {
        lassign [at_mean_arrival [get_name $clock]] - name - pin
        puts $out [join [list clock $name [get_full_name $pin] \
            [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]] \t]
    }
}

write_port_slack $out
puts $out end
close $out
