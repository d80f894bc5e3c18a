# clk_core period of the grade
# The layout is built for the 166.4 MHz grade (998.4 MHz divided by 6). The
# same layout is signed off at the specification's 142.63 MHz (divided by 7)
# with CORE_PERIOD_NS set to 7.011, and every figure below that derives from
# the period follows it.
if {[info exists ::env(CORE_PERIOD_NS)]} {
    set core_period $::env(CORE_PERIOD_NS)
} else {
    set core_period 6.009
}
