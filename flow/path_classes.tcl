# Worst setup slack of each path class at the slow corner
# A class is named from the path's ends: ports, bank reads and writes, clock
# gate enables, the clip flags, then the unit and register of the endpoint.

proc path_class {start end} {
    set start_name [get_full_name $start]
    set end_name [get_full_name $end]
    set start_cell [regsub {/[^/]*$} $start_name ""]
    set end_cell [regsub {/[^/]*$} $end_name ""]
    if {[string first / $start_name] < 0} {
        return "port in [regsub {\[\d+\]$} $start_name {}]"
    }
    if {[string first / $end_name] < 0} {
        return "port out [regsub {\[\d+\]$} $end_name {}]"
    }
    if {[string match *u_bank.u_sram $start_cell]} {
        return "bank read"
    }
    if {[string match *u_bank.u_sram $end_cell]} {
        return "bank write [regsub {\[\d+\]$} [regsub {.*/} $end_name {}] {}]"
    }
    if {[string match */GATE $end_name]} {
        regexp {^(gen_phase\[\d+\]\.u_slice|u_[a-z_]+)} $end_name unit
        return "gate enable [regsub {\[\d+\]} $unit {[*]}]"
    }
    if {[string match *clip* $end_cell]} {
        return "clip flag"
    }
    if {[regexp {^gen_phase\[\d+\]\.u_slice\.([A-Za-z_]+)} $end_cell -> register]} {
        if {[regexp {^gen_tap|^tap} $register]} {
            set register accumulator
        }
        return "slice $register"
    }
    if {[regexp {^(u_[a-z_]+)\.([A-Za-z_]+)} $end_cell -> unit register]} {
        return "$unit $register"
    }
    return "other $end_cell"
}

proc report_path_classes {channel {count 20000} {corner ""}} {
    set corner_args {}
    if {$corner ne ""} {
        set corner_args [list -corner $corner]
    }
    set worst [dict create]
    set examples [dict create]
    set counts [dict create]
    foreach path_end [find_timing_paths -path_delay max {*}$corner_args -group_path_count $count \
                          -endpoint_path_count 1 -slack_max 1.0] {
        set class [path_class [get_property $path_end startpoint] [get_property $path_end endpoint]]
        set slack [get_property $path_end slack]
        dict incr counts $class
        if {![dict exists $worst $class] || $slack < [dict get $worst $class]} {
            dict set worst $class $slack
            dict set examples $class "[get_full_name [get_property $path_end startpoint]] -> [get_full_name [get_property $path_end endpoint]]"
        }
    }
    set order [lsort -real -stride 2 -index 1 $worst]
    foreach {class slack} $order {
        puts $channel [format "class: %-40s %7.3f %6d  %s" $class $slack [dict get $counts $class] [dict get $examples $class]]
    }
}
