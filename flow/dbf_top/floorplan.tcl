source [file join [file dirname [info script]] setup.tcl]

# NETLIST
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_2048x39.lef
read_lef $abstract/dbf_tile.lef
read_verilog $build/1_synth.v
link_design dbf_top
read_constraints

set db [ord::get_db]
set block [ord::get_db_block]

# TILE OUTLINE
set tile_master [$db findMaster dbf_tile]
set tile_width [microns [$tile_master getWidth]]
set tile_height [microns [$tile_master getHeight]]

# DIE
# Two columns of four tiles around the spine. The 20 um strips at the column ends run from
# the die edge to the end tiles. place_macro may shift a tile by half an M5 track to put its
# pins on the top's tracks, so the outer tile edges stand one track inside the core, and the
# core width is rounded up to whole sites.
# A port column of 70 sites between each outer die edge and its tiles holds the element port
# buffers beside their pins. The tile's 2 um row halo leaves about 1.8 um of each row there.
set channel 6.0
set strip 20.0
set spine 45.0
set margin 1.08
set site 0.054
set track 0.048
set port_column [expr {70 * $site}]
set core_width [expr {ceil((2 * $tile_width + $spine + 2 * $track + 2 * $port_column) / $site) * $site}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {2 * $strip + 4 * $tile_height + 3 * $channel}]
puts [format "tile %.3f x %.3f um, die %.3f x %.3f um" $tile_width $tile_height $die_width $die_height]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $platform/openRoad/make_tracks.tcl

set core [$block getCoreArea]
set core_south [microns [$core yMin]]
set core_north [microns [$core yMax]]

# TILES
# Row 0 is the north row. West tiles are mirrored so that their spine edge faces east, and
# place_macro puts each copy on the routing tracks.
set west_x [expr {$margin + $port_column + $track}]
set east_x [expr {$margin + $core_width - $port_column - $track - $tile_width}]
for {set row 0} {$row < 4} {incr row} {
  set y [expr {$strip + (3 - $row) * ($tile_height + $channel)}]
  place_macro -macro_name u_tile$row -location [list $west_x $y] -orientation MY
  place_macro -macro_name u_tile[expr {$row + 4}] -location [list $east_x $y] -orientation R0
}

foreach row {0 1 2 3} {
  set west [$block findInst u_tile$row]
  set east [$block findInst u_tile[expr {$row + 4}]]
  foreach tile [list $west $east] {
    set box [$tile getBBox]
    puts [format "%s %s at %.3f %.3f" [$tile getName] [$tile getOrient] [microns [$box xMin]] [microns [$box yMin]]]
  }
  if {[[$west getBBox] yMin] != [[$east getBBox] yMin]} {
    error "row $row: the columns are not level"
  }
}

# STEERING RAM
# Upright at the top of the spine's northern half, pins on its west edge facing the logic
# column. Its back stands 2 um off the east tiles, room for their pins to reach M5.
set ram_gap 2.0
set rams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_2048x39"} {
    lappend rams $inst
  }
}
if {[llength $rams] != 1} {
  error "expected one steering RAM, found [llength $rams]"
}
set ram [lindex $rams 0]
set ram_master [$ram getMaster]
set ram_x [expr {$east_x - $ram_gap - [microns [$ram_master getWidth]]}]
set ram_y [expr {$die_height - $strip - [microns [$ram_master getHeight]]}]
place_macro -macro_name [$ram getName] -location [list $ram_x $ram_y] -orientation R0
puts [format "steering RAM %s at %.3f %.3f" [$ram getName] \
  [microns [[$ram getBBox] xMin]] [microns [[$ram getBBox] yMin]]]

# CHANNELS
# The 6 um between stacked tiles carry only the bus and the grid.
foreach column {west east} {
  set first [expr {$column eq "west" ? 0 : 4}]
  for {set row 0} {$row < 3} {incr row} {
    set upper [[$block findInst u_tile[expr {$first + $row}]] getBBox]
    set lower [[$block findInst u_tile[expr {$first + $row + 1}]] getBBox]
    set x1 [microns [$upper xMin]]
    set x2 [microns [$upper xMax]]
    set y1 [microns [$lower yMax]]
    set y2 [microns [$upper yMin]]
    puts [format "%s channel %d: %.3f um" $column $row [expr {$y2 - $y1}]]
    create_blockage -region [list $x1 $y1 $x2 $y2]
  }
}

# COLUMN-END STRIPS
# The bus registers at each end of a column are fenced into the strip, with the gates between
# them and the pins that serve nothing else. The walks pass at most three gates.
proc is_register {inst} {
  return [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]
}

proc is_tile {inst} {
  return [expr {[[$inst getMaster] getName] eq "dbf_tile"}]
}

# Gates met on the way from a net, forward to its loads or back to its driver, and the first
# registers reached.
proc walk {net direction depth} {
  set found {}
  foreach iterm [$net getITerms] {
    set wanted [expr {$direction eq "forward" ? [$iterm isInputSignal] : [$iterm isOutputSignal]}]
    set inst [$iterm getInst]
    if {!$wanted || [is_tile $inst]} {
      continue
    }
    lappend found $inst
    if {[is_register $inst] || $depth == 0} {
      continue
    }
    foreach next [$inst getITerms] {
      set onward [expr {$direction eq "forward" ? [$next isOutputSignal] : [$next isInputSignal]}]
      if {$onward && [$next getNet] ne "NULL"} {
        lappend found {*}[walk [$next getNet] $direction [expr {$depth - 1}]]
      }
    }
  }
  return $found
}

