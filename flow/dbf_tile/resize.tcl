source [file join [file dirname [info script]] setup.tcl]
open_stage 3_2_scan_stitch
estimate_parasitics -placement

# Every switching port gets its own buffer next to the pin.
buffer_ports -inputs -outputs
repair_design

# Setup repair by threshold voltage, size and pin order only. With the buffering and cloning
# moves in the sequence, repair_timing made no progress in 15 minutes on this tile.
repair_timing -setup -sequence "vt_swap,sizeup,swap"
global_connect

estimate_parasitics -placement
report_worst_slack -max
report_tns

save_stage 3_3_resize
