# Pin placement: wide interfaces on the bottom edge, control on the left edge

source $::env(FLOORPLAN_SETTINGS)
lassign $floorplan_core core_left core_bottom core_right core_top
set block [ord::get_db_block]

proc bus_bits {name} {
    set block [ord::get_db_block]
    if {[$block findBTerm $name] ne "NULL"} {
        return [list $name]
    }
    set bits {}
    for {set index 0} {[$block findBTerm "$name\[$index\]"] ne "NULL"} {incr index} {
        lappend bits "$name\[$index\]"
    }
    if {![llength $bits]} {
        error "pins: no port $name"
    }
    return $bits
}

# Bottom edge, left to right in the front-end's order
set bottom {}
foreach name {beat_valid beat_data ipatov_index ipatov_amplitude report_data report_valid report_ready
              readback_data readback_valid readback_ready} {
    lappend bottom {*}[bus_bits $name]
}
set pitch [expr {($core_right - $core_left) / ([llength $bottom] + 1)}]
set x $core_left
foreach name $bottom {
    set x [expr {$x + $pitch}]
    place_pin -pin_name $name -layer Metal2 -location [list $x 0] -force_to_die_boundary
}

# Left edge, bottom to top: ring, clocks and resets, scan
set left {}
foreach name {ring_in_data ring_in_valid ring_out_data ring_out_valid clk_ring rst_ring_n clk_core rst_core_n
              scan_en scan_in scan_out} {
    lappend left {*}[bus_bits $name]
}
set y [expr {$core_bottom + 4.0}]
foreach name $left {
    place_pin -pin_name $name -layer Metal3 -location [list 0 $y] -force_to_die_boundary
    set y [expr {$y + 3.36}]
}

# Every port is placed here
set missing {}
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    if {[$bterm getName] ni $bottom && [$bterm getName] ni $left} {
        lappend missing [$bterm getName]
    }
}
if {[llength $missing]} {
    error "pins: ports without a place: $missing"
}
