# Constraints with a multicycle path on the beat bus, which the exception check must reject
create_clock -name clk_core -period 7.011 [get_ports clk_core]
set beat_ports [get_ports {beat_valid beat_data[*]}]
set_multicycle_path 2 -setup -from $beat_ports
