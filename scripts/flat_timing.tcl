set step $::env(FLAT_STEP)
set out $::env(FLAT_DIR)
file mkdir $out

proc stop {message} {
  puts "flat timing: FAIL, $message"
  exit 1
}

# TRIAL NETLIST
# Runs in openroad. The top's database holds the tiles as blocks, so the netlist names each
# tile's module and the tile's own netlist supplies it when timing is read.
if {$step eq "netlist"} {
  set database $::env(FLAT_TRIAL_ODB)
  if {![file readable $database]} {
    stop "trial database '$database' is missing"
  }
  read_db $database
  write_verilog $out/trial_top.v
  puts "trial netlist $out/trial_top.v from $database"
  exit
}

# TABLE
# Both corners must be there, from the same inputs.
if {$step eq "table"} {
  set rows {}
  set headers {}
  foreach corner {ss ff} {
    set file_name $out/$corner.tsv
    if {![file readable $file_name]} {
      stop "corner $corner has no result ($file_name is missing)"
    }
    set file [open $file_name]
    foreach line [split [string trim [read $file]] \n] {
      set fields [split $line \t]
      if {[lindex $fields 0] eq "run"} {
        dict set headers $corner [lrange $fields 1 end]
        continue
      }
      lassign $fields kind instance group direction slack startpoint endpoint
      dict set rows [list $kind $instance $group $direction] $corner [list $slack $startpoint $endpoint]
    }
    close $file
  }
  if {![dict exists $headers ss] || ![dict exists $headers ff] || [dict get $headers ss] ne [dict get $headers ff]} {
    stop "the corners were timed from different inputs"
  }

  set placement {
    u_tile0 {west MY} u_tile1 {west MY} u_tile2 {west MY} u_tile3 {west MY}
    u_tile4 {east R0} u_tile5 {east R0} u_tile6 {east R0} u_tile7 {east R0}
  }
  set file [open $out/flat_timing.txt w]
  foreach {key value} [dict get $headers ss] {
    puts $file "$key: $value"
  }
  puts $file "setup at ss and hold at ff, slack in ps, func mode, clocks propagated"
  puts $file ""
  puts $file [format "%-8s %-8s %-19s %-3s %9s %9s" instance place group dir setup hold]
  foreach key [dict keys $rows] {
    lassign $key kind instance group direction
    if {$kind ne "port"} continue
    set place [expr {[dict exists $placement $instance] ? [dict get $placement $instance] : "top"}]
    puts $file [format "%-8s %-8s %-19s %-3s %9s %9s" $instance $place $group $direction \
      [lindex [dict get $rows $key ss] 0] [lindex [dict get $rows $key ff] 0]]
  }
  puts $file ""
  puts $file "worst internal paths (startpoint and endpoint in the same tile, or both in the spine)"
  foreach key [dict keys $rows] {
    lassign $key kind instance
    if {$kind ne "internal"} continue
    foreach {corner check} {ss setup ff hold} {
      lassign [dict get $rows $key $corner] slack startpoint endpoint
      puts $file [format "%-8s %-5s %9s  %s -> %s" $instance $check $slack $startpoint $endpoint]
    }
  }
  close $file

  # rebudget column
  set file [open $out/before_rebudget.rst w]
  puts $file "Worst port slack from flat timing ([dict get $headers ss mode]), top netlist"
  puts $file "``[dict get $headers ss {top netlist}]``, top SPEF ``[dict get $headers ss {top SPEF}]``."
  puts $file ""
  set rule "=========  ===========  ============================  ========================"
  puts $file $rule
  puts $file [format "%-9s  %-11s  %-28s  %s" tile placement "worst port slack before" "worst port slack after"]
  puts $file $rule
  dict for {instance place} $placement {
    set worst {}
    foreach corner {ss ff} {
      set slacks {}
      dict for {key corners} $rows {
        lassign $key kind name
        set slack [lindex [dict get $corners $corner] 0]
        if {$kind eq "port" && $name eq $instance && [string is double -strict $slack]} {
          lappend slacks $slack
        }
      }
      lappend worst [expr {[llength $slacks] ? [format %.1f [tcl::mathfunc::min {*}$slacks]] : "none"}]
    }
    puts $file [format "%-9s  %-11s  %-28s  %s" $instance "[join $place {, }]" \
      "setup [lindex $worst 0], hold [lindex $worst 1]" "not yet measured"]
  }
  puts $file $rule
  close $file
  puts "flat timing: table in $out/flat_timing.txt"
  exit
}

