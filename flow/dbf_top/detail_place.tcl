source [file join [file dirname [info script]] setup.tcl]
open_stage 3_3_resize

detailed_placement
optimize_mirroring
check_placement -verbose
check_supplies

# Element ports have no buffer of the top, so each must still reach exactly one tile pin.
set tile_master [[ord::get_db] findMaster dbf_tile]
foreach bterm [[ord::get_db_block] getBTerms] {
  if {![string match elem_* [$bterm getName]]} {
    continue
  }
  set iterms [[$bterm getNet] getITerms]
  if {[llength $iterms] != 1 || [[[lindex $iterms 0] getInst] getMaster] ne $tile_master} {
    error "[$bterm getName] does not run straight to a tile pin"
  }
}

save_stage 3_4_detail_place
