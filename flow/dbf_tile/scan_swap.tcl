source [file join [file dirname [info script]] setup.tcl]
open_stage 2_3_pdn

# Each DFFHQN becomes the SDFH of the same drive and threshold voltage, under the same name.
# OpenROAD's scan_replace fails on this kit and swapMaster refuses the extra pins, so the
# flop is rebuilt and its nets are moved over. SE joins scan_en. SI takes the flop's own QN
# until the chains are stitched after global placement, so that no SI pin floats and
# check_setup still finds every unconstrained endpoint.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master_name -> drive vt]} {
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
  if {[dict get $nets QN] eq "NULL"} {
    dict set nets QN [odb::dbNet_create $block "${name}_scan_q"]
  }
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SE] connect $scan_enable
  [$flop findITerm SI] connect [dict get $nets QN]
  incr swapped
}
global_connect

# Any other storage cell would fall outside the chains.
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL|SDFL)} $master_name]} {
    error "[$inst getName] ($master_name) has no scan twin"
  }
}
puts "scan flops: $swapped"

save_stage 2_4_scan_swap
