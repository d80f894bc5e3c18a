# Slew, activity and power at the pins of one register, at the typical corner

foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_def $::env(DEF_FILE)
set ::clock_tree_built 1
source $::env(SDC_FILE)
read_spef $::env(SPEF_FILE)

# The register keeps its RTL name with the cell's suffix ($_DFF_P_), and the
# brackets in it would read as a pattern, so the cell is found by its prefix.
set register $::env(REGISTER)
set inst ""
foreach cell [get_cells *] {
    if {[string first "$register\$_" [get_full_name $cell]] == 0} {
        set inst $cell
        break
    }
}
if {$inst eq ""} {
    puts "power instance: no register $register"
    exit 1
}
puts "[get_full_name $inst] [get_property $inst ref_name]"

set scene [sta::cmd_scene]
foreach {label saif} $::env(ACTIVITY) {
    read_saif -scope korcula_rrx_tb/dut $saif
    puts "activity $label"
    puts [format "  %-8s %-10s %14s %6s %10s %10s" pin direction "toggles/s" duty "rise (ns)" "fall (ns)"]
    foreach pin [get_pins -of_objects $inst] {
        set direction [get_property $pin direction]
        if {$direction eq "internal"} {
            continue
        }
        lassign [get_property $pin activity] toggles duty
        if {[get_property $pin name] eq "CLK"} {
            set clock_toggles $toggles
        }
        puts [format "  %-8s %-10s %14.6e %6.3f %10.6f %10.6f" [get_property $pin name] $direction $toggles $duty \
            [get_property $pin slew_max_rise] [get_property $pin slew_max_fall]]
    }
    lassign [sta::instance_power $inst $scene] internal switching leakage
    puts [format "  internal %.6e W, switching %.6e W, leakage %.6e W" $internal $switching $leakage]
    puts [format "  internal energy per clock cycle %.6f pJ" [expr {$internal / ($clock_toggles / 2.0) * 1e12}]]
}
