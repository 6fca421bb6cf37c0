source [file join [file dirname [info script]] setup.tcl]
open_stage 2_4_scan_swap

set_routing_layers -signal M2-M7 -clock M4-M7
global_placement -timing_driven -routability_driven -density 0.60

# STRIP GROUPS
# Legalization keeps other cells out of a fence only through a group that the region owns.
# The groups are made after global placement, which diverges with them (GPL-0307). Cells that
# it leaves in a strip join the strip's fence before legalization.
set block [ord::get_db_block]
foreach region [$block getRegions] {
  set group [odb::dbGroup_create $region [$region getName]]
  foreach inst [$region getRegionInsts] {
    $group addInst $inst
  }
}

save_stage 3_1_global_place
