source [file join [file dirname [info script]] corners.tcl]
set ::clock_tree_built 1
open_stage 5_5_grid_eco

# The database and DEF are written before extraction, which drops the router's patches.
save_stage 6_final
write_def $build/6_final.def
write_verilog $build/6_final.v

# EXTRACTED TIMING
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final.spef
foreach scene {ss ff} {
  read_spef -corner $scene $build/6_final.spef
}

utl::redirectFileBegin $build/reports/6_final.txt
utl::report "SDC $::env(TILE_SDC), clocks propagated, parasitics extracted with rcx_patterns.rules"
foreach scene {ss ff} {
  report_checks -path_delay max -scenes $scene -format end -group_path_count 5
  report_checks -path_delay min -scenes $scene -format end -group_path_count 5
}
report_worst_slack -max
report_worst_slack -min
report_tns
report_clock_skew -setup
report_clock_skew -hold
report_check_types -max_slew -max_capacitance -max_fanout -violators
check_antennas
report_design_area
report_cell_usage
utl::redirectFileEnd
