source [file join [file dirname [info script]] setup.tcl]
open_stage 3_1_global_place

set block [ord::get_db_block]

proc centre_y {inst} {
  set box [$inst getBBox]
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc centre_x {inst} {
  set box [$inst getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

proc pin_y {bterm} {
  set box [$bterm getBBox]
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Frees an output port from its placeholder driver, removing ties and buffers left without load.
proc release_port {bterm} {
  set net [$bterm getNet]
  $bterm disconnect
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1} {
    set driver [[lindex [$net getITerms] 0] getInst]
    if {![regexp {^(TIE|BUF)} [[$driver getMaster] getName]]} {
      break
    }
    set upstream "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set upstream [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $upstream
  }
}

# BANDS
# The scan flops are split into four horizontal bands of equal count, north to south. Chain k
# takes the band at the height order of its ports on the spine edge.
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops [list [centre_y $inst] [centre_x $inst] $inst]
  }
}
set flops [lsort -real -decreasing -index 0 $flops]
set chains 4
set ports {}
for {set chain 0} {$chain < $chains} {incr chain} {
  lappend ports [list [pin_y [$block findBTerm "scan_in\[$chain\]"]] $chain]
}
set ports [lsort -real -decreasing -index 0 $ports]

# STITCH
# Within a band the chain runs east through the northern half and back west through the
# southern half, so both ends lie near the spine edge. SDFH has only QN, so each stage
# inverts the shifted data.
set total [llength $flops]
for {set band 0} {$band < $chains} {incr band} {
  set chain [lindex $ports $band 1]
  set first [expr {$band * $total / $chains}]
  set last [expr {($band + 1) * $total / $chains - 1}]
  set members [lrange $flops $first $last]
  set half [expr {[llength $members] / 2}]
  set order [concat \
    [lsort -real -increasing -index 1 [lrange $members 0 [expr {$half - 1}]]] \
    [lsort -real -decreasing -index 1 [lrange $members $half end]]]

  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $previous
  }
  foreach entry $order {
    set flop [lindex $entry 2]
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
  }
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  release_port $scan_out
  $scan_out connect $previous
  puts "chain $chain: [llength $order] flops"
}

save_stage 3_2_scan_stitch
