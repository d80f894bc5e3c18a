# Hand-off views session in laypnr

# Gate inputs timed one by one
# laypnr times the inputs of a gate that carry one signal as switching
# together and then takes a state-dependent arc, where the sign-off timer
# takes each input's default arc. report_ready reaches both sides of the
# report output mux (A1 and B2 of one a22oi), which read 33 ps faster at slow
# and made the model's hold on that port 38 ps worse than the block's.
set_joint_inputs 0

source [file join [file dirname [info script]] .. flow block_views.tcl]
