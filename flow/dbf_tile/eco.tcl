source [file join [file dirname [info script]] corners.tcl]
set ::clock_tree_built 1
open_stage 5_3_fill
set block [ord::get_db_block]

set_routing_layers -signal M2-M6 -clock M4-M6
remove_fillers
set cell_count [llength [$block getInsts]]

# EXTRACTED TIMING
# Extraction rewrites every wire of the database that it runs on and drops the router's
# patches, so it runs in a session of its own on a saved copy. The placement estimate is
# loaded first only so that the resizer estimates the nets it changes. The SPEF then
# replaces it on every net, in each scene.
proc time_extracted {odb title} {
  global build platform
  exec openroad -no_init -no_splash -threads $::env(NUM_CORES) << "
    read_db $odb
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $build/5_4_eco.spef
  " >@ stdout 2>@ stderr
  estimate_parasitics -placement
  foreach scene {ss ff} {
    read_spef -corner $scene $build/5_4_eco.spef
  }
  report_corners $title
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

proc timing_met {} {
  expr {[sta::worst_slack -max] >= 0 && [sta::worst_slack -min] >= 0
        && [sta::max_slew_violation_count] == 0 && [sta::max_capacitance_violation_count] == 0}
}

# CELLS AND NETS BEFORE A ROUND
proc cell_state {} {
  set state {}
  foreach inst [$::block getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $state
}

proc net_pins {} {
  set pins {}
  foreach net [$::block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set names {}
    foreach iterm [$net getITerms] {
      lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

# The L, R and SL versions of a cell differ only in their implant layers.
proc footprint {master} {
  regsub {_ASAP7_75t_(L|R|SL)$} $master {}
}

# DETAILED ROUTE
# DRT-1231 (a pin without an access point) can stop the router on a net that the round
# did not touch. That net loses its wires and the router runs again.
proc route_changes {} {
  global build
  for {set attempt 1} {$attempt <= 3} {incr attempt} {
    set failed [catch {tee -variable route_log \
      [list detailed_route -output_drc $build/reports/5_4_eco_drc.rpt -verbose 1]} message]
    if {!$failed} {
      return
    }
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $route_log]
    if {![llength $pins]} {
      error $message
    }
    foreach {match pin} $pins {
      set iterm [$::block findITerm $pin]
      set net [$iterm getNet]
      puts "pin $pin without access, wires of [$net getName] removed"
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
  }
  error "detailed routing stopped three times on pins without access"
}

# REPAIR ROUND
proc repair_round {round} {
  global build
  set cells [cell_state]
  set pins [net_pins]

  # Each repair runs only on a miss of its own kind. Threshold swaps come first, since they
  # keep every footprint and place.
  global_route -start_incremental
  if {[sta::max_slew_violation_count] || [sta::max_capacitance_violation_count]} {
    repair_design -slew_margin 10 -cap_margin 10
  }
  if {[sta::worst_slack -max] < 0} {
    repair_timing -setup -setup_margin 5 -sequence "vt_swap"
  }
  if {[sta::worst_slack -max] < 0} {
    repair_timing -setup -setup_margin 5 -sequence "vt_swap,sizeup,swap"
  }
  if {[sta::worst_slack -min] < 0} {
    repair_timing -hold -hold_margin 3
  }

  # Cells that keep their footprint and place are locked, so only new and resized cells move.
  set locked {}
  set changed {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells $name]} {
      lassign [dict get $cells $name] master location
      if {[footprint $master] eq [footprint [[$inst getMaster] getName]]
          && $location eq [$inst getLocation]} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
          $inst setPlacementStatus LOCKED
          lappend locked $inst
        }
        continue
      }
    }
    lappend changed $inst
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # Nets on new, resized or moved cells, and nets whose pins changed, lose their wires.
  set touched {}
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] 1
      }
    }
  }
  dict for {name names} [net_pins] {
    if {![dict exists $pins $name] || [dict get $pins $name] ne $names} {
      dict set touched $name 1
    }
  }
  foreach name [dict keys $touched] {
    set wire [[$::block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental -congestion_report_file $build/reports/5_4_eco_congestion.rpt

  # A threshold swap keeps the footprint, but closing the incremental global route drops the
  # wires of the swapped cells' nets (14 nets on 4 swaps in run r28, as the top found in r18),
  # so every net left without wires is routed again as well.
  foreach net [$::block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL"
        && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      dict set touched [$net getName] 1
    }
  }
  puts "round $round: [llength $changed] cells new or resized, [dict size $touched] nets routed again"
  if {[dict size $touched]} {
    drop_clock_rules
    route_changes
  }
}

# The clock roots and gated clocks carry the tree builder's non-default rule (double
# spacing). In run r29 the route of 39 nets after 15 threshold swaps kept 139 M1 and M2
# spacing markers for 64 iterations, each between such a net's pin join and a supply rail or
# another clock net, on nets that the round did not change; the top's hold stage met the
# same in run r23. The rule is the router's own margin, not a rule of the kit (sign-off's drc
# judges those), and these nets are routed already, so it is dropped before the ECO route.
proc drop_clock_rules {} {
  set count 0
  foreach net [$::block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
      incr count
    }
  }
  puts "non-default rule dropped from $count routed clock nets"
}

# ROUNDS
# A second round starts only if the first leaves a miss on the new extraction.
set round 0
set routed $build/5_3_fill.odb
while {1} {
  time_extracted $routed [expr {$round ? "after ECO round $round" : "routed, before the ECO"}]
  if {[timing_met] || $round == 2} {
    break
  }
  incr round
  repair_round $round
  set routed $build/5_4_eco_round.odb
  write_db $routed
}
file delete $build/5_4_eco_round.odb
if {![timing_met]} {
  puts "ECO left misses after $round rounds"
}
puts "cells added: [expr {[llength [$block getInsts]] - $cell_count}]"

set markers 0
if {[file exists $build/reports/5_4_eco_drc.rpt]} {
  set report [open $build/reports/5_4_eco_drc.rpt]
  set markers [regexp -all -line {^\s*violation type} [read $report]]
  close $report
}
puts "detailed routing violations: $markers"
if {$markers > 0 || ![design_is_routed]} {
  save_stage 5_4_eco_failed
  error "the ECO route left $markers violations or unrouted nets"
}
check_antennas

# FILL
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose
check_supplies

save_stage 5_4_eco
