set failures 0
set rows {}

proc result {target figure limit passed} {
  set verdict [expr {$passed ? "PASS" : "FAIL"}]
  if {!$passed} {
    incr ::failures
  }
  lappend ::rows [list $verdict $target $figure $limit]
  puts [format "%-4s  %-34s %-44s %s" $verdict $target $figure $limit]
}

proc open_block {file_name} {
  if {![file readable $file_name]} {
    error "$file_name is missing"
  }
  set database [odb::dbDatabase_create]
  odb::read_db $database $file_name
  return [[$database getChip] getBlock]
}

proc microns {block value} {
  return [expr {$value / double([$block getDbUnitsPerMicron])}]
}

proc pin_centre_x {block iterm} {
  set box [$iterm getBBox]
  return [microns $block [expr {([$box xMin] + [$box xMax]) / 2.0}]]
}

proc read_text {file_name} {
  set file [open $file_name]
  set text [read $file]
  close $file
  return $text
}

puts "tile database $::env(TARGETS_TILE_DB)"
puts "top database $::env(TARGETS_TOP_DB)"

# TILE UTILIZATION AND OUTLINE
# The figures come from the floorplan check, which runs first on the same databases.
set floorplan_log $::env(TARGETS_FLOORPLAN_LOG)
set floorplan_text [expr {[file readable $floorplan_log] ? [read_text $floorplan_log] : ""}]
foreach {target pattern limit} {
  "tile utilization at floorplan" {^(ok|FAIL) +floorplan utilization ([0-9.]+)} "0.52 +- 0.02"
  "tile outline ratio" {^(ok|FAIL) +outline ([0-9.]+ x [0-9.]+ um, ratio [0-9.]+)} "1.6 +- 3%"
} {
  if {[regexp -line $pattern $floorplan_text -> verdict figure]} {
    result $target $figure $limit [expr {$verdict eq "ok"}]
  } else {
    result $target "not read from $floorplan_log" $limit 0
  }
}

# TOP DATABASE
if {[catch {open_block $::env(TARGETS_TOP_DB)} top_block]} {
  result "top database" "not read: $top_block" "" 0
  set top_block ""
}
set tiles {}
if {$top_block ne ""} {
  foreach inst [$top_block getInsts] {
    if {[[$inst getMaster] getName] eq "dbf_tile"} {
      dict set tiles [$inst getName] $inst
    }
  }
  if {[dict size $tiles] != 8} {
    result "tiles in the top" "[dict size $tiles] found" "8" 0
  }
}

# CHANNELS BETWEEN TILES
# Columns are found by x and stacked by y. Row 0 is north.
set columns {}
dict for {name inst} $tiles {
  dict lappend columns [[$inst getBBox] xMin] $inst
}
set stacks {}
dict for {x members} $columns {
  set stack [lsort -command {apply {{a b} {expr {[[$b getBBox] yMin] - [[$a getBBox] yMin]}}}} $members]
  lappend stacks $stack
  set widths {}
  for {set index 1} {$index < [llength $stack]} {incr index} {
    set upper [lindex $stack [expr {$index - 1}]]
    set lower [lindex $stack $index]
    lappend widths [format %.3f [microns $top_block [expr {[[$upper getBBox] yMin] - [[$lower getBBox] yMax]}]]]
  }
  set names [lmap inst $stack {$inst getName}]
  set orients [lsort -unique [lmap inst $stack {$inst getOrient}]]
  set column_name [expr {[lindex $orients 0] eq "MY" ? "west" : "east"}]
  result "channels, $column_name column" "$widths um ([join $names {, }], $orients)" "0 to 10 um" \
    [expr {[llength $widths] == 3 && [tcl::mathfunc::max {*}$widths] <= 10.0 && [tcl::mathfunc::min {*}$widths] >= 0.0}]
}
set stacked [lmap stack $stacks {lmap inst $stack {$inst getName}}]
foreach {names orient} {{u_tile0 u_tile1 u_tile2 u_tile3} MY {u_tile4 u_tile5 u_tile6 u_tile7} R0} {
  set wrong {}
  foreach name $names {
    if {![dict exists $tiles $name] || [[dict get $tiles $name] getOrient] ne $orient} {
      lappend wrong $name
    }
  }
  set in_order [expr {$names in $stacked}]
  result "tile order, $orient column" [expr {$in_order && ![llength $wrong] ? "[join $names {, }] north to south" : "not as planned"}] \
    "rows 0 to 3" [expr {$in_order && ![llength $wrong]}]
}

