# scan_en at every SE and SCE pin, one corner, shift mode

foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design korcula_rrx
read_spef $::env(SPEF_FILE)

set ::clock_tree_built 1
source $::env(SDC_FILE)

# Checks from scan_en
report_checks -from [get_ports scan_en] -path_delay max -format end -group_path_count 3
report_checks -from [get_ports scan_en] -path_delay min -format end -group_path_count 3
report_checks -from [get_ports scan_en] -path_delay max -fields {slew cap fanout} -digits 3

# Arrival and slew at the enables
# Pin arrivals are read after the reports above, which bring the timing up to date.
set sinks [get_pins -hierarchical -filter "name == SCE"]
if {![llength $sinks]} {
    error "scan_en timing: no SCE pin found"
}
set latest 0.0
set earliest 1e9
set slowest 0.0
foreach pin $sinks {
    set latest [expr {max($latest, [get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
    set earliest [expr {min($earliest, [get_property $pin arrival_min_rise], [get_property $pin arrival_min_fall])}]
    set slowest [expr {max($slowest, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}
puts [format "scan_en: %d SCE pins, arrival %.3f to %.3f ns, largest slew %.3f ns" [llength $sinks] $earliest $latest $slowest]

