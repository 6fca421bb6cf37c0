source [file join [file dirname [info script]] corners.tcl]
set ::clock_tree_built 1
open_stage 5_3_fill
set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M4-M7

# Every change here is a threshold swap, which keeps each cell's footprint and every wire,
# so the stage never starts the router. The fillers come out first and go back at the end,
# because the placer matched their implants to the cells beside them.
remove_fillers

# UNLOADED PORT BUFFERS
# A port buffer that drives nothing goes, with the wire to its port. The resize stage of
# run r15 gave such buffers to the five APB inputs that the design never reads.
foreach buffer [port_buffers] {
  set input [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm Y] getNet]
  if {[llength [$input getBTerms]] == 0 || ($output ne "NULL"
      && ([llength [$output getITerms]] > 1 || [llength [$output getBTerms]] > 0))} {
    continue
  }
  puts "[$buffer getName] drives nothing and is removed"
  odb::dbInst_destroy $buffer
  if {$output ne "NULL"} {
    odb::dbNet_destroy $output
  }
  if {[$input getWire] ne "NULL"} {
    odb::dbWire_destroy [$input getWire]
  }
}
write_db $build/5_4_eco_unfilled.odb

# EXTRACTED TIMING
# Extraction rewrites the wires of the database that it runs on, so it runs in a session of
# its own on the saved copy. The placement estimate is loaded first only so that repair
# estimates the nets that it changes. The SPEF then replaces it on every net.
exec openroad -no_init -no_splash -threads $::env(NUM_CORES) << "
  read_db $build/5_4_eco_unfilled.odb
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build/5_4_eco.spef
" >@ stdout 2>@ stderr
file delete $build/5_4_eco_unfilled.odb
estimate_parasitics -placement
foreach scene {ss ff} {
  read_spef -corner $scene $build/5_4_eco.spef
}
set_propagated_clock [all_clocks]
report_clock_arrivals "routed and extracted, before the ECO"
report_corners "routed and extracted, before the ECO"

# CLOCK GROUPS
# Each register root of the tree serves the registers below it. The two tiles of a row hang
# right on the row's tap, and their registers lie the tile's insertion delay behind their
# pins.
proc group_members {root} {
  set members {}
  set pending [list [[[[ord::get_db_block] findInst $root] findITerm Y] getNet]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[string match BUF* [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      } else {
        lappend members [bare [$inst getName]]
      }
    }
  }
  return $members
}

# One threshold step of a buffer, slower (SL to L to R) or faster, or nothing at the end.
proc swap_step {inst way} {
  set steps [expr {$way eq "slower" ? {SL L L R} : {R L L SL}}]
  if {![regexp {^(.*)_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> base vt]
      || ![dict exists $steps $vt]} {
    return 0
  }
  set master [[ord::get_db] findMaster ${base}_ASAP7_75t_[dict get $steps $vt]]
  puts "  [$inst getName]: [[$inst getMaster] getName] to [$master getName]"
  $inst swapMaster $master
  return 1
}

# A unit is a row's tile pair, which swaps the branch to its tap, or a register root, which
# swaps its delay chain from the root back and then the root itself. Neither kind of swap
# moves a unit of the other kind, except that a branch also moves its row's registers, so
# the taps are balanced first.
set tile_delay [dict get [tile_insertion] ss]
set taps {}
set register_roots {}
foreach row {0 1 2 3} {
  dict set taps row$row [lmap index {3 2 1} {$block findInst clkbranch_row${row}_$index}]
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match clkroot_* $name]} {
    continue
  }
  set chain {}
  set link $inst
  while {1} {
    set driver [[[$link findITerm A] getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match clkdelay_${name}_* [[$driver getInst] getName]]} {
      break
    }
    set link [$driver getInst]
    lappend chain $link
  }
  dict set register_roots $name [list [group_members $name] [concat $chain [list $inst]]]
}

