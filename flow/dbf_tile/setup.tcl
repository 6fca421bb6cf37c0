set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(TILE_BUILD)
set_thread_count $::env(NUM_CORES)
source $platform/liberty_suppressions.tcl

# SLOW CORNER LIBRARIES
foreach vt {LVT RVT SLVT} {
  foreach family {AO INVBUF OA SIMPLE SEQ} {
    foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_SS_nldm_*.lib*] {
      read_liberty $lib
    }
  }
}

# The memories have a typical view only, so the SDC derates them further.
foreach macro {fakeram7_64x256 fakeregfile_64x64 fakeregfile_128x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# Reads the SDC and stops on any warning, so that a name which matches nothing fails the stage.
proc read_constraints {sdc} {
  tee -variable ::sdc_messages [list read_sdc $sdc]
  if {[regexp {WARNING|not found} $::sdc_messages]} {
    error "$sdc: constraints with warnings"
  }
}

proc prepare_design {} {
  global platform
  read_constraints $::env(TILE_SDC)
  source $platform/setRC.tcl
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
}

proc open_stage {name} {
  global build
  read_db $build/$name.odb
  prepare_design
}

proc save_stage {name} {
  global build
  write_db $build/$name.odb
}

# Stops on missing delays, unclocked registers, unconstrained endpoints and loops.
proc check_constraints {} {
  tee -variable ::setup_messages {check_setup -verbose}
  if {[string trim $::setup_messages] ne ""} {
    error "check_setup failed"
  }
}

# Every supply pin must be on its net, and each net must reach the grid's M6 pins.
proc check_supplies {args} {
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [$iterm getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set supply [expr {$type eq "POWER" ? "VDD" : "VSS"}]
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getName] ne $supply} {
        error "[$inst getName]/[[$iterm getMTerm] getName] is not on $supply"
      }
    }
  }
  foreach net {VDD VSS} {
    check_power_grid -net $net {*}$args
  }
}
