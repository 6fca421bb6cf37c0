source [file join [file dirname [info script]] setup.tcl]
open_stage 3_3_resize

# The logic column beside the steering RAM is narrow, so a row's capture registers can lie
# further than the default search window from a free site.
detailed_placement -max_displacement {2000 400}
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