proc unit_means {units} {
  global tile_delay
  set arrivals [register_arrivals]
  set means {}
  foreach unit [dict keys $units] {
    if {[regexp {^row([0-3])$} $unit -> row]} {
      set times [lmap tile [list $row [expr {$row + 4}]] {
        expr {[dict get [pin_arrival u_tile$tile/clk] ss] + $tile_delay}}]
    } else {
      set times {}
      foreach name [lindex [dict get $units $unit] 0] {
        if {[dict exists $arrivals $name]} {
          lappend times [dict get $arrivals $name ss]
        }
      }
    }
    dict set means $unit [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  }
  return $means
}

# BALANCE ON EXTRACTED WIRES
# The tree was balanced on estimates, and extraction of run r12 moved its groups apart by up
# to 50 ps. Each unit's mean arrival at SS is brought to the middle of the spread by swapping
# its buffers one threshold step at a time, slower where it is early and faster where it is
# late, one swap a unit in each pass. A unit stops within 3 ps of the target, or when it
# would swap back the way it came.
proc balance {units swappable target} {
  set direction {}
  set settled {}
  set swaps 0
  set means [unit_means $units]
  for {set pass 1} {$pass <= 12} {incr pass} {
    set swapped 0
    dict for {unit mean} $means {
      set early [expr {$target - $mean}]
      set way [expr {$early > 0 ? "slower" : "faster"}]
      puts [format "balance pass %d: %-28s mean %6.1f ps, %6.1f ps early" $pass $unit $mean $early]
      if {[dict exists $settled $unit] || abs($early) <= 3.0} {
        continue
      }
      if {[dict exists $direction $unit] && [dict get $direction $unit] ne $way} {
        dict set settled $unit 1
        continue
      }
      dict set direction $unit $way
      set done 0
      foreach inst [dict get $swappable $unit] {
        if {[swap_step $inst $way]} {
          set done 1
          break
        }
      }
      if {$done} {
        incr swapped
      } else {
        puts "  $unit has no buffer left to swap"
        dict set settled $unit 1
      }
    }
    if {$swapped == 0} {
      break
    }
    incr swaps $swapped
    set means [unit_means $units]
  }
  return $swaps
}

set means [dict merge [unit_means $taps] [unit_means $register_roots]]
set target [expr {([tcl::mathfunc::min {*}[dict values $means]] + [tcl::mathfunc::max {*}[dict values $means]]) / 2}]
puts [format "clock balance target at SS: %.1f ps for registers" $target]
set swaps [balance $taps $taps $target]
incr swaps [balance $register_roots [dict map {root entry} $register_roots {lindex $entry 1}] $target]

# TAP TREES
# The tap trees spread their registers over about 60 ps after extraction. Their buffers are
# then brought within 4 ps of the same target by the same steps, level by level from the
# root down, each by the mean of the registers below it. This narrows the spread within a
# group without moving the group.
proc subtree {inst depth} {
  global arrivals tree
  set sinks {}
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set child [$iterm getInst]
    set name [bare [$child getName]]
    if {[string match clkbuf* $name]} {
      lappend sinks {*}[subtree $child [expr {$depth + 1}]]
    } elseif {[dict exists $arrivals $name]} {
      lappend sinks $name
    }
  }
  if {[string match clkbuf* [$inst getName]] && [llength $sinks]} {
    dict set tree [$inst getName] [list $depth $sinks]
  }
  return $sinks
}

set arrivals [register_arrivals]
set tree {}
foreach root [dict keys $register_roots] {
  subtree [$block findInst $root] 0
}
set depths [lsort -integer -unique [lmap {name entry} $tree {lindex $entry 0}]]
puts "tap tree buffers: [dict size $tree] on levels [join $depths {, }]"
set direction {}
foreach depth $depths {
  for {set pass 1} {$pass <= 2} {incr pass} {
    set swapped 0
    dict for {name entry} $tree {
      lassign $entry level sinks
      if {$level != $depth} {
        continue
      }
      set times [lmap sink $sinks {dict get $arrivals $sink ss}]
      set early [expr {$target - [tcl::mathop::+ {*}$times] / [llength $times]}]
      set way [expr {$early > 0 ? "slower" : "faster"}]
      if {abs($early) <= 4.0 || ([dict exists $direction $name] && [dict get $direction $name] ne $way)} {
        continue
      }
      dict set direction $name $way
      incr swapped [swap_step [$block findInst $name] $way]
    }
    puts "tree level $depth, pass $pass: $swapped buffers swapped"
    incr swaps $swapped
    set arrivals [register_arrivals]
    if {$swapped == 0} {
      break
    }
  }
}
puts "clock buffers swapped: $swaps"
report_clock_arrivals "after the clock swaps"
report_corners "after the clock swaps"

