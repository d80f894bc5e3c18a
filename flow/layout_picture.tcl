# Layout picture from the routed DEF: cells, banks, and the routing layers
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
read_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
read_def $::env(DEF_FILE)

# Fill cells hide the logic, and TopMetal1 straps hide the routing
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Layers/TopMetal1" visible false
gui::set_display_controls "Layers/TopVia1" visible false
save_image -width 640 $::env(IMAGE_FILE)
