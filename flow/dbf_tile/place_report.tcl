source [file join [file dirname [info script]] setup.tcl]
open_stage 3_4_detail_place
estimate_parasitics -placement

# TIMING AT PLACEMENT
set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
set total [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set target -47.0
set verdict missed
if {$worst >= $target} {
  set verdict met
}

set cells 0
set fast_cells 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isCore] && ![$master isEndCap]} {
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr fast_cells
    }
  }
}

utl::redirectFileBegin $build/3_5_place_timing.txt
utl::report "corner SS, SDC $::env(TILE_SDC), ideal clocks, parasitics estimated from placement"
utl::report [format "setup WNS %.1f ps, TNS %.1f ps, target WNS >= %.1f ps %s" $worst $total $target $verdict]
utl::report [format "SLVT cells %d of %d (%.1f%%, at most 28%%)" $fast_cells $cells [expr {100.0 * $fast_cells / $cells}]]
report_worst_slack -min
report_design_area
report_cell_usage
report_checks -path_delay max -group_path_count 20 -format end
report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew}
utl::redirectFileEnd

# LAYOUT PICTURE
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::fit
save_image -resolution 0.1 $build/dbf_tile_placed.png
