# Hold buffers of a routed layout, what they serve, and the worst hold paths of one corner and mode

set project_root [file dirname [file dirname [file normalize [info script]]]]
proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# Libraries of the corner
set corner [setting CORNER fast]
set cell_corners {slow slow_1p08V_125C fast fast_1p32V_m40C typ typ_1p20V_25C}
set sram_corners {slow slow_1p08V_125C fast fast_1p32V_m55C typ typ_1p20V_25C}
if {![dict exists $cell_corners $corner]} {
    error "hold_report: CORNER is '$corner', not one of [dict keys $cell_corners]"
}
set sram RM_IHPSG13_2P_256x32_c2_bm_bist
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set kit_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set lib_files [setting LIB_FILES [list \
    $kit_dir/lib/sg13g2_stdcell_[dict get $cell_corners $corner].lib \
    $sram_dir/lib/${sram}_[dict get $sram_corners $corner].lib]]
foreach lib $lib_files {
    read_liberty $lib
}

# Layout
# OpenROAD can't read the layout tool's own database, so the routed DEF is
# the default, and DB_FILE takes an OpenROAD database instead.
if {[setting DB_FILE ""] ne ""} {
    read_db $::env(DB_FILE)
} else {
    foreach lef [setting LEF_FILES [list $kit_dir/lef/sg13g2_tech.lef $kit_dir/lef/sg13g2_stdcell.lef $sram_dir/lef/$sram.lef]] {
        read_lef $lef
    }
    read_def [setting DEF_FILE $project_root/build/korcula_rrx/final/korcula_rrx.def]
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Parasitics
# A globally routed database (DB_FILE with PARASITICS=global_routing) is
# timed on its routes' estimates, as the flow's repair saw it.
set spef_file [setting SPEF_FILE ""]
if {$spef_file ne ""} {
    read_spef $spef_file
    set parasitics "SPEF [file tail $spef_file]"
} elseif {[setting PARASITICS placement] eq "global_routing"} {
    source $kit_dir/setRC.tcl
    estimate_parasitics -global_routing
    set parasitics "global routing estimates"
} else {
    source $kit_dir/setRC.tcl
    estimate_parasitics -placement
    set parasitics "placement estimates"
}

# Constraints
set sdc_file [setting SDC_FILE $project_root/constraints/korcula_rrx_func.sdc]
set ::clock_tree_built 1
source $sdc_file
set scan_enable [sta::pin_sim_logic_value [sta::get_port_pin_error port [get_ports scan_en]]]

# The two clocks have no common period, which every path search repeats.
suppress_message STA 1010

# Hold buffers
# The repair names each buffer it inserts for hold hold<N> and marks it with
# source TIMING. It also sizes some buffers of earlier repairs into delay
# cells, which keep their names and are listed apart.
set hold_pattern [setting HOLD_PATTERN {^hold\d+$}]
set scan_pins [setting SCAN_PINS SCD]

proc plain {name} {
    string map {\\ ""} $name
}

proc area_of {inst} {
    set master [$inst getMaster]
    expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}
}

proc unit_of {name} {
    if {[regexp {^(gen_phase\[\d+\]\.u_slice|u_[A-Za-z0-9_]+)[./]} [plain $name] -> unit]} {
        return $unit
    }
    return top
}

set hold_buffers {}
set untimed 0
set renamed {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [plain [$inst getName]]
    if {[regexp $hold_pattern $name]} {
        set cell [get_lib_cells -quiet [$master getName]]
        if {$cell eq "" || ![get_property $cell is_buffer]} {
            error "hold_report: $name matches $hold_pattern but is a [$master getName], no buffer"
        }
        if {[$inst getSourceType] ne "TIMING"} {
            incr untimed
        }
        lappend hold_buffers $inst
    } elseif {[string match sg13g2_dlygate* [$master getName]]} {
        regsub {\d+$} $name "" prefix
        dict lappend renamed "$prefix [$master getName]" $inst
    }
}
if {![llength $hold_buffers]} {
    error "hold_report: no instance matches $hold_pattern"
}

