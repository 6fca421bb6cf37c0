set failures 0

proc expect {condition message} {
  if {[uplevel 1 [list expr $condition]]} {
    puts "ok    $message"
  } else {
    puts "FAIL  $message"
    incr ::failures
  }
}

proc listing {items} {
  if {[llength $items] == 0} {
    return ""
  }
  return " ([join [lrange $items 0 4] {, }])"
}

proc microns {value} {
  return [expr {$value / double($::dbu)}]
}

proc centre {box axis} {
  if {$axis eq "x"} {
    return [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}]
  }
  return [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

proc instance_area {block} {
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isCore]} {
      set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
  }
  return $area
}

# UTILIZATION AT THE FLOORPLAN
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $::env(CHECK_FLOORPLAN)
set floorplan_block [[$floorplan_db getChip] getBlock]
set dbu [$floorplan_block getDbUnitsPerMicron]
set core [$floorplan_block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set utilization [expr {[instance_area $floorplan_block] / $core_area}]
expect {abs($utilization - 0.52) <= 0.02} [format "floorplan utilization %.3f (0.52 +- 0.02)" $utilization]

# OUTLINE
read_db $::env(CHECK_PLACED)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
set ratio [expr {$die_width / $die_height}]
expect {abs($ratio / 1.6 - 1) <= 0.03} [format "outline %.2f x %.2f um, ratio %.3f (1.6 +- 3%%)" $die_width $die_height $ratio]

# MACROS
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set property [odb::dbStringProperty_find $inst macro_role]
    set role [expr {$property eq "NULL" ? "none" : [$property getValue]}]
    dict lappend macros $role $inst
  }
}
foreach {role count} {history 1 coefficient 1 reorder 1 weight 2} {
  set found [expr {[dict exists $macros $role] ? [llength [dict get $macros $role]] : 0}]
  expect {$found == $count} "$count $role RAM(s) found, $found placed"
}
expect {![dict exists $macros none]} "every macro has a role"

set centre_line [expr {$die_width / 2}]
set band_west [expr {$centre_line - 10.0}]
set band_east [expr {$centre_line + 10.0}]
set grid [$tech getManufacturingGrid]
dict for {role instances} $macros {
  foreach inst $instances {
    set name "$role RAM [$inst getName]"
    set box [$inst getBBox]
    expect {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]} "$name inside the core"
    expect {[$box xMin] % $grid == 0 && [$box yMin] % $grid == 0} "$name on the manufacturing grid"
    expect {[microns [$box xMax]] <= $band_west || [microns [$box xMin]] >= $band_east} "$name outside the transmit-bus band"

    set west_pins 0
    set other_pins 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} continue
      if {abs([[$iterm getBBox] xMin] - [$box xMin]) <= 0.1 * $dbu} {
        incr west_pins
      } else {
        incr other_pins
      }
    }
    expect {$west_pins > 0 && $other_pins == 0} "$name pins face west ([$inst getOrient], $west_pins on the west edge, $other_pins elsewhere)"

    set halo [$inst getHalo]
    expect {$halo ne "NULL"} "$name has a halo"
    set keepout_west [expr {[$box xMin] - 1.9 * $dbu}]
    set keepout_east [expr {[$box xMax] + 1.9 * $dbu}]
    set keepout_south [expr {[$box yMin] - 1.9 * $dbu}]
    set keepout_north [expr {[$box yMax] + 1.9 * $dbu}]
    set crossing 0
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      if {[$row_box xMax] > $keepout_west && [$row_box xMin] < $keepout_east
          && [$row_box yMax] > $keepout_south && [$row_box yMin] < $keepout_north} {
        incr crossing
      }
    }
    expect {$crossing == 0} "$name keeps its 2 um halo free of rows ($crossing rows enter it)"
  }
}

set history [lindex [dict get $macros history] 0]
set history_box [$history getBBox]
expect {abs([$history_box xMax] - [$core xMax]) <= 0.05 * $dbu && abs([$history_box yMax] - [$core yMax]) <= 0.05 * $dbu} "history RAM flush with the north-east corner of the core"
dict for {role instances} $macros {
  foreach inst $instances {
    if {$inst eq $history} continue
    set box [$inst getBBox]
    set in_band [expr {[$box xMax] > [$history_box xMin] - 10 * $dbu && [$box xMin] < [$history_box xMin]
      && [$box yMax] > [$history_box yMin] && [$box yMin] < [$history_box yMax]}]
    expect {!$in_band} "$role RAM [$inst getName] outside the 10 um band at the history RAM pins"
  }
}
foreach inst [dict get $macros coefficient] {
  set setback [microns [expr {[$core xMax] - [[$inst getBBox] xMax]}]]
  expect {$setback >= 15.0} [format "coefficient RAM %.2f um from the east edge of the core (at least 15)" $setback]
}
foreach inst [dict get $macros weight] {
  expect {[microns [[$inst getBBox] xMax]] <= $band_west && [microns [[$inst getBBox] xMax]] >= $band_west - 2.0} "weight RAM [$inst getName] just west of the band"
}
foreach inst [dict get $macros reorder] {
  expect {[microns [[$inst getBBox] xMin]] >= $band_east} "reorder RAM [$inst getName] east of the band"
}

