# Opens, dead ends, rings and joints in the wiring, by laypnr's own check
check_wiring
