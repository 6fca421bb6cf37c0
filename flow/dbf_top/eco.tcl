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

# SETUP, HOLD AND SLEW SWAPS
# Every change is one threshold step of a cell, made with swapMaster, so each footprint and
# every wire stays and the router is never opened. Run r18 let repair_timing make the setup
# swaps inside the router's incremental mode: closing it dropped the detailed wires of 179
# nets, and a later try without it stopped repair on signal 11 in the router's callback,
# while the nets still lost their wires with the mode left open. The stage checks before it
# saves that every net still has its wires.
#
# A miss is followed back from its endpoint through the input with the worst slack of its
# kind, past cells that cannot take the step, for at most 16 cells, and stops at a register
# or a clock buffer. Setup: every cell on that path that can get faster does, where every
# path through its outputs keeps 10 ps of hold slack. Hold: the first cell that can get
# slower does, where every path through its outputs keeps 30 ps of setup slack; the
# launching register counts too, where its own data inputs also keep 30 ps of setup slack
# and 5 ps of hold slack, since a slower register has other setup and hold times. On the routed top of run r18 the hold
# misses were shift paths through R hold buffers to the next flop's SI, a macro input and an
# element input, by at most 6.6 ps at FF. The one miss left by run r19, the steering RAM's
# ce_in, lies behind seven R hold buffers and an R inverter, and so nine cells back, at its
# LVT launching register.
proc net_driver {pin} {
  if {$pin eq "" || $pin eq "NULL"} {
    return ""
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq "" || $net eq "NULL"} {
    # A top-level port gives no net this way; its net has its name.
    set net [get_nets -quiet [get_full_name $pin]]
  }
  if {$net eq "" || $net eq "NULL"} {
    puts "  no net found for [get_full_name $pin]"
    return ""
  }
  foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
    return [get_cells -of_objects $driver]
  }
  return ""
}

