# Grid check: each supply net in one piece, reaching every bank pin
check_power_grid -net VDD
check_power_grid -net VSS
