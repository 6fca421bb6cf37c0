source [file join [file dirname [info script]] setup.tcl]
open_stage 3_3_resize

detailed_placement
optimize_mirroring
check_placement -verbose
check_supplies

save_stage 3_4_detail_place
