# Spare cells held where detailed placement put them

# The regions are gone by now, so the legalization after repair can move a
# spare out of its unit (one set of slice 7 went three rows down into the
# port band). Each spare is made firm once it is legal, and no later
# legalization moves it.
set spares 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    $inst setPlacementStatus FIRM
    incr spares
}
puts "spare cells: $spares made firm"