# INPUTS
set corner $::env(FLAT_CORNER)
set trial [expr {[info exists ::env(FLAT_TRIAL)] && $::env(FLAT_TRIAL) eq "1"}]
set tile_netlist $::env(FLAT_TILE_NETLIST)
set tile_spef $::env(FLAT_TILE_SPEF)
set top_netlist $::env(FLAT_TOP_NETLIST)
set top_spef $::env(FLAT_TOP_SPEF)
set sdc $::env(FLAT_SDC)
set unannotated_limit $::env(FLAT_UNANNOTATED_LIMIT)
set started [clock seconds]

if {$corner ni {ss ff}} {
  stop "corner '$corner' is neither ss nor ff"
}
set needed [list $tile_netlist $tile_spef $top_netlist $sdc]
if {$trial} {
  puts "flat timing: TRIAL, the top's wires are not annotated (no top SPEF is read)"
} else {
  lappend needed $top_spef
}
foreach file_name $needed {
  if {![file readable $file_name] || [file size $file_name] == 0} {
    stop "$file_name is missing or empty"
  }
}
set run [list corner $corner mode [expr {$trial ? "TRIAL, top wires not annotated" : "top and tile SPEF"}] \
  "top netlist" $top_netlist "top SPEF" [expr {$trial ? "none" : $top_spef}] \
  "tile netlist" $tile_netlist "tile SPEF" $tile_spef]

# LIBRARIES
# The memories have a typical view only, which serves both corners.
set platform $::env(FLOW_HOME)/platforms/asap7
suppress_msg 1212
set libraries {}
foreach vt {LVT RVT SLVT} {
  if {$corner eq "ss"} {
    lappend libraries {*}[glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_*_${vt}_SS_nldm_2*]
  } else {
    # The kit also has a later SIMPLE_RVT_FF release with no SS twin, so the releases are named.
    foreach release {AO_211120.lib.gz INVBUF_220122.lib.gz OA_211120.lib.gz SIMPLE_211120.lib.gz SEQ_220123.lib} {
      lassign [split $release _] family date
      lappend libraries $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_FF_nldm_$date
    }
  }
}
if {[llength $libraries] != 15} {
  stop "[llength $libraries] cell libraries found for $corner, 15 expected"
}
foreach macro {fakeram7_2048x39 fakeram7_64x256 fakeregfile_64x64 fakeregfile_128x64} {
  lappend libraries $platform/lib/NLDM/$macro.lib
}
foreach library $libraries {
  if {[catch {read_liberty $library} message]} {
    stop "$library not read: $message"
  }
}

# NETLISTS
# The tile is linked from its own netlist. No tile Liberty is read, so a tile that fails to
# link is a black box and is caught below.
foreach netlist [list $tile_netlist $top_netlist] {
  if {[catch {read_verilog $netlist} message]} {
    stop "$netlist not read: $message"
  }
}
sta::redirect_string_begin
set linked [catch {link_design dbf_top} message]
set link_messages [sta::redirect_string_end]
if {$linked || ![sta::network_is_linked]} {
  stop "dbf_top does not link: $message"
}
set physical_only {}
foreach {match module} [regexp -all -inline -line {module (\S+) not found} $link_messages] {
  if {[regexp {^(FILLER|TAPCELL|DECAP)} $module]} {
    lappend physical_only $module
  } else {
    stop "link error, module $module not found"
  }
}
puts "linked dbf_top, cells without timing (physical only): [lsort -unique $physical_only]"

