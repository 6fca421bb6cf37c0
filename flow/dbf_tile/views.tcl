set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(TILE_BUILD)
set corner $::env(CORNER)
set out_dir $build/abstract
file mkdir $out_dir

read_db $build/6_final.odb

# ABSTRACT LEF
if {$corner eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/dbf_tile.lef
  exit
}

# LIBRARIES OF ONE CORNER
# One corner a session, or the fast view takes the slow clock-to-output.
source $platform/liberty_suppressions.tcl
set kit_corner [dict get {ss SS tt TT ff FF} $corner]
foreach vt {L R SL} {
  foreach family {AO_211120.lib.gz INVBUF_220122.lib.gz OA_211120.lib.gz SIMPLE_211120.lib.gz SEQ_220123.lib} {
    lassign [split $family _] name release
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${name}_${vt}VT_${kit_corner}_nldm_$release
  }
}
foreach memory {fakeram7_64x256 fakeregfile_64x64 fakeregfile_128x64} {
  read_liberty $platform/lib/NLDM/$memory.lib
}

# CONSTRAINTS
# write_timing_model adds the clock port's driving cell to every arc, so the SDC is read
# with set_driving_cell switched off.
set ::clock_tree_built 1
rename set_driving_cell set_driving_cell_skipped
proc set_driving_cell {args} {}
read_sdc $::env(TILE_SDC)
rename set_driving_cell {}
rename set_driving_cell_skipped set_driving_cell
write_sdc -no_timestamp $out_dir/dbf_tile_$corner.sdc

read_spef $build/6_final.spef

# TIMING MODEL
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name dbf_tile_$corner $out_dir/dbf_tile_$corner.lib
