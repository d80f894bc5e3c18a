# Rows cut around the banks, with a keep-out halo
source $::env(FLOORPLAN_SETTINGS)
cut_rows -halo_width_x $floorplan_halo -halo_width_y $floorplan_halo
