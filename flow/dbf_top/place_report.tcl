source [file join [file dirname [info script]] setup.tcl]
open_stage 3_4_detail_place
estimate_parasitics -placement

# The unit of a timing point is the spine module that holds it, the tile instance, dbf_top for
# the spine's own top-level registers, or port.
proc unit_of {pin} {
  set name [get_full_name $pin]
  set slash [string last / $name]
  if {$slash < 0} {
    return port
  }
  set inst [string range $name 0 [expr {$slash - 1}]]
  set dot [string first . $inst]
  if {$dot > 0} {
    return [string range $inst 0 [expr {$dot - 1}]]
  }
  if {[string match u_tile* $inst]} {
    return $inst
  }
  return dbf_top
}

# tee runs one command, so the report is a procedure.
proc timing_report {target} {
  global abstract
  set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set total [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
  puts "corner SS, SDC $::env(TOP_SDC), tile model $abstract/dbf_tile_ss.lib, clocks ideal, parasitics from placement"
  puts [format "setup WNS %.1f ps, TNS %.1f ps, target WNS >= %.1f ps: %s" $worst $total $target \
    [expr {$worst >= $target ? "met" : "missed"}]]
  foreach path_end [find_timing_paths -path_delay max -group_path_count 1 -endpoint_path_count 1] {
    set group [expr {[$path_end is_path_delay] ? "set_max_delay" : [get_name [$path_end target_clk]]}]
    puts [format "  %-14s WNS %9.1f ps at %s" $group [get_property $path_end slack] \
      [get_full_name [get_property $path_end endpoint]]]
  }
  report_worst_slack -min
  report_design_area
  report_cell_usage

  puts "\nWorst setup endpoints of clk by unit"
  puts [format "%10s  %-20s %-20s %s" "slack ps" "start unit" "end unit" "endpoint"]
  foreach path_end [find_timing_paths -path_delay max -group_path_count 40 -endpoint_path_count 1 \
      -sort_by_slack -path_group clk] {
    set start [get_property $path_end startpoint]
    set end [get_property $path_end endpoint]
    puts [format "%10.1f  %-20s %-20s %s" [get_property $path_end slack] [unit_of $start] [unit_of $end] \
      [get_full_name $end]]
  }

  puts ""
  report_checks -path_delay max -group_path_count 20 -format end
  report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew}
}

tee -file $build/3_5_place_timing.txt -quiet [list timing_report -47.0]

# LAYOUT PICTURE
# The grid hides the cells, so supply nets are left out of the picture.
save_image -resolution 0.1 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $build/dbf_top_placed.png
