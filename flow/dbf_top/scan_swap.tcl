source [file join [file dirname [info script]] setup.tcl]
open_stage 2_3_pdn

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# SCAN FLOPS
# Each DFFHQN of the spine is rebuilt as the SDFH of the same drive and threshold voltage,
# under its own name, because no stock command swaps in a master with extra pins. The new
# flop keeps the nets and the strip fence of the old one. SI is left for the stitch.
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> drive vt]} {
    continue
  }
  set name [$inst getName]
  set region [$inst getRegion]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
  if {$region ne "NULL"} {
    join_fence $region $flop
  }
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SE] connect $scan_enable
  incr swapped
}
global_connect
puts "scan flops: $swapped"

# OTHER STORAGE
# Latches are allowed only as the lockups at the joints of the tile chains, where a tile's
# scan_out drives them.
proc drives_from_tile {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] eq "dbf_tile"} {
      return 1
    }
  }
  return 0
}

set lockups 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DLL* $master] && [drives_from_tile [[$inst findITerm D] getNet]]} {
    incr lockups
  } elseif {[regexp {^(DFF|DHL|DLL|SDFL)} $master]} {
    error "[$inst getName] ($master) has no place in a scan chain"
  }
}
puts "lockup latches: $lockups"

save_stage 2_4_scan_swap
