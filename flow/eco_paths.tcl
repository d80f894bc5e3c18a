# Slack of the worst setup and hold path through each net that a metal-only
# change rewired, at one corner, one grade and one mode

foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design korcula_rrx
read_spef $::env(SPEF_FILE)
set ::clock_tree_built 1
source $::env(SDC_FILE)
set_propagated_clock [all_clocks]

set file [open $::env(CHANGED_NETS)]
set names [split [string trim [read $file]] "\n"]
close $file
set label "$::env(LABEL) $::env(GRADE) $::env(MODE) $::env(CORNER)"
foreach name $names {
    set net [get_nets -quiet [string map {\\ ""} $name]]
    if {$net eq ""} {
        if {$::env(LABEL) eq "start"} {
            puts "eco path: $label [string map {\\ ""} $name] is not in this netlist"
            continue
        }
        error "eco paths: no net $name in the netlist"
    }
    foreach {check kind} {setup max hold min} {
        set path [find_timing_paths -through $net -path_delay $kind]
        if {$path eq ""} {
            puts "eco path: $label $check [get_full_name $net] carries no timed path"
            continue
        }
        puts [format "eco path: %s %s %s slack %.3f ns from %s to %s" $label $check [get_full_name $net] \
            [get_property $path slack] [get_full_name [get_property $path startpoint]] \
            [get_full_name [get_property $path endpoint]]]
        report_checks -through $net -path_delay $kind -fields {capacitance slew} -digits 3
    }
}
