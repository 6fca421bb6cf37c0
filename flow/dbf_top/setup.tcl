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

# FENCES
proc join_fence {region inst} {
  $region addInst $inst
  set group [[ord::get_db_block] findGroup [$region getName]]
  if {$group ne "NULL"} {
    $group addInst $inst
  }
}

# Cells that repair or the tree put down inside a strip join its fence. Left out, they would
# be legalized outside it, far from the registers they serve.
proc join_fences {} {
  set block [ord::get_db_block]
  set joined 0
  foreach region [$block getRegions] {
    set box [lindex [$region getBoundaries] 0]
    foreach inst [$block getInsts] {
      if {[$inst getRegion] ne "NULL" || [$inst isFixed] || [[$inst getMaster] isBlock]} {
        continue
      }
      lassign [$inst getLocation] x y
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        join_fence $region $inst
        incr joined
      }
    }
  }
  puts "cells joining a strip fence: $joined"
}

# PORT BUFFERS
# The buffer on each port's net, where the net holds the port and exactly one buffer pin.
proc port_buffers {} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] == 1 && [string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
      lappend found [[lindex $iterms 0] getInst]
    }
  }
  return $found
}

# Repair may size a port buffer up, so legalization may move them again, and they are held
# once more after it.
proc set_port_buffers_status {status} {
  foreach buffer [port_buffers] {
    $buffer setPlacementStatus $status
  }
}