set tiles {}
for {set index 0} {$index < 8} {incr index} {
  set cell [get_cells -quiet u_tile$index]
  if {[llength $cell] != 1 || [get_property $cell ref_name] ne "dbf_tile" || ![get_property $cell is_hierarchical]} {
    stop "u_tile$index is not a linked dbf_tile netlist"
  }
  lappend tiles u_tile$index
}

# PARASITICS
if {!$trial} {
  if {[catch {read_spef $top_spef} message]} {
    stop "top SPEF $top_spef not parsed: $message"
  }
}
foreach tile $tiles {
  if {[catch {read_spef -path $tile $tile_spef} message]} {
    stop "tile SPEF $tile_spef not parsed for $tile: $message"
  }
}

# A driver with no load (the tree's dummy loads, spare outputs) needs no parasitics. In the
# trial the top's nets carry none, so only drivers inside the tiles count there.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated {}
set section ""
foreach line [split $annotation \n] {
  if {[regexp {Found \d+ (unannotated|partially unannotated) drivers} $line -> section]} {
    continue
  }
  set name [string trim $line]
  if {$section eq "" || $name eq ""} continue
  if {$trial && ($section ne "unannotated" || ![string match u_tile* $name])} continue
  set pin [get_pins -quiet $name]
  set net [expr {[llength $pin] ? [get_nets -quiet -of_objects $pin] : [get_nets -quiet $name]}]
  if {[llength $net] && $net ne "NULL" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    lappend unannotated $name
  }
}
puts "unannotated drivers counted: [llength $unannotated] (limit $unannotated_limit)"
if {[llength $unannotated] > $unannotated_limit} {
  stop "[llength $unannotated] unannotated drivers, first [lrange $unannotated 0 4]"
}
puts "parasitics read after [expr {[clock seconds] - $started}] s"

# CONSTRAINTS
# The top's SDC derates only its own RAM. The tile's RAMs get the 10% of the tile's SDC, since
# they too have a typical view only, and get it first so that the mean clock arrival which
# the SDC measures includes it.
set tile_rams [get_lib_cells {*/fakeram7_64x256 */fakeregfile_64x64 */fakeregfile_128x64}]
if {[llength $tile_rams] != 3} {
  stop "[llength $tile_rams] of the tile's 3 RAM models found"
}
set_timing_derate -early -cell_delay 0.90 $tile_rams
set_timing_derate -late -cell_delay 1.10 $tile_rams

set ::clock_tree_built 1
sta::redirect_string_begin
set failed [catch {read_sdc $sdc} message]
set sdc_messages [sta::redirect_string_end]
if {$failed || [regexp {Warning|not found} $sdc_messages]} {
  stop "$sdc not read cleanly: $message [string range $sdc_messages 0 400]"
}
set_propagated_clock [all_clocks]
puts "constraints read after [expr {[clock seconds] - $started}] s"