proc strip_cells {port_nets direction} {
  set registers {}
  set gates {}
  foreach net $port_nets {
    foreach inst [walk $net $direction 3] {
      if {[is_register $inst]} {
        dict set registers $inst 1
      } else {
        dict set gates $inst 1
      }
    }
  }
  set tile_side [expr {$direction eq "forward" ? "QN" : "D"}]
  foreach register [dict keys $registers] {
    foreach inst [walk [[$register findITerm $tile_side] getNet] $direction 3] {
      if {![is_register $inst]} {
        dict set gates $inst 1
      }
    }
  }

  # A gate stays only while every load it drives is in the strip.
  set members [dict merge $registers $gates]
  set changed 1
  while {$changed} {
    set changed 0
    foreach gate [dict keys $gates] {
      if {![dict exists $members $gate]} {
        continue
      }
      foreach iterm [$gate getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
          continue
        }
        foreach load [[$iterm getNet] getITerms] {
          set inst [$load getInst]
          if {[$load isInputSignal] && ![is_tile $inst] && ![dict exists $members $inst]} {
            dict unset members $gate
            set changed 1
            break
          }
        }
      }
    }
  }
  return [list [dict size $registers] [dict keys $members]]
}

proc fence {name box members} {
  set region [odb::dbRegion_create [ord::get_db_block] $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region {*}[lmap value $box {dbu $value}]
  foreach inst $members {
    join_fence $region $inst
  }
}

foreach column {west east} side {w e} {
  set first [expr {$column eq "west" ? 0 : 4}]
  set north_tile [$block findInst u_tile$first]
  set south_tile [$block findInst u_tile[expr {$first + 3}]]
  set x1 [microns [[$north_tile getBBox] xMin]]
  set x2 [microns [[$north_tile getBBox] xMax]]
  foreach end {south north} {
    set nets {}
    foreach bterm [$block getBTerms] {
      if {[string match [expr {$end eq "south" ? "tx_${side}_in*" : "tx_${side}_out*"}] [$bterm getName]]} {
        lappend nets [$bterm getNet]
      }
    }
    lassign [strip_cells $nets [expr {$end eq "south" ? "forward" : "backward"}]] registers members
    if {$registers != 104} {
      error "$column $end strip: $registers registers found for 104 bus bits"
    }
    if {$end eq "south"} {
      set box [list $x1 $core_south $x2 [microns [[$south_tile getBBox] yMin]]]
    } else {
      set box [list $x1 [microns [[$north_tile getBBox] yMax]] $x2 $core_north]
    }
    fence ${column}_${end}_strip $box $members
    puts "${column} ${end} strip: $registers registers, [llength $members] cells"
  }
}

# PINS
proc place_pin_at {name layer x y} {
  set size [expr {$layer eq "M4" ? {0.096 0.024} : {0.024 0.096}}]
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size -force_to_die_boundary
}

proc centre {box axis} {
  if {$axis eq "x"} {
    return [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  }
  return [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Element pins on the outer die edge, each level with the tile pin that it feeds.
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![string match elem_* $name]} {
    continue
  }
  set tile_pin NULL
  foreach iterm [[$bterm getNet] getITerms] {
    if {[is_tile [$iterm getInst]]} {
      set tile_pin $iterm
    }
  }
  if {$tile_pin eq "NULL"} {
    error "$name reaches no tile pin"
  }
  set edge_x [expr {[centre [[$tile_pin getInst] getBBox] x] < $die_width / 2 ? 0 : $die_width}]
  place_pin_at $name M4 $edge_x [centre [$tile_pin getBBox] y]
}

# Bus pins over each column's band, south pins at the x of the south tile's tx_in and north
# pins at the x of the north tile's tx_out.
foreach side {w e} first {0 4} {
  set north_tile [$block findInst u_tile$first]
  set south_tile [$block findInst u_tile[expr {$first + 3}]]
  for {set bit 0} {$bit < 104} {incr bit} {
    place_pin_at "tx_${side}_in\[$bit\]" M5 [centre [[$south_tile findITerm "tx_in\[$bit\]"] getBBox] x] 0
    place_pin_at "tx_${side}_out\[$bit\]" M5 [centre [[$north_tile findITerm "tx_out\[$bit\]"] getBBox] x] $die_height
  }
}

# Spine pins in runs centred on the spine, four M5 tracks apart. On the north edge the beam
# output comes first from the west, then the clocks, resets and test controls, then APB.
# The column chains run north through the four tiles, so their scan outputs leave at the
# north edge, and the spine chains start and end at the south edge.
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    set group {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend group [$bterm getName]
      }
    }
    lappend names {*}[lsort -dictionary $group]
  }
  return $names
}

proc place_pin_run {names y x_centre} {
  set step 0.192
  set start [expr {$x_centre - ([llength $names] - 1) * $step / 2}]
  set start [expr {round(($start - 0.012) / 0.048) * 0.048 + 0.012}]
  foreach name $names {
    place_pin_at $name M5 $start $y
    set start [expr {$start + $step}]
  }
}

set spine_centre [expr {$die_width / 2}]
place_pin_run [port_names {beam_tag* beam_q* beam_i* beam_valid clk pclk rst_n presetn scan_en test_mode
  {scan_out\[[0-7]\]} apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* apb_pstrb* apb_pprot* apb_prdata*
  apb_pready apb_pslverr}] $die_height $spine_centre
place_pin_run [port_names {scan_in* {scan_out\[[89]\]} {scan_out\[1[01]\]}}] 0 $spine_centre

foreach bterm [$block getBTerms] {
  set pins [$bterm getBPins]
  if {[llength $pins] == 0 || [[lindex $pins 0] getPlacementStatus] eq "NONE"} {
    error "[$bterm getName] is not placed"
  }
}

save_stage 2_1_floorplan
