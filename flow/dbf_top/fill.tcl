source [file join [file dirname [info script]] corners.tcl]
set ::clock_tree_built 1
open_stage 5_2_detail_route

# Plain fillers only. Decap cells placed after routing can land against existing wires.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
global_connect
check_placement -verbose
check_supplies

save_stage 5_3_fill