# PINS
set wrong_edge {}
set tx_x {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set box [$bterm getBBox]
  set edge inside
  if {[$box xMin] == [$die xMin]} {
    set edge west
  } elseif {[$box xMax] == [$die xMax]} {
    set edge east
  } elseif {[$box yMin] == [$die yMin]} {
    set edge south
  } elseif {[$box yMax] == [$die yMax]} {
    set edge north
  }
  set wanted west
  if {[regexp {^elem_(valid|i|q)\[} $name]} {
    set wanted east
    if {[$box yMax] > [$history_box yMin]} {
      lappend wrong_edge "$name (beside the history RAM)"
    }
  } elseif {[regexp {^tx_in\[(\d+)\]} $name -> bit]} {
    set wanted south
    dict set tx_x $bit in [centre $box x]
  } elseif {[regexp {^tx_out\[(\d+)\]} $name -> bit]} {
    set wanted north
    dict set tx_x $bit out [centre $box x]
  }
  if {$edge ne $wanted} {
    lappend wrong_edge "$name ($edge, not $wanted)"
  }
}
expect {[llength $wrong_edge] == 0} "pins on their edges[listing $wrong_edge]"

set misaligned {}
set outside_band {}
dict for {bit position} $tx_x {
  if {![dict exists $position in] || ![dict exists $position out]} {
    lappend misaligned "tx bit $bit unpaired"
    continue
  }
  if {abs([dict get $position in] - [dict get $position out]) > 0.001} {
    lappend misaligned "tx_out\[$bit\] at x [dict get $position out], tx_in\[$bit\] at [dict get $position in]"
  }
  if {abs([dict get $position in] - $centre_line) > 10.0} {
    lappend outside_band "tx_in\[$bit\]"
  }
}
expect {[dict size $tx_x] == 104 && [llength $misaligned] == 0} "tx_out pins at the x of their tx_in pins[listing $misaligned]"
expect {[llength $outside_band] == 0} "transmit-bus pins within 10 um of the centre line[listing $outside_band]"
set clock_y [centre [[$block findBTerm clk] getBBox] y]
expect {abs($clock_y - $die_height / 2) <= 1.0} [format "clk at mid-height (%.2f of %.2f um)" $clock_y $die_height]

# ROUTING LAYERS
set top_layer [$tech findLayer M6]
set max_routing [$block getMaxRoutingLayer]
expect {$max_routing == [$top_layer getRoutingLevel] && [$block getMinRoutingLayer] >= 1} "signal routing layers M[$block getMinRoutingLayer] to M$max_routing (at most M6)"
set high_shapes 0
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > [$top_layer getRoutingLevel]} {
        incr high_shapes
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      if {[[$box getTechLayer] getRoutingLevel] > [$top_layer getRoutingLevel]} {
        incr high_shapes
      }
    }
  }
}
expect {$high_shapes == 0} "no pin or supply shape above M6 ($high_shapes found)"
foreach supply {VDD VSS} {
  set bterm [$block findBTerm $supply]
  set layers {}
  if {$bterm ne "NULL"} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend layers [[$box getTechLayer] getName]
      }
    }
  }
  expect {[llength $layers] > 0 && [lsort -unique $layers] eq "M6"} "$supply pins on M6 ([lsort -unique $layers])"
}

# SCAN CHAINS
# Follows each chain from scan_in through buffers and inverters to the next SI pin, and
# finally to scan_out.
proc next_stage {net} {
  set found {}
  set queue [list $net]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue current]
    if {[dict exists $seen $current]} continue
    dict set seen $current 1
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

set scan_flops 0
set plain_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    incr scan_flops
  } elseif {[regexp {^(DFF|DHL|DLL|SDFL)} $master]} {
    incr plain_flops
  }
}
expect {$plain_flops == 0} "every flop is a scan flop ($plain_flops plain, $scan_flops scan)"

set chained 0
set lengths {}
for {set chain 0} {$chain < 4} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set end ""
  set visited {}
  while {$net ne "NULL" && $end eq ""} {
    set stages [next_stage $net]
    set flops [lsearch -all -inline -index 0 $stages flop]
    set ports [lsearch -all -inline -index 0 $stages port]
    if {[llength $flops] == 1} {
      set flop [lindex $flops 0 1]
      if {[dict exists $visited $flop]} {
        set end "a loop"
        break
      }
      dict set visited $flop 1
      incr length
      set net [[$flop findITerm QN] getNet]
    } elseif {[llength $flops] == 0 && [lsearch -exact -index 1 $ports "scan_out\[$chain\]"] >= 0} {
      set end "scan_out\[$chain\]"
    } else {
      set end "a break after $length flops"
    }
  }
  incr chained $length
  lappend lengths $length
  expect {$end eq "scan_out\[$chain\]" && $length > 0} "chain $chain runs from scan_in\[$chain\] through $length flops to $end"
}
expect {$chained == $scan_flops} "four chains hold all $scan_flops scan flops ($chained chained, lengths $lengths)"

if {$failures} {
  puts "floorplan check: $failures failed"
  exit 1
}
puts "floorplan check: all passed"
