# Clock slew limit on

# Clock slew
# Sign-off holds clock pins to 150 ps at the typical corner. The same figure
# is set here on the slow corner, which leaves room at typical.
set_max_transition 0.15 -clock_path [all_clocks]