# TRANSMIT-BUS PIN ALIGNMENT
# Each tile's tx_out on its north edge faces the tx_in of the tile above it.
foreach stack $stacks {
  for {set index 1} {$index < [llength $stack]} {incr index} {
    set upper [lindex $stack [expr {$index - 1}]]
    set lower [lindex $stack $index]
    set worst 0.0
    set missing 0
    for {set bit 0} {$bit < 104} {incr bit} {
      set out_pin [$lower findITerm "tx_out\[$bit\]"]
      set in_pin [$upper findITerm "tx_in\[$bit\]"]
      if {$out_pin eq "NULL" || $in_pin eq "NULL"} {
        incr missing
        continue
      }
      set offset [expr {abs([pin_centre_x $top_block $out_pin] - [pin_centre_x $top_block $in_pin])}]
      set worst [expr {max($worst, $offset)}]
    }
    result "bus pins [$lower getName] to [$upper getName]" [format "offset %.3f um, %d of 104 bits missing" $worst $missing] \
      "0 um, [$lower getOrient]" [expr {$worst <= 0.001 && $missing == 0}]
  }
}

# SLVT SHARE
# The plan counts cells. Physical-only cells (taps, fill, decap) are left out.
foreach {level file_name} [list tile $::env(TARGETS_TILE_DB) top $::env(TARGETS_TOP_DB)] {
  if {[catch {open_block $file_name} block]} {
    result "SLVT share, $level" "not read: $block" "at most 28% of cells" 0
    continue
  }
  set cells 0
  set slvt 0
  set area 0.0
  set slvt_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {![$master isCore] || [regexp {^(FILLER|TAPCELL|DECAP)} $name]} continue
    set cell_area [expr {[microns $block [$master getWidth]] * [microns $block [$master getHeight]]}]
    incr cells
    set area [expr {$area + $cell_area}]
    if {[string match *_ASAP7_75t_SL $name]} {
      incr slvt
      set slvt_area [expr {$slvt_area + $cell_area}]
    }
  }
  if {$cells == 0} {
    result "SLVT share, $level" "no cells in $file_name" "at most 28% of cells" 0
    continue
  }
  set share [expr {100.0 * $slvt / $cells}]
  result "SLVT share, $level" [format "%.1f%% (%d of %d cells, %.1f%% of area), %s" $share $slvt $cells \
    [expr {100.0 * $slvt_area / $area}] [file tail $file_name]] "at most 28% of cells" [expr {$share <= 28.0}]
}

# REGISTER STAGES
# Follows data forward from a set of nets through gates and flops to output ports, and gives
# the number of flops passed on the way to each port reached. Scan, enable and clock pins
# are not followed. A tile is passed from a tx_in pin to its tx_out pin at the stage count
# given in hops.
proc register_stages {nets port_pattern {hops {}}} {
  set reached {}
  set queue [lmap net $nets {list $net 0}]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net depth
    if {$depth > 20 || [dict exists $seen [$net getId],$depth]} continue
    dict set seen [$net getId],$depth 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match $port_pattern [$bterm getName]]} {
        dict set reached $depth 1
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      set next $depth
      if {[$master isBlock]} {
        if {[dict size $hops] && [regexp {^tx_in\[(\d+)\]$} $pin -> bit]} {
          set output [$inst findITerm "tx_out\[$bit\]"]
          if {$output ne "NULL" && [$output getNet] ne "NULL"} {
            lappend queue [list [$output getNet] [expr {$depth + [dict get $hops stages]}]]
          }
        }
        continue
      }
      set cell [$master getName]
      if {[regexp {^(SDF|DFF)} $cell]} {
        if {$pin ne "D"} continue
        incr next
      } elseif {[regexp {^(ICG|DLL|DHL)} $cell]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [list [$output getNet] $next]
        }
      }
    }
  }
  return [lsort -integer [dict keys $reached]]
}

proc port_nets {terms pattern} {
  set nets {}
  foreach term $terms {
    set name [expr {[string match *dbITerm* $term] ? [[$term getMTerm] getName] : [$term getName]}]
    if {[string match $pattern $name] && [$term getNet] ne "NULL"} {
      lappend nets [$term getNet]
    }
  }
  return $nets
}

