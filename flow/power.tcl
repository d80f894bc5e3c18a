# Power of every instance of the routed block at the typical corner

foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_def $::env(DEF_FILE)
set out $::env(POWER_DIR)

# Connectivity
# Internal Liberty pins (IQ, IQN) carry no net, and an open pin reads as NULL.
if {[info exists ::env(CONNECTIVITY)]} {
    set file [open $::env(CONNECTIVITY) w]
    puts $file "instance\tcell\tpin\tdirection\tnet"
    foreach inst [get_cells *] {
        set name [get_full_name $inst]
        set cell [get_property $inst ref_name]
        foreach pin [get_pins -of_objects $inst] {
            set direction [get_property $pin direction]
            if {$direction eq "internal"} {
                continue
            }
            set net [get_nets -quiet -of_objects $pin]
            set net_name ""
            if {$net ne "" && $net ne "NULL"} {
                set net_name [get_full_name $net]
            }
            puts $file "$name\t$cell\t[get_property $pin name]\t$direction\t$net_name"
        }
    }
    foreach port [get_ports *] {
        puts $file "\tport\t[get_full_name $port]\t[get_property $port direction]\t[get_full_name $port]"
    }
    close $file
    exit
}

# Constraints and parasitics
set ::clock_tree_built 1
source $::env(SDC_FILE)
read_spef $::env(SPEF_FILE)

# Slews at the registers' clock pins
if {[info exists ::env(CLOCK_SLEWS)]} {
    set file [open $::env(CLOCK_SLEWS) w]
    puts $file "instance\tpin\trise_ns\tfall_ns"
    foreach inst [get_cells *] {
        foreach pin [get_pins -of_objects $inst] {
            if {[get_property $pin is_register_clock]} {
                puts $file [format "%s\t%s\t%.6f\t%.6f" [get_full_name $inst] [get_property $pin name] \
                    [get_property $pin slew_max_rise] [get_property $pin slew_max_fall]]
            }
        }
    }
    close $file
}

# Power of each instance, once for each activity file
set scene [sta::cmd_scene]
foreach {label saif} $::env(ACTIVITY) {
    read_saif -scope korcula_rrx_tb/dut $saif
    report_activity_annotation > $out/annotation_$label.txt
    report_power > $out/power_$label.txt
    set file [open $out/instances_$label.tsv w]
    puts $file "instance\tcell\tinternal_w\tswitching_w\tleakage_w"
    foreach inst [get_cells *] {
        lassign [sta::instance_power $inst $scene] internal switching leakage
        puts $file [format "%s\t%s\t%.6e\t%.6e\t%.6e" [get_full_name $inst] [get_property $inst ref_name] \
            $internal $switching $leakage]
    }
    close $file
}
