source [file join [file dirname [info script]] setup.tcl]
open_stage 2_4_scan_swap
check_constraints
check_supplies -floorplanning

set_routing_layers -signal M2-M6 -clock M4-M6
global_placement -timing_driven -density 0.60

save_stage 3_1_global_place
