# Placement regions of the column floorplan (compact derivative)
# Slice j is held in the band under bank j, which reaches past the bank's
# inner edge into the middle column, with its DOUT capture registers in a
# strip right under the bank's pins. The detector and the STS generator keep
# to the middle column, and the ring interface to the foot of the middle
# column. A strip along the bottom edge holds the report and readback port
# registers next to their pins, and the ingress stands in the bottom band at
# the foot of the left bands' inner edge. The rest of the bottom band stays
# open for the report, the readback and the core control, which work next to
# the bottom pins.

source $::env(FLOORPLAN_SETTINGS)
lassign $floorplan_core core_left core_bottom core_right core_top
set block [ord::get_db_block]

# Instance names of the units
set slice_pattern {^gen_phase\[(\d+)\]\.u_slice[./]}
set backend_pattern {^(u_detector|u_sts_gen)[./]}
set ring_pattern {^u_ring_if[./]}
set ingress_pattern {^u_ingress[./]}
set port_pattern {^u_(report|readback)\.(report_data\[\d+\]|report_valid|stage_valid|verdict_taken|readback_data\[\d+\]|readback_valid|skid_valid|taken)\$}

proc microns {value} {
    return [ord::microns_to_dbu $value]
}

proc make_region {name boxes} {
    set block [ord::get_db_block]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    foreach box $boxes {
        lassign $box x1 y1 x2 y2
        odb::dbBox_create $region [microns $x1] [microns $y1] [microns $x2] [microns $y2]
    }
    return [odb::dbGroup_create $region $name]
}

# Members by name
set ring_area 0.0
set ingress_area 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set name [string map {\\ ""} [$inst getName]]
    if {[regexp $slice_pattern $name -> phase]} {
        lappend members(slice_$phase) $inst
    } elseif {[regexp $backend_pattern $name]} {
        lappend members(backend) $inst
    } elseif {[regexp $ingress_pattern $name]} {
        lappend members(ingress) $inst
        set master [$inst getMaster]
        set ingress_area [expr {$ingress_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    } elseif {[regexp $ring_pattern $name]} {
        lappend members(ring) $inst
        set master [$inst getMaster]
        set ring_area [expr {$ring_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    } elseif {[regexp $port_pattern $name -> unit]} {
        lappend members(port_$unit) $inst
    }
}

# Port logic
# A port register takes along the cell in front of its D pin and every cell
# between the ready input and the registers, all of them within its unit.
# Left outside, the cells where the ready selects the next value stood
# hundreds of um from the registers they feed.
proc port_logic {inst unit} {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst findITerm CLK] ne "NULL" || [$inst findITerm GATE] ne "NULL"} {
        return 0
    }
    return [regexp "^u_$unit\[./\]" [string map {\\ ""} [$inst getName]]]
}

foreach unit {report readback} {
    set logic {}
    foreach inst $members(port_$unit) {
        set data [$inst findITerm D]
        if {$data eq "NULL" || [$data getNet] eq "NULL"} continue
        foreach iterm [[$data getNet] getITerms] {
            set driver [$iterm getInst]
            if {[$iterm isOutputSignal] && [port_logic $driver $unit] && ![info exists picked($driver)]} {
                set picked($driver) 1
                lappend logic $driver
            }
        }
    }
    set frontier [list [[$block findBTerm ${unit}_ready] getNet]]
    while {[llength $frontier]} {
        set nets $frontier
        set frontier {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                set load [$iterm getInst]
                if {![$iterm isInputSignal] || ![port_logic $load $unit] || [info exists picked($load)]} continue
                set picked($load) 1
                lappend logic $load
                foreach pin [$load getITerms] {
                    if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
                        lappend frontier [$pin getNet]
                    }
                }
            }
        }
    }
    lappend members(port_$unit) {*}$logic
}
# DOUT capture registers, in a strip right under their bank's pins
# The SRAM's clock to DOUT leaves well under a nanosecond, so these registers
# get a region of their own, three rows tall, between the bank and its slice.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $floorplan_macro} continue
    regexp {\[(\d+)\]} [string map {\\ ""} [$inst getName]] -> phase
    foreach iterm [$inst getITerms] {
        if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
            set reader [$load getInst]
            if {[[$load getMTerm] getName] ne "D" || [$reader findITerm SCD] eq "NULL"} continue
            set capture($reader) capture_$phase
        }
    }
}
foreach name [array names members slice_*] {
    set kept {}
    foreach inst $members($name) {
        if {[info exists capture($inst)]} {
            lappend members($capture($inst)) $inst
        } else {
            lappend kept $inst
        }
    }
    set members($name) $kept
}

