source [file join [file dirname [info script]] corners.tcl]
set ::clock_tree_built 1
open_stage 4_1_cts

# LAYERS
# Nothing is routed above M6, where the grid ends. M2 carries most of the pin access, so
# it keeps more spare capacity than the layers above it.
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4-M6 0.20

# GLOBAL ROUTE
# Without -allow_congestion the router stops on overflow, after writing its report.
pin_access
global_route -congestion_iterations 50 -verbose \
  -congestion_report_file $build/reports/5_1_congestion.rpt

estimate_parasitics -global_routing
report_corners "at global route"

# HOLD ON THE ROUTES
# The coefficient RAM's write data lost 15 ps of hold between the tree's estimate and the
# routes, and 4 ps more after extraction in r04. Only hold is repaired here: a setup pass
# with incremental routing made one pass in more than ten minutes.
global_route -start_incremental
repair_timing -hold -hold_margin 8
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/5_1_congestion_incremental.rpt
estimate_parasitics -global_routing
report_corners "after hold repair on the routes"

save_stage 5_1_global_route
