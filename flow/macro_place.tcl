# Bank placement by tile
# Bank j serves chip phase j and sits in R0 at its tile, pins facing its slice.

source $::env(FLOORPLAN_SETTINGS)
set block [ord::get_db_block]

set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $floorplan_macro} {
        lappend banks $inst
    }
}
if {[llength $banks] != 8} {
    error "macro placement: expected 8 banks, found [llength $banks]"
}

foreach inst $banks {
    set name [string map {\\ ""} [$inst getName]]
    if {![regexp {\[(\d+)\]} $name -> phase] || ![info exists floorplan_bank($phase)]} {
        error "macro placement: no phase index in $name"
    }
    if {[info exists placed($phase)]} {
        error "macro placement: phase $phase has two banks, $placed($phase) and $name"
    }
    set placed($phase) $name
    place_macro -macro_name [$inst getName] -location $floorplan_bank($phase) -orientation R0 -exact
    $inst setPlacementStatus FIRM
}
