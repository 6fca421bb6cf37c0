source [file join [file dirname [info script]] setup.tcl]
open_stage 3_1_global_place

set block [ord::get_db_block]

# CLOCK DOMAINS
# A flop's domain is the top port that its clock comes from, through clock gates and buffers.
proc clock_port {net} {
  for {set step 0} {$step < 16} {incr step} {
    set ports [$net getBTerms]
    if {[llength $ports] > 0} {
      return [[lindex $ports 0] getName]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set next NULL
    foreach pin {CLK A} {
      set iterm [$driver findITerm $pin]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        set next [$iterm getNet]
        break
      }
    }
    if {$next eq "NULL"} {
      return ""
    }
    set net $next
  }
  return ""
}

set flops {clk {} pclk {}}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set domain [clock_port [[$inst findITerm CLK] getNet]]
  if {![dict exists $flops $domain]} {
    error "[$inst getName] is clocked from '$domain'"
  }
  dict lappend flops $domain $inst
}

# The first stage of a synchronizer takes its D from a port or from the other domain. Ending a
# chain there would make scan_out follow a flop that sign-off treats as metastable.
proc first_stage {inst domain} {
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  if {[llength [$net getBTerms]] > 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    set driver [$iterm getInst]
    if {[$iterm isOutputSignal] && [string match SDFH* [[$driver getMaster] getName]]} {
      return [expr {[clock_port [[$driver findITerm CLK] getNet]] ne $domain}]
    }
  }
  return 0
}

# ORDER
# Each chain runs north through the western half of its flops and back south through the
# eastern half, in 10 um bands that alternate in x, so both ends lie at the south edge.
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc serpentine {members northward} {
  set band [dbu 10.0]
  set rows {}
  foreach inst $members {
    lassign [centre $inst] x y
    dict lappend rows [expr {$y / $band}] [list $x $inst]
  }
  set order {}
  set east 1
  foreach row [lsort -integer [expr {$northward ? "-increasing" : "-decreasing"}] [dict keys $rows]] {
    foreach entry [lsort -integer [expr {$east ? "-increasing" : "-decreasing"}] -index 0 [dict get $rows $row]] {
      lappend order [lindex $entry 1]
    }
    set east [expr {!$east}]
  }
  return $order
}

proc chain_order {members} {
  set sorted [lsort -integer -index 0 [lmap inst $members {list [lindex [centre $inst] 0] $inst}]]
  set half [expr {[llength $sorted] / 2}]
  set west [lmap entry [lrange $sorted 0 [expr {$half - 1}]] {lindex $entry 1}]
  set east [lmap entry [lrange $sorted $half end] {lindex $entry 1}]
  return [concat [serpentine $west 1] [serpentine $east 0]]
}

# Frees an output port from the tie cell that held it low in the RTL. Synthesis may put
# buffers between the tie cell and the port. Left in place, they keep driving a net that
# write_verilog names after the port, which gives the port two drivers in the netlist.
proc release_port {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return
  }
  $bterm disconnect
  while {[llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1} {
    set iterm [lindex [$net getITerms] 0]
    if {![$iterm isOutputSignal]} {
      return
    }
    set driver [$iterm getInst]
    set master [[$driver getMaster] getName]
    if {[string match TIE* $master]} {
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
      return
    }
    if {![string match BUF* $master] && ![string match HB* $master]} {
      return
    }
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    if {$input eq "NULL"} {
      return
    }
    set net $input
  }
}

# STITCH
# The clk flops are split by x into three equal groups for chains 8 to 10, west to east, and
# the pclk flops form chain 11. SDFH has only QN, so each stage inverts the shifted data.
set clk_flops [lsort -integer -index 0 [lmap inst [dict get $flops clk] {list [lindex [centre $inst] 0] $inst}]]
set total [llength $clk_flops]
set chains {}
for {set part 0} {$part < 3} {incr part} {
  set first [expr {$part * $total / 3}]
  set last [expr {($part + 1) * $total / 3 - 1}]
  dict set chains [expr {8 + $part}] [list clk [lmap entry [lrange $clk_flops $first $last] {lindex $entry 1}]]
}
dict set chains 11 [list pclk [dict get $flops pclk]]

dict for {chain entry} $chains {
  lassign $entry domain members
  set order [chain_order $members]
  if {[first_stage [lindex $order end] $domain]} {
    set index [llength $order]
    while {[incr index -1] >= 0 && [first_stage [lindex $order $index] $domain]} {}
    if {$index < 0} {
      error "chain $chain holds only synchronizer stages"
    }
    set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]
  }

  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $previous
  }
  foreach flop $order {
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$flop getName]_scan"]
      [$flop findITerm QN] connect $previous
    }
  }
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  release_port $scan_out
  $scan_out connect $previous
  puts "chain $chain ($domain): [llength $order] flops"
}

# CHAIN CHECK
# Each chain is walked again from its scan_in through one SI per net to its scan_out.
set stitched 0
foreach chain {8 9 10 11} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  while {[$block findBTerm "scan_out\[$chain\]"] ni [$net getBTerms]} {
    set next {}
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend next [$iterm getInst]
      }
    }
    if {[llength $next] != 1} {
      error "chain $chain: [llength $next] scan inputs on [$net getName]"
    }
    set net [[[lindex $next 0] findITerm QN] getNet]
    incr length
  }
  puts "chain $chain walks through $length flops"
  incr stitched $length
}
set total_flops [llength [concat {*}[dict values $flops]]]
if {$stitched != $total_flops} {
  error "$stitched of $total_flops scan flops are on the chains"
}

save_stage 3_2_scan_stitch