# The worst slack over a cell's outputs, on the max or min side.
proc output_slack {cell side} {
  set worst 1e9
  foreach pin [get_pins -of_objects $cell -filter "direction==output"] {
    set slack [get_property $pin slack_$side]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# The worst slack over a cell's data inputs, the clock pins left out.
proc input_slack {cell side} {
  set worst 1e9
  foreach pin [get_pins -of_objects $cell -filter "direction==input"] {
    if {[get_property $pin lib_pin_name] in {CLK CLKN}} {
      continue
    }
    set slack [get_property $pin slack_$side]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc is_register {cell} {
  foreach pin [get_pins -of_objects $cell -filter "direction==input"] {
    if {[get_property $pin lib_pin_name] in {CLK CLKN}} {
      return 1
    }
  }
  return 0
}

proc hold_candidate {pin} {
  set cell [net_driver $pin]
  for {set depth 0} {$depth < 16 && $cell ne ""} {incr depth} {
    if {[string match clk* [get_full_name $cell]]} {
      return ""
    }
    set master [[[sta::sta_to_db_inst $cell] getMaster] getName]
    set register [is_register $cell]
    if {[regexp {_ASAP7_75t_(L|SL)$} $master] && [output_slack $cell max] >= 30.0
        && (!$register || ([input_slack $cell max] >= 30.0 && [input_slack $cell min] >= 5.0))} {
      return $cell
    }
    if {$register} {
      return ""
    }
    set worst ""
    set worst_slack 1e9
    foreach input [get_pins -of_objects $cell -filter "direction==input"] {
      set slack [get_property $input slack_min]
      if {$slack ne "" && $slack < $worst_slack} {
        set worst $input
        set worst_slack $slack
      }
    }
    if {$worst eq ""} {
      return ""
    }
    set cell [net_driver $worst]
  }
  return ""
}

# The endpoints are the input pins of every register and macro, whose slack of one side is
# under the margin. The clock pins are left out.
proc endpoints_under {side margin} {
  global block
  set ends {}
  set pins {}
  dict for {name entry} [register_pins] {
    lappend pins {*}[lindex $entry 0]
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend pins {*}[get_pins -of_objects [get_cells [$inst getName]] -filter "direction==input"]
    }
  }
  foreach pin $pins {
    if {[get_property $pin lib_pin_name] in {CLK CLKN clk}} {
      continue
    }
    set slack [get_property $pin slack_$side]
    if {$slack ne "" && $slack < $margin} {
      lappend ends $pin
    }
  }
  return $ends
}

proc setup_path_cells {pin} {
  set cells {}
  set cell [net_driver $pin]
  for {set depth 0} {$depth < 16 && $cell ne ""} {incr depth} {
    if {[string match clk* [get_full_name $cell]]} {
      break
    }
    lappend cells $cell
    if {[is_register $cell]} {
      break
    }
    set worst ""
    set worst_slack 1e9
    foreach input [get_pins -of_objects $cell -filter "direction==input"] {
      set slack [get_property $input slack_max]
      if {$slack ne "" && $slack < $worst_slack} {
        set worst $input
        set worst_slack $slack
      }
    }
    if {$worst eq ""} {
      break
    }
    set cell [net_driver $worst]
  }
  return $cells
}

set setup_swaps 0
for {set pass 1} {$pass <= 6} {incr pass} {
  set ends [endpoints_under max 5.0]
  set cells {}
  foreach endpoint $ends {
    foreach cell [setup_path_cells $endpoint] {
      set master [[[sta::sta_to_db_inst $cell] getMaster] getName]
      if {[regexp {_ASAP7_75t_(L|R)$} $master] && [output_slack $cell min] >= 10.0} {
        dict set cells [get_full_name $cell] $cell
      }
    }
  }
  set swapped 0
  dict for {name cell} $cells {
    incr swapped [swap_step [sta::sta_to_db_inst $cell] faster]
  }
  puts "setup swaps pass $pass: [llength $ends] endpoints under 5 ps, $swapped cells on their paths swapped"
  incr setup_swaps $swapped
  if {$swapped == 0} {
    break
  }
}
report_corners "after setup swaps"

set hold_swaps 0
for {set pass 1} {$pass <= 3} {incr pass} {
  set drivers {}
  set ends [endpoints_under min 2.0]
  foreach endpoint $ends {
    set cell [hold_candidate $endpoint]
    if {$cell eq ""} {
      puts "  no cell to slow down before [get_full_name $endpoint]"
    } else {
      dict set drivers [get_full_name $cell] $cell
    }
  }
  set swapped 0
  dict for {name cell} $drivers {
    incr swapped [swap_step [sta::sta_to_db_inst $cell] slower]
  }
  puts "hold swaps pass $pass: [llength $ends] endpoints under 2 ps, $swapped cells on their paths swapped"
  incr hold_swaps $swapped
  if {$swapped == 0} {
    break
  }
}
report_corners "after hold swaps"

# SLEW SWAPS
# A net over the slew limit gets its driver one threshold step faster, and so stronger,
# where every path through the driver keeps 10 ps of hold slack.
set slew_swaps 0
for {set pass 1} {$pass <= 2} {incr pass} {
  tee -variable slew_report {report_check_types -max_slew -violators}
  set drivers {}
  foreach {line pin} [regexp -all -inline -line {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $slew_report] {
    set driver [net_driver [get_pins -quiet $pin]]
    if {$driver eq ""} {
      puts "  no driver found for $pin"
    } else {
      dict set drivers [get_full_name $driver] $driver
    }
  }
  set swapped 0
  dict for {name driver} $drivers {
    if {[output_slack $driver min] >= 10.0} {
      incr swapped [swap_step [sta::sta_to_db_inst $driver] faster]
    }
  }
  puts "slew swaps pass $pass: [dict size $drivers] drivers over the limit, $swapped swapped"
  incr slew_swaps $swapped
  if {$swapped == 0} {
    break
  }
}
puts "threshold swaps for setup: $setup_swaps, for hold: $hold_swaps, for slew: $slew_swaps"
report_corners "after hold and slew swaps"
report_check_types -max_slew -max_capacitance -violators

# Every threshold swap keeps the wires, so a net without them is a fault of this stage.
if {![design_is_routed -verbose]} {
  error "a net lost its wires in the ECO stage"
}

# FILL
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose
check_supplies

save_stage 5_4_eco