# LATENCIES
# The testbench prints the transmit-bus figures of its workload test. It prints none from psum
# to beam, so that one is counted in the top's netlist, which also gives a second figure for
# the bus.
set bench_log $::env(TARGETS_BENCH_LOG)
set bench_text [expr {[file readable $bench_log] ? [read_text $bench_log] : ""}]
if {[regexp -line {^FIGURE tx_west_latency_cycles (\d+)} $bench_text -> west]
    && [regexp -line {^FIGURE tx_east_latency_cycles (\d+)} $bench_text -> east]} {
  result "transmit bus, testbench" "west $west, east $east cycles" "at most 11, equal" \
    [expr {$west <= 11 && $east <= 11 && $west == $east}]
} else {
  result "transmit bus, testbench" "no figure in $bench_log" "at most 11, equal" 0
}
if {[regexp -line {^FIGURE psum\S*beam\S* (\d+)} $bench_text -> cycles]} {
  result "psum to beam, testbench" "$cycles cycles" "at most 7" [expr {$cycles <= 7}]
} else {
  puts "note  the testbench prints no psum-to-beam figure"
}

if {$top_block ne "" && [dict size $tiles] == 8} {
  dict for {name inst} $tiles {
    set stages [register_stages [port_nets [$inst getITerms] {psum_[iq]*}] {beam_[iq]*}]
    result "psum to beam, netlist, $name" "[expr {[llength $stages] ? [join $stages {, }] : {none}}] cycles" "at most 7" \
      [expr {[llength $stages] && [lindex $stages end] <= 7}]
  }
  if {[catch {open_block $::env(TARGETS_TILE_DB)} tile_block]} {
    result "transmit bus, netlist" "tile not read: $tile_block" "at most 11, equal" 0
  } else {
    set tile_stages [register_stages [port_nets [$tile_block getBTerms] tx_in*] tx_out*]
    set column_stages {}
    foreach column {w e} {
      dict set column_stages $column [register_stages [port_nets [$top_block getBTerms] tx_${column}_in*] tx_${column}_out* \
        [dict create stages [lindex $tile_stages end]]]
    }
    set west [dict get $column_stages w]
    set east [dict get $column_stages e]
    result "transmit bus, netlist" "west $west, east $east cycles (tile $tile_stages)" "at most 11, equal" \
      [expr {[llength $tile_stages] == 1 && [llength $west] == 1 && $west eq $east && $west <= 11}]
  }
}

# IR DROP SPLIT
# Sign-off reports the drop of a level fed at its own pins. The newest run of each level counts.
foreach {level design limit} {tile dbf_tile 0.5 top dbf_top 2.5} {
  set newest ""
  foreach report [glob -nocomplain $::env(TARGETS_SIGNOFF)/*/report.json] {
    set folder [file dirname $report]
    if {![regexp "\"top\": \"$design\"" [read_text $report]] || ![llength [glob -nocomplain $folder/ir/*.log]]} continue
    if {$newest eq "" || [file mtime $folder/ir] > [file mtime $newest/ir]} {
      set newest $folder
    }
  }
  if {$newest eq ""} {
    result "IR drop, $level share" "not measured (no sign-off ir report)" "at most $limit%" 0
    continue
  }
  set drops {}
  foreach log [lsort [glob $newest/ir/*.log]] {
    if {[regexp {Percentage drop\s*:\s*([0-9.]+)} [read_text $log] -> percent]} {
      lappend drops "[file rootname [file tail $log]] $percent%"
      set worst [expr {[info exists worst] ? max($worst, $percent) : $percent}]
    }
  }
  if {![llength $drops]} {
    result "IR drop, $level share" "not read from $newest/ir" "at most $limit%" 0
  } else {
    result "IR drop, $level share" "[join $drops {, }] ([file tail $newest])" "at most $limit%" [expr {$worst <= $limit}]
  }
  unset -nocomplain worst
}

# SUMMARY
set file [open $::env(TARGETS_DIR)/targets.txt w]
puts $file "tile database $::env(TARGETS_TILE_DB)"
puts $file "top database $::env(TARGETS_TOP_DB)"
puts $file ""
foreach row $rows {
  puts $file [format "%-4s  %-34s %-44s %s" {*}$row]
}
close $file
if {$failures} {
  puts "target check: $failures failed"
  exit 1
}
puts "target check: all passed"
