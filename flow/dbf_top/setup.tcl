set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(TOP_BUILD)
set abstract $::env(TILE_ABSTRACT)
set_thread_count $::env(NUM_CORES)
source $platform/liberty_suppressions.tcl

# SLOW CORNER LIBRARIES
foreach vt {LVT RVT SLVT} {
  foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_SS_nldm_2*] {
    read_liberty $lib
  }
}
read_liberty $platform/lib/NLDM/fakeram7_2048x39.lib
read_liberty $abstract/dbf_tile_ss.lib

# A warning while the SDC is read stops the stage, so that a name matching nothing is caught.
proc read_constraints {} {
  global platform
  tee -variable messages [list read_sdc $::env(TOP_SDC)]
  if {[regexp {WARNING|not found} $messages]} {
    error "$::env(TOP_SDC) gave warnings"
  }
  source $platform/setRC.tcl
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
  # Scan enable and the resets reach thousands of flops across the spine. Without a fanout
  # limit the resizer strings their buffers into one long chain instead of a tree.
  set_max_fanout 24 [current_design]
}

proc open_stage {name} {
  global build
  read_db $build/$name.odb
  read_constraints
}

proc save_stage {name} {
  global build
  write_db $build/$name.odb
}

proc check_supplies {args} {
  foreach net {VDD VSS} {
    check_power_grid -net $net {*}$args
  }
}

proc microns {dbu_value} {
  return [expr {$dbu_value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc dbu {micron_value} {
  return [expr {round($micron_value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}
