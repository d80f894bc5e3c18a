# Routing tracks and global routing capacity

# Tracks on the cells' grid
# The floorplan's tracks step 0.48 um on the horizontal layers, which misses
# the pins of 3.78 um rows. Every signal layer gets 0.48 um in x and 0.42 um
# in y instead, as the technology LEF gives.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    set grid [$block findTrackGrid [$tech findLayer $layer]]
    if {$grid ne "NULL"} {
        odb::dbTrackGrid_destroy $grid
    }
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}

# Capacity
# Metal2 takes the pin escapes and Metal3 the short horizontal hops, so
# global routing leaves many of their tracks to detailed routing. Metal2 also
# carries the vertical routes past the bank rows, in the channels and along the
# die margins: at a cut of 0.65 these overflowed (646 tracks over), and a
# region cut only lowers capacity further, so Metal2 is cut by half. Metal3
# is cut a little less than half for the report and readback logic in the
# bottom band.
set_routing_layers -signal Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.45
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

