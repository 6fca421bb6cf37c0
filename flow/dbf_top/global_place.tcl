source [file join [file dirname [info script]] setup.tcl]
open_stage 2_4_scan_swap

set_routing_layers -signal M2-M7 -clock M4-M7
global_placement -timing_driven -routability_driven -density 0.60

save_stage 3_1_global_place