# PORT GROUPS
set check [expr {$corner eq "ss" ? "max" : "min"}]
set property [expr {$corner eq "ss" ? "slack_max" : "slack_min"}]
set groups {
  elements           {^elem_(valid|i|q)\[}   in
  "write port"       {^wr_}                  in
  "tone and settings" {^(tone_|cfg_)}        in
  "reset and scan"   {^(rst_n|scan_en|test_mode|scan_in)} in
  "scan outputs"     {^scan_out}             out
  "partial sums"     {^psum_}                out
  "correlator, errors" {^(corr_|elem_error)} out
  "transmit bus in"  {^tx_in\[}              in
  "transmit bus out" {^tx_out\[}             out
}

# Slack of a port is taken at its loads on the far side of the boundary, where every path
# through the port passes and no other path does.
proc worst_slack {pins} {
  global property
  set worst ""
  foreach pin $pins {
    set slack [get_property $pin $property]
    if {$slack eq "" || [string is alpha $slack] || abs($slack) > 1e20} continue
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc loads_of {net outside {visited {}}} {
  set loads {}
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin direction] ne "input"} continue
    set name [get_full_name $pin]
    if {($outside ne "" && [string match "$outside/*" $name]) || $name in $visited} continue
    if {[get_property $pin is_hierarchical]} {
      lappend loads {*}[loads_of [get_nets -quiet $name] $outside [concat $visited $name]]
    } else {
      lappend loads $pin
    }
  }
  foreach port [get_ports -quiet -of_objects $net] {
    if {[get_property $port direction] eq "output"} {
      lappend loads $port
    }
  }
  return $loads
}

set results {}
foreach tile $tiles {
  set grouped {}
  foreach pin [get_pins $tile/*] {
    set port [string range [get_full_name $pin] [string length $tile/] end]
    if {$port eq "clk"} continue
    set found 0
    foreach {group pattern direction} $groups {
      if {[regexp $pattern $port]} {
        set found 1
        if {$direction eq "in"} {
          set loads [loads_of [get_nets -quiet $tile/$port] {} [list $tile/$port]]
        } else {
          set loads [loads_of [get_nets -quiet -of_objects $pin] $tile]
        }
        dict lappend grouped $group {*}$loads
        break
      }
    }
    if {!$found} {
      stop "$tile/$port belongs to no port group"
    }
  }
  foreach {group pattern direction} $groups {
    set slack [worst_slack [expr {[dict exists $grouped $group] ? [dict get $grouped $group] : {}}]]
    lappend results [list port $tile $group $direction [expr {$slack eq "" ? "untimed" : [format %.1f $slack]}]]
  }
}

# column ends
foreach {group ports direction} {
  "west bus in" tx_w_in* in "east bus in" tx_e_in* in
  "west bus out" tx_w_out* out "east bus out" tx_e_out* out
} {
  set slack [worst_slack [get_ports $ports]]
  lappend results [list port column $group $direction [expr {$slack eq "" ? "untimed" : [format %.1f $slack]}]]
}
puts "ports measured after [expr {[clock seconds] - $started}] s"

# INTERNAL PATHS
# The worst path to every endpoint, kept where it starts and ends in one tile or in the spine.
set worst_internal {}
foreach path_end [find_timing_paths -path_delay $check -group_path_count 10000000 -endpoint_path_count 1] {
  set startpoint [get_full_name [get_property $path_end startpoint]]
  set endpoint [get_full_name [get_property $path_end endpoint]]
  set start_level [expr {[regexp {^(u_tile\d)/} $startpoint -> name] ? $name : "spine"}]
  set end_level [expr {[regexp {^(u_tile\d)/} $endpoint -> name] ? $name : "spine"}]
  if {$start_level ne $end_level || [llength [get_ports -quiet $startpoint]] || [llength [get_ports -quiet $endpoint]]} continue
  set slack [get_property $path_end slack]
  if {![dict exists $worst_internal $start_level] || $slack < [lindex [dict get $worst_internal $start_level] 0]} {
    dict set worst_internal $start_level [list $slack $startpoint $endpoint]
  }
}
foreach level [concat $tiles spine] {
  if {[dict exists $worst_internal $level]} {
    lassign [dict get $worst_internal $level] slack startpoint endpoint
    lappend results [list internal $level - - [format %.1f $slack] $startpoint $endpoint]
  } else {
    lappend results [list internal $level - - untimed - -]
  }
}

# RESULTS
set file [open $out/$corner.tsv w]
puts $file [join [concat run [lrange $run 2 end]] \t]
foreach row $results {
  puts $file [join $row \t]
}
close $file

set file [open $out/${corner}_paths.txt w]
foreach {key value} $run {
  puts $file "$key: $value"
}
close $file
sta::redirect_file_append_begin $out/${corner}_paths.txt
report_checks -path_delay $check -group_path_count 5 -format end
report_checks -path_delay $check -fields {slew cap fanout}
report_worst_slack -$check
sta::redirect_file_end
puts "flat timing: corner $corner done in [expr {[clock seconds] - $started}] s"
