# Power grid: Metal1 rails, Metal5 straps over the banks, TopMetal1 straps as block pins

source $::env(FLOORPLAN_SETTINGS)

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# The rails and Metal5 both run horizontally, so the rails drop straight from
# the upright TopMetal1 straps.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -pitch 7.56 -offset 0 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 18.9
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Bank grid
# The banks' supply pins run upright on Metal4: VDD! over the lower 47 um and
# VDDARRAY! above 53.4 um (to 137 um on the 256-word bank, to 74.9 um on the
# 64-word one), VSS! over the full height. Metal5 straps every 10 um,
# alternating VDD and VSS, cross all of them and meet TopMetal1.
define_pdn_grid -name bank -macro -cells $floorplan_macro -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid bank -layer Metal5 -width 2.0 -pitch 20.0 -offset 5.0
add_pdn_connect -grid bank -layers {Metal4 Metal5}
add_pdn_connect -grid bank -layers {Metal5 TopMetal1}
