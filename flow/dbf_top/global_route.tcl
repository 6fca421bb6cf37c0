source [file join [file dirname [info script]] corners.tcl]
set ::clock_tree_built 1
open_stage 4_1_cts

# LAYERS
# M8 and M9 carry power only, and the tiles' abstracts take M1 to M6 over their whole
# outline, so everything that crosses a tile runs on M7. M2 carries most of the pin access
# and keeps more spare capacity than the layers above it.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4-M7 0.20

# GLOBAL ROUTE
# The router keeps an overflowed result, so that the congestion report is written before the
# stage stops on overflow.
proc check_congestion {report} {
  if {[file exists $report] && [file size $report] > 0} {
    error "global route left overflow, see $report"
  }
}

file delete $build/reports/5_1_congestion.rpt
global_route -congestion_iterations 30 -allow_congestion -verbose \
  -congestion_report_file $build/reports/5_1_congestion.rpt
check_congestion $build/reports/5_1_congestion.rpt
estimate_parasitics -global_routing
report_clock_arrivals "at global route"
report_corners "at global route"

# HOLD REPAIR ON ROUTED WIRES
# Setup repair after the tree takes a quarter of an hour, so only hold is repaired here. The
# margin is 10 ps, because extraction of run r12 found hold misses of up to 5.9 ps behind a
# 5 ps margin here.
global_route -start_incremental
repair_timing -hold -hold_margin 10
join_fences
set_port_buffers_status PLACED
detailed_placement -max_displacement {2000 400}
set_port_buffers_status FIRM
file delete $build/reports/5_1_congestion_repair.rpt
global_route -end_incremental -allow_congestion -congestion_report_file $build/reports/5_1_congestion_repair.rpt
check_congestion $build/reports/5_1_congestion_repair.rpt
check_placement -verbose
global_connect

estimate_parasitics -global_routing
report_clock_arrivals "after repair at global route"
report_corners "after repair at global route"
report_design_area

save_stage 5_1_global_route
