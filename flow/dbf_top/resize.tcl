source [file join [file dirname [info script]] setup.tcl]
open_stage 3_2_scan_stitch
estimate_parasitics -placement

set block [ord::get_db_block]

# PORT BUFFERS
# Every port gets its own buffer at the pin. The element ports' buffers land in the port
# columns, the others in the strips or at the ends of the spine.
buffer_ports -inputs -outputs

# Global placement keeps the buffers of its timing-driven repair, and buffer_ports passes over
# an input whose net already drives buffers (scan_en in run r14). Such an input gets a buffer
# here, at its pin.
set db [ord::get_db]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set iterms [$net getITerms]
  # An input that the design does not read (apb_paddr[1:0], apb_pprot) needs no buffer.
  if {[llength $iterms] == 0} {
    continue
  }
  if {[llength $iterms] == 1 && [string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
    continue
  }
  set name [regsub -all {[^A-Za-z0-9_]} [$bterm getName] _]
  set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] port_buffer_$name]
  set output [odb::dbNet_create $block port_buffer_${name}_out]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $output
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  $buffer setLocation [$pin xMin] [$pin yMin]
  $buffer setPlacementStatus PLACED
  puts "[$bterm getName] gets its own port buffer"
}

# A bus port's new buffer joins the strip fence of the register that it serves.
foreach bterm [$block getBTerms] {
  if {![string match tx_* [$bterm getName]]} {
    continue
  }
  foreach iterm [[$bterm getNet] getITerms] {
    set buffer [$iterm getInst]
    if {[$buffer getRegion] ne "NULL"} {
      continue
    }
    foreach other [$buffer getITerms] {
      if {[$other getNet] eq "NULL" || [$other getNet] eq [$bterm getNet] || [[$other getNet] getSigType] ne "SIGNAL"} {
        continue
      }
      foreach neighbour [[$other getNet] getITerms] {
        set region [[$neighbour getInst] getRegion]
        if {$region ne "NULL"} {
          join_fence $region $buffer
          break
        }
      }
      break
    }
  }
}

# The nets between the ports and their buffers are kept out of repair, so that no buffer is
# removed and none is added in front of one. A buffer set dont_touch itself stops
# repair_design (RSZ-3006) on the nets that it loads.
set port_buffers [port_buffers]
foreach buffer $port_buffers {
  foreach iterm [$buffer getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [llength [$net getBTerms]] > 0} {
      $net setDoNotTouch 1
    }
  }
}
puts "port buffers: [llength $port_buffers]"

# DESIGN AND SETUP REPAIR
# Buffer removal is left out, so that no port buffer is taken out.
repair_design
estimate_parasitics -placement
repair_timing -setup -skip_last_gasp -skip_buffer_removal
global_connect

estimate_parasitics -placement
report_worst_slack -max
report_tns

save_stage 3_3_resize
