source [file join [file dirname [info script]] corners.tcl]
set ::clock_tree_built 1
open_stage 5_1_global_route

set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route -output_drc $build/reports/5_2_route_drc.rpt -drc_report_iter_step 5 -verbose 1
save_stage 5_2_detail_route

# The routed database is kept under another name for inspection, and the stage fails on
# any violation or unrouted net.
set markers 0
if {[file exists $build/reports/5_2_route_drc.rpt]} {
  set report [open $build/reports/5_2_route_drc.rpt]
  set markers [regexp -all -line {^\s*violation type} [read $report]]
  close $report
}
puts "detailed routing violations: $markers"
if {$markers > 0 || ![design_is_routed]} {
  file rename -force $build/5_2_detail_route.odb $build/5_2_detail_route_failed.odb
  error "detailed routing left $markers violations or unrouted nets"
}
