source [file join [file dirname [info script]] setup.tcl]
open_stage 3_3_resize

# The logic column beside the steering RAM is narrow, so a row's capture registers can lie
# further than the default search window from a free site.
join_fences
detailed_placement -max_displacement {2000 400}
optimize_mirroring
check_placement -verbose
check_supplies

# PORT BUFFERS
# Each switching port must have its own buffer beside the pin. Once legal they are held in
# place, so that later legalization moves other cells around them.
set block [ord::get_db_block]
set port_buffers [port_buffers]
set clock_ports [lmap clock [all_clocks] {get_full_name [lindex [get_property $clock sources] 0]}]
set furthest 0.0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] == 0
      || [$bterm getName] in $clock_ports} {
    continue
  }
  set buffer [[lindex [$net getITerms] 0] getInst]
  if {[string match TIE* [[$buffer getMaster] getName]]} {
    continue
  }
  if {[llength [$net getITerms]] != 1 || $buffer ni $port_buffers} {
    error "[$bterm getName] has no port buffer of its own"
  }
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set cell [$buffer getBBox]
  set distance [microns [expr {abs(([$pin xMin] + [$pin xMax] - [$cell xMin] - [$cell xMax]) / 2)
    + abs(([$pin yMin] + [$pin yMax] - [$cell yMin] - [$cell yMax]) / 2)}]]
  if {$distance > $furthest} {
    set furthest $distance
    set furthest_port [$bterm getName]
  }
  $buffer setPlacementStatus FIRM
}
puts [format "port buffers: %d, furthest %.1f um from its pin (%s)" [llength $port_buffers] $furthest $furthest_port]

save_stage 3_4_detail_place