# What each buffer serves
# A buffer serves the endpoint of the worst hold path through its output.
# Where no hold check reaches it, the first endpoint of its fan-out stands in.
proc endpoint_class {pin start} {
    if {[$pin is_top_level_port]} {
        return [list other "[unit_of $start] to ports"]
    }
    set cell [$pin instance]
    set unit [unit_of [get_full_name $cell]]
    set lib_pin [get_property $pin lib_pin_name]
    if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
        regsub {\[\d+\]$} $lib_pin "" group
        return [list "bank $group" $unit]
    }
    if {$lib_pin in $::scan_pins} {
        return [list scan $unit]
    }
    set from [expr {$start eq "-" ? $unit : [string match */* $start] ? [unit_of $start] : "ports"}]
    if {$from ne $unit} {
        set unit "$from to $unit"
    }
    return [list other $unit]
}

# Cause
# Each class and unit is named by what makes the hold need: the banks' early
# clocks, the 0 ns minimum input delay of the beat and Ipatov inputs, the
# outputs' hold against the mean clock arrival, other ports, scan, or the
# skew between registers of the units.
proc cause_of {class unit start} {
    switch -glob -- $class {
        "bank B_DIN" { return "bank write data" }
        "bank *ADDR" { return "bank addresses" }
        "bank *" { return "bank other pins" }
        scan { return "scan" }
    }
    if {[regexp {^(beat_|ipatov_)} $start]} {
        return "beat and Ipatov inputs"
    }
    if {[regexp {^(u_report|u_readback) to ports$} $unit]} {
        return "report unit to outputs"
    }
    if {[string match "*ports*" $unit]} {
        return "other ports"
    }
    return "between registers"
}

set served {}
foreach inst $hold_buffers {
    set name [plain [$inst getName]]
    set output [get_pins -of_objects [sta::find_instance $name] -filter "direction == output"]
    set ends [sta::find_timing_paths -through $output -path_delay min -group_path_count 1 -endpoint_path_count 1]
    set lead -
    if {[llength $ends]} {
        set end [lindex $ends 0]
        set endpoint [$end pin]
        set slack [format %.3f [expr {[$end slack] * 1e9}]]
        set start_pin [get_property $end startpoint]
        set start [get_full_name $start_pin]
        if {[$endpoint is_top_level_port] && ![$start_pin is_top_level_port]} {
            set clock_pin [lindex [get_pins -of_objects [$start_pin instance] -filter "is_clock == 1"] 0]
            set launch [sta::time_ui_sta [get_property $clock_pin arrival_min_rise]]
            set lead [format %.3f [expr {([[$end target_clk_path] arrival] - $launch) * 1e9}]]
        }
    } else {
        set endpoint [lindex [get_fanout -from $output -endpoints_only -flat] 0]
        set slack -
        set start -
    }
    if {$endpoint eq ""} {
        error "hold_report: $name reaches no timing endpoint"
    }
    lassign [endpoint_class $endpoint $start] class unit
    dict set served $name [list $class $unit [area_of $inst] [[$inst getMaster] getName] $slack [get_full_name $endpoint] $start \
        [cause_of $class $unit $start] $lead]
}

# Report
set report [open [setting REPORT_FILE /dev/stdout] w]
puts $report "hold report: corner $corner, [file tail $sdc_file], scan_en [string map {X free} $scan_enable], $parasitics"
puts $report "libraries: [join [lmap lib $lib_files { file tail $lib }] {, }]"
puts $report ""

set total_area 0.0
set by_master {}
dict for {name facts} $served {
    set total_area [expr {$total_area + [lindex $facts 2]}]
    dict incr by_master [lindex $facts 3]
}
puts $report [format "hold buffers (%s, Liberty buffers): %d, %.1f um2, %d not marked as repair cells" \
    $hold_pattern [dict size $served] $total_area $untimed]
foreach master [lsort [dict keys $by_master]] {
    puts $report [format "  %-24s %5d" $master [dict get $by_master $master]]
}
puts $report "delay cells under other names:"
foreach key [lsort [dict keys $renamed]] {
    puts $report [format "  %-34s %5d" $key [llength [dict get $renamed $key]]]
}
puts $report ""

# Class and unit
set counts {}
set areas {}
dict for {name facts} $served {
    lassign $facts class unit area
    foreach key [list [list $class all] [list $class $unit]] {
        dict incr counts $key
        dict set areas $key [expr {([dict exists $areas $key] ? [dict get $areas $key] : 0.0) + $area}]
    }
}
puts $report [format "%-12s %-44s %6s %9s" class unit count "area um2"]
foreach class [lsort -unique [lmap key [dict keys $counts] { lindex $key 0 }]] {
    set units [lsort -dictionary [lmap key [dict keys $counts] { if {[lindex $key 0] ne $class || [lindex $key 1] eq "all"} continue; lindex $key 1 }]]
    foreach unit [concat all $units] {
        set key [list $class $unit]
        set label [expr {$unit eq "all" ? $class : ""}]
        puts $report [format "%-12s %-44s %6d %9.1f" $label $unit [dict get $counts $key] [dict get $areas $key]]
    }
}
puts $report ""

# Cause
set cause_counts {}
set cause_areas {}
dict for {name facts} $served {
    set cause [lindex $facts 7]
    dict incr cause_counts $cause
    dict set cause_areas $cause [expr {([dict exists $cause_areas $cause] ? [dict get $cause_areas $cause] : 0.0) + [lindex $facts 2]}]
}
puts $report [format "%-28s %6s %9s" cause count "area um2"]
foreach cause [lsort [dict keys $cause_counts]] {
    puts $report [format "%-28s %6d %9.1f" $cause [dict get $cause_counts $cause] [dict get $cause_areas $cause]]
}
puts $report ""

# Output buffers
# A 0 ns minimum output delay counts from the registers' mean clock arrival,
# so an output register clocked earlier than the mean (lead) needs its clock
# to Q and the path to the pin to cover that lead and the 50 ps uncertainty.
puts $report "hold buffers before output ports (ns)"
puts $report [format "%-22s %-20s %-22s %-44s %7s %6s" buffer master port register slack lead]
dict for {name facts} $served {
    lassign $facts class unit area master slack endpoint start cause lead
    if {![string match "* to ports" $unit]} continue
    puts $report [format "%-22s %-20s %-22s %-44s %7s %6s" $name $master $endpoint $start $slack $lead]
}
puts $report ""

# Worst hold paths
# Path ends are gone after the next timing query, so each is read out at once.
# Skew is the capture clock's late arrival at the endpoint less the launch
# clock's early arrival at the startpoint, so a positive skew eats hold slack.
# The timer hands back the common-path credit (crpr) on top of it.
set path_count [setting PATH_COUNT 20]
set worst {}
foreach end [lrange [sta::find_timing_paths -path_delay min -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack] 0 [expr {$path_count - 1}]] {
    set buffers 0
    foreach pin [[$end path] pins] {
        if {[regexp $hold_pattern [get_full_name [$pin instance]]] && [sta::pin_direction $pin] eq "output"} {
            incr buffers
        }
    }
    lappend worst [list [get_property $end startpoint] [$end pin] [$end slack] [[$end target_clk_path] arrival] \
        [$end data_required_time] [$end margin] [$end clk_skew] $buffers]
}

puts $report "worst hold paths (ns)"
puts $report [format "%-3s %7s %7s %6s  %-58s %-58s %s" # slack skew crpr startpoint endpoint "hold buffers"]
set index 0
foreach path $worst {
    lassign $path start endpoint slack capture required margin timer_skew buffers
    incr index
    set skew -
    set credit -
    set clock_pin [expr {[$start is_top_level_port] ? "" : [lindex [get_pins -of_objects [$start instance] -filter "is_clock == 1"] 0]}]
    if {$clock_pin ne ""} {
        # The timer's own skew is launch - capture - crpr - uncertainty, and
        # the required time is capture + uncertainty - crpr + margin.
        set launch [sta::time_ui_sta [get_property $clock_pin arrival_min_rise]]
        set skew [format %.3f [expr {($capture - $launch) * 1e9}]]
        set credit [format %.3f [expr {(($launch - $capture - $timer_skew) - ($required - $margin - $capture)) / 2 * 1e9}]]
    }
    puts $report [format "%-3d %7.3f %7s %6s  %-58s %-58s %d" $index [expr {$slack * 1e9}] $skew $credit \
        [get_full_name $start] [get_full_name $endpoint] $buffers]
}

# Buffer list
if {[setting BUFFER_LIST ""] ne ""} {
    set buffer_file [open $::env(BUFFER_LIST) w]
    puts $buffer_file [join {buffer class unit area master slack endpoint startpoint cause lead} \t]
    dict for {name facts} $served {
        puts $buffer_file [join [concat $name $facts] \t]
    }
    close $buffer_file
}
close $report
