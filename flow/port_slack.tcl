# Worst setup and hold slack of every port, for views_flat_timing.tcl and views_top_timing.tcl

proc worst_port_slack {port side} {
    if {[get_property $port direction] eq "input"} {
        set ends [find_timing_paths -from $port -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    } else {
        set ends [find_timing_paths -to $port -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    }
    set worst "-"
    foreach end $ends {
        set slack [get_property $end slack]
        if {$worst eq "-" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

proc write_port_slack {channel} {
    foreach port [get_ports *] {
        set direction [get_property $port direction]
        set setup [worst_port_slack $port max]
        set hold [worst_port_slack $port min]
        puts $channel [join [list port [get_full_name $port] $direction $setup $hold] \t]
    }
}
