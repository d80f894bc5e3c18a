# Cell density in each placement region
read_db $::env(DB_FILE)
set block [ord::get_db_block]

foreach region [$block getRegions] {
    set region_area 0.0
    set boxes {}
    foreach box [$region getBoundaries] {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        set region_area [expr {$region_area + [ord::dbu_to_microns [$box getDX]] * [ord::dbu_to_microns [$box getDY]]}]
    }
    set cell_area 0.0
    set count 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isFiller]} continue
        lassign [$inst getLocation] x y
        set x [expr {$x + [$master getWidth] / 2}]
        set y [expr {$y + [$master getHeight] / 2}]
        foreach box $boxes {
            lassign $box x1 y1 x2 y2
            if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
                set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
                incr count
                break
            }
        }
    }
    puts [format "region %-10s %8.0f um2 of region, %6d cells, %8.0f um2 of cells, density %5.1f%%" \
        [$region getName] $region_area $count $cell_area [expr {100.0 * $cell_area / $region_area}]]
}
