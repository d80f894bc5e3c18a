# Slack of the worst path through each net that a metal-only change rewired,
# at one corner and one grade

foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design korcula_rrx
read_spef $::env(SPEF_FILE)
set ::clock_tree_built 1
source $::env(SDC_FILE)
set_propagated_clock [all_clocks]

set kind [expr {$::env(CHECK) eq "setup" ? "max" : "min"}]
set file [open $::env(CHANGED_NETS)]
set names [split [string trim [read $file]] "\n"]
close $file
foreach name $names {
    set net [get_nets -quiet [string map {\\ ""} $name]]
    if {$net eq ""} {
        error "eco paths: no net $name in the netlist"
    }
    set path [find_timing_paths -through $net -path_delay $kind]
    if {$path eq ""} {
        puts "eco path: $::env(GRADE) $::env(CORNER) $::env(CHECK) [get_full_name $net] carries no timed path"
        continue
    }
    puts [format "eco path: %s %s %s %s slack %.3f ns from %s to %s" $::env(GRADE) $::env(CORNER) $::env(CHECK) \
        [get_full_name $net] [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    report_checks -through $net -path_delay $kind -fields {capacitance slew} -digits 3
}
