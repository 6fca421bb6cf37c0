read_db $::env(HANDOFF_ODB)
set block [ord::get_db_block]
set out [open $::env(HANDOFF_RAW) w]

proc um {value} {
  return [format %.3f [ord::dbu_to_microns $value]]
}

proc box_um {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc record {args} {
  puts $::out [join $args \t]
}

# OUTLINE
record die {*}[box_um [$block getDieArea]]
record core {*}[box_um [$block getCoreArea]]

# PORTS
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      record pin [$bterm getName] [$bterm getIoType] [$bterm getSigType] \
        [[$box getTechLayer] getName] {*}[box_um $box]
    }
  }
}

# MACROS AND THEIR PINS
# Only the bus and clock pins of a placed block are listed, which is what the alignment needs.
set sequential 0
set latches 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[regexp {^(SDF|DFF)} $master_name]} {
    incr sequential
  }
  if {[string match DLL* $master_name]} {
    incr latches
  }
  if {![$master isBlock]} {
    continue
  }
  set halo [$inst getHalo]
  set halo_um none
  if {$halo ne "NULL"} {
    set halo_um [join [box_um $halo] ,]
  }
  record macro [$inst getName] $master_name [$inst getOrient] {*}[box_um [$inst getBBox]] $halo_um
  if {$master_name ne "dbf_tile"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    if {[regexp {^(tx_in|tx_out|clk$)} $name]} {
      record macro_pin [$inst getName] $name {*}[box_um [$iterm getBBox]]
    }
  }
}
record count sequential $sequential
record count latches $latches

# KEEP-OUTS
foreach row [$block getRows] {
  record row {*}[box_um [$row getBBox]]
}
foreach blockage [$block getBlockages] {
  record blockage {*}[box_um [$blockage getBBox]] [expr {[$blockage isSoft] ? "soft" : "hard"}]
}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  record obstruction [[$box getTechLayer] getName] {*}[box_um $box]
}
foreach region [$block getRegions] {
  set members [llength [$region getRegionInsts]]
  foreach box [$region getBoundaries] {
    record region [$region getName] [$region getRegionType] $members {*}[box_um $box]
  }
}

# SUPPLY STRAPS
# Boxes of one strap are merged by net, layer, direction, width and centre line. Via landings
# are left out, or a row of them would read as one long strap.
set straps {}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    continue
  }
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      set shape [$box getWireShapeType]
      if {[$box isVia] || $shape ni {STRIPE FOLLOWPIN RING}} {
        continue
      }
      set layer [[$box getTechLayer] getName]
      set width [expr {[$box xMax] - [$box xMin]}]
      set length [expr {[$box yMax] - [$box yMin]}]
      if {$width <= $length} {
        set key [list $net_name $layer $shape V $width [expr {[$box xMin] + [$box xMax]}]]
        set span [list [$box yMin] [$box yMax]]
      } else {
        set key [list $net_name $layer $shape H $length [expr {[$box yMin] + [$box yMax]}]]
        set span [list [$box xMin] [$box xMax]]
      }
      if {[dict exists $straps $key]} {
        lassign [dict get $straps $key] low high
        set span [list [expr {min($low, [lindex $span 0])}] [expr {max($high, [lindex $span 1])}]]
      }
      dict set straps $key $span
    }
  }
}
dict for {key span} $straps {
  lassign $key net_name layer shape direction width centre
  record strap $net_name $layer $shape $direction [um $width] [format %.4f [expr {[ord::dbu_to_microns $centre] / 2.0}]] \
    [um [lindex $span 0]] [um [lindex $span 1]]
}

close $out
