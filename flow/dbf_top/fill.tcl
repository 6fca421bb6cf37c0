source [file join [file dirname [info script]] corners.tcl]
set ::clock_tree_built 1
open_stage 5_2_detail_route

# Plain fillers only, of every threshold voltage, since the placer matches the implant of
# the neighbours. Decap cells placed after routing can land against existing wires.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose
check_supplies

save_stage 5_3_fill
