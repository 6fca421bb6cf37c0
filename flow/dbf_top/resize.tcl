source [file join [file dirname [info script]] setup.tcl]
open_stage 3_2_scan_stitch
estimate_parasitics -placement

set block [ord::get_db_block]

# PORT BUFFERS
# Element ports run straight to the tile pins across the 1 um edge margin, where no row can
# hold a buffer, so their nets are kept out of buffering and repair.
set element_nets {}
foreach bterm [$block getBTerms] {
  if {[string match elem_* [$bterm getName]]} {
    lappend element_nets [$bterm getNet]
  }
}
foreach net $element_nets {
  $net setDoNotTouch 1
}
buffer_ports -inputs -outputs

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
          $region addInst $buffer
          break
        }
      }
      break
    }
  }
}

# DESIGN AND SETUP REPAIR
repair_design
estimate_parasitics -placement
repair_timing -setup -skip_last_gasp
global_connect
foreach net $element_nets {
  $net setDoNotTouch 0
}

estimate_parasitics -placement
report_worst_slack -max
report_tns

save_stage 3_3_resize