# USEFUL SKEW
# Where a register still misses setup, the tap-tree buffer above it is made one step slower
# if every register below that buffer keeps 15 ps of hold slack at its inputs and 15 ps of
# setup slack at its outputs, so that the later capture gives the miss time without making
# a new one. A buffer already at its slowest passes the request to its parent.
proc register_pins {} {
  set found {}
  foreach inst [all_registers -cells] {
    set inputs {}
    set outputs {}
    foreach pin [get_pins -of_objects $inst] {
      if {[get_property $pin lib_pin_name] in {CLK CLKN}} {
        continue
      }
      if {[get_property $pin direction] eq "input"} {
        lappend inputs $pin
      } else {
        lappend outputs $pin
      }
    }
    set db_inst [sta::sta_to_db_inst $inst]
    dict set found [bare [$db_inst getName]] [list $inputs $outputs $db_inst]
  }
  return $found
}

proc skew_room {buffer} {
  global tree registers
  foreach sink [lindex [dict get $tree $buffer] 1] {
    lassign [dict get $registers $sink] inputs outputs
    foreach pin $inputs {
      if {[get_property $pin slack_min] < 15.0} {
        return 0
      }
    }
    foreach pin $outputs {
      if {[get_property $pin slack_max] < 15.0} {
        return 0
      }
    }
  }
  return 1
}

set registers [register_pins]
set skewed 0
for {set pass 1} {$pass <= 4} {incr pass} {
  set candidates {}
  dict for {name entry} $registers {
    foreach pin [lindex $entry 0] {
      if {[get_property $pin slack_max] < 0} {
        set clock [[lindex $entry 2] findITerm CLK]
        if {$clock eq "NULL"} {
          break
        }
        set driver [[$clock getNet] getFirstOutput]
        if {$driver ne "NULL"} {
          dict set candidates [[$driver getInst] getName] 1
        }
        break
      }
    }
  }
  set swapped 0
  foreach buffer [dict keys $candidates] {
    while {[dict exists $tree $buffer]} {
      set inst [$block findInst $buffer]
      if {![string match *_ASAP7_75t_R [[$inst getMaster] getName]]} {
        if {[skew_room $buffer]} {
          incr swapped [swap_step $inst slower]
        }
        break
      }
      set buffer [[[[$inst findITerm A] getNet] getFirstOutput] getInst]
      set buffer [$buffer getName]
    }
  }
  puts "useful skew pass $pass: [dict size $candidates] buffers above misses, $swapped swapped"
  incr skewed $swapped
  if {$swapped == 0} {
    break
  }
}
puts "buffers swapped for useful skew: $skewed"
report_corners "after useful skew"

# SETUP REPAIR
# Only threshold swaps, so every wire stays. Hold and slew misses would need new cells and a
# new route, and are left to the final report.
# The router's incremental mode is opened around repair, whose swaps report the nets that
# they touch to it. Repair still sizes a few cells up in its last phases, so every cell that
# changed its footprint or its connections is checked, and a resized cell gets its own
# footprint back.
proc footprint {master} {
  regsub {_ASAP7_75t_(L|R|SL)$} $master {}
}

if {[sta::worst_slack -max] < 0} {
  set masters {}
  set connections {}
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
    dict set connections [$inst getName] [lmap iterm [$inst getITerms] {$iterm getNet}]
  }
  estimate_parasitics -placement
  foreach scene {ss ff} {
    read_spef -corner $scene $build/5_4_eco.spef
  }
  global_route -start_incremental
  repair_timing -setup -setup_margin 5 -sequence "vt_swap" -skip_pin_swap -skip_gate_cloning \
    -skip_buffering -skip_buffer_removal -skip_size_down -skip_last_gasp
  set restored 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} {
      error "setup repair added $name"
    }
    if {[lmap iterm [$inst getITerms] {$iterm getNet}] ne [dict get $connections $name]} {
      error "setup repair changed the connections of $name"
    }
    set before [dict get $masters $name]
    set after [[$inst getMaster] getName]
    if {[footprint $before] ne [footprint $after]} {
      set master [[ord::get_db] findMaster [footprint $before]_ASAP7_75t_[lindex [split $after _] end]]
      if {$master eq "NULL"} {
        set master [[ord::get_db] findMaster $before]
      }
      puts "  $name: $after back to [$master getName]"
      $inst swapMaster $master
      incr restored
    }
  }
  puts "cells given their footprint back: $restored"
  global_route -end_incremental -congestion_report_file $build/reports/5_4_eco_congestion.rpt
  report_corners "after setup swaps, swapped nets estimated"
}

# FILL
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose
check_supplies

save_stage 5_4_eco
