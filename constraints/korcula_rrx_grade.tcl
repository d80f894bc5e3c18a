# clk_core period of each grade
# The layout is built for the 166.4 MHz grade (998.4 MHz divided by 6) and is
# also signed off at the specification's 142.63 MHz (divided by 7), with
# CORE_GRADE set to 142. Every figure of the constraints that derives from the
# period follows it.
set core_periods {166 6.009 142 7.011}
set core_grade 166
if {[info exists ::env(CORE_GRADE)]} {
    set core_grade $::env(CORE_GRADE)
}
set core_period [dict get $core_periods $core_grade]
