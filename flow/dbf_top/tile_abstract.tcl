set platform $::env(FLOW_HOME)/platforms/asap7
set out_dir $::env(ABSTRACT_DIR)
set corner $::env(CORNER)
file mkdir $out_dir

read_db $::env(TILE_DB)

# ABSTRACT LEF
# The placed tile has no signal wiring yet, so the bloat marks M1 to M6 as
# taken over the whole outline and the top routes only above the tile.
if {$corner eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/dbf_tile.lef
  exit
}

# LIBRARIES OF ONE CORNER
source $platform/liberty_suppressions.tcl
set kit_corner [dict get {ss SS tt TT ff FF} $corner]
foreach vt {L R SL} {
  foreach family {AO_211120.lib.gz INVBUF_220122.lib.gz OA_211120.lib.gz SIMPLE_211120.lib.gz SEQ_220123.lib} {
    lassign [split $family _] name release
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${name}_${vt}VT_${kit_corner}_nldm_$release
  }
}

# The memories have a typical view only, which stands in at every corner.
set memories {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    dict set memories [$master getName] 1
  }
}
foreach memory [dict keys $memories] {
  read_liberty $platform/lib/NLDM/$memory.lib
}

# CONSTRAINTS
# The model must not carry the driving cell of the clock port, which
# write_timing_model adds to every arc, so set_driving_cell is skipped here.
rename set_driving_cell set_driving_cell_skipped
proc set_driving_cell {args} {}
read_sdc $::env(TILE_SDC)
rename set_driving_cell {}
rename set_driving_cell_skipped set_driving_cell
write_sdc -no_timestamp $out_dir/dbf_tile_$corner.sdc

source $platform/setRC.tcl
estimate_parasitics -placement

# TIMING MODEL
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name dbf_tile_$corner $out_dir/dbf_tile_$corner.lib
