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
# On overflow the stage stops, after the congestion report and a picture of the congestion.
pin_access
if {[catch {global_route -congestion_iterations 50 -verbose \
      -congestion_report_file $build/reports/5_1_congestion.rpt} message]} {
  catch {
    gui::set_display_controls "Heat Maps/Routing Congestion" visible true
    save_image -resolution 0.2 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
      $build/reports/5_1_congestion.png
  }
  error "global route: $message"
}
estimate_parasitics -global_routing
report_clock_arrivals "at global route"
report_corners "at global route"

# REPAIR ON ROUTED WIRES
# Element ports must run straight to their tile pins. A hold buffer there can only be
# legalized in the spine, up to 170 um away.
set element_nets [lmap bterm [[ord::get_db_block] getBTerms] {
  if {![string match elem_* [$bterm getName]]} continue
  $bterm getNet
}]
foreach net $element_nets {
  $net setDoNotTouch 1
}
repair_timing -hold -hold_margin 5
foreach net $element_nets {
  $net setDoNotTouch 0
}
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/5_1_congestion_repair.rpt
check_placement -verbose
global_connect

estimate_parasitics -global_routing
report_clock_arrivals "after repair at global route"
report_corners "after repair at global route"
report_design_area

save_stage 5_1_global_route