foreach phase {0 1 2 3 4 5 6 7} {
    if {![info exists members(capture_$phase)]} {
        error "regions: no DOUT capture registers under bank $phase"
    }
    if {![info exists members(slice_$phase)]} {
        error "regions: no instances for slice $phase"
    }
}
foreach group {backend ring ingress port_report port_readback} {
    if {![info exists members($group)]} {
        error "regions: no instances for $group"
    }
}

# Ring interface at the foot of the middle column
# Most of what its registers drive outside it is the STS key and IV in the
# STS generator (256 of 317 loads), so it takes the lowest part of the middle
# column between the bands of the last tile row, filled to 75%, under the STS
# generator. Only its byte-wide port and clock run along the bottom band to
# the left-edge pins.
lassign $floorplan_bottom_band band_left band_bottom band_right band_top
set middle_boxes $floorplan_middle
lassign [lindex $middle_boxes end] foot_left foot_bottom foot_right foot_top
set ring_height [expr {3.78 * ceil($ring_area / 0.75 / ($foot_right - $foot_left) / 3.78)}]
set ring_top [expr {$foot_bottom + $ring_height}]
if {$ring_top > $foot_top} {
    error "regions: the ring interface needs [format %.1f $ring_height] um of the middle column's foot, which is [format %.1f [expr {$foot_top - $foot_bottom}]] um tall"
}
set regions(ring) [list [list $foot_left $foot_bottom $foot_right $ring_top]]
set regions(backend) [lreplace $middle_boxes end end [list $foot_left $ring_top $foot_right $foot_top]]

# Port registers next to their pins
# Six rows along the bottom edge, split halfway between the report's last pin
# and the readback's first, each part under its own port's pins, as in
# release 3.0.
proc pin_span {pattern} {
    set left {}
    set right {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {![regexp $pattern [$bterm getName]]} continue
        set x [ord::dbu_to_microns [[$bterm getBBox] xMin]]
        set left [expr {$left eq "" ? $x : min($left, $x)}]
        set right [expr {$right eq "" ? $x : max($right, $x)}]
    }
    return [list $left $right]
}

set port_top [expr {$band_bottom + 22.68}]
lassign [pin_span {^report_}] report_left report_right
set readback_left [lindex [pin_span {^readback_}] 0]
set port_split [expr {($report_right + $readback_left) / 2.0}]
set regions(port_report) [list [list [expr {$report_left - 10.0}] $band_bottom $port_split $port_top]]
set regions(port_readback) [list [list $port_split $band_bottom $band_right $port_top]]

# Ingress in the bottom band at half density, centred under the inner edge of
# the left bands, at the right end of the beat pins: its broadcast climbs
# beside the left column's bands and crosses the middle column to the right
# column's.
set ingress_width [expr {0.48 * ceil(2.0 * $ingress_area / ($band_top - $port_top) / 0.48)}]
set regions(ingress) [list [list [expr {$floorplan_ingress_x - $ingress_width / 2.0}] $port_top \
    [expr {$floorplan_ingress_x + $ingress_width / 2.0}] $band_top]]
puts [format "regions: ingress %.0f um2 of cells, %.1f um wide" $ingress_area $ingress_width]

foreach phase {0 1 2 3 4 5 6 7} {
    set regions(slice_$phase) $floorplan_slice($phase)
    set regions(capture_$phase) [list $floorplan_capture($phase)]
}

foreach name [array names members] {
    set group [make_region $name $regions($name)]
    foreach inst $members($name) {
        $group addInst $inst
    }
    puts "regions: $name holds [llength $members($name)] instances"
}

# Keep-outs around the banks
# Hard blockages over each bank and its halo keep global placement off the
# banks' pins and edges; the rows under them are cut in the tapcell step.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $floorplan_macro} continue
    set box [$inst getBBox]
    set x1 [expr {max($core_left, [ord::dbu_to_microns [$box xMin]] - $floorplan_halo)}]
    set y1 [expr {max($core_bottom, [ord::dbu_to_microns [$box yMin]] - $floorplan_halo)}]
    set x2 [expr {min($core_right, [ord::dbu_to_microns [$box xMax]] + $floorplan_halo)}]
    set y2 [expr {min($core_top, [ord::dbu_to_microns [$box yMax]] + $floorplan_halo)}]
    create_blockage -region [list $x1 $y1 $x2 $y2]
}
