set step $::env(FLAT_STEP)
set out $::env(FLAT_DIR)
file mkdir $out

proc stop {message} {
  puts "flat timing: FAIL, $message"
  exit 1
}

# PORT GROUPS
# A port belongs to the first group whose pattern and direction it matches.
set tile_groups {
  elements             {^elem_(valid|i|q)\[}                  in
  "write port"         {^wr_}                                 in
  "tone and settings"  {^(tone_|cfg_)}                        in
  "reset and scan"     {^(rst_n|scan_en|test_mode|scan_in)}   in
  "scan outputs"       {^scan_out}                            out
  "partial sums"       {^psum_}                               out
  "correlator, errors" {^(corr_|elem_error)}                  out
  "transmit bus in"    {^tx_in\[}                             in
  "transmit bus out"   {^tx_out\[}                            out
}
set top_groups {
  elements             {^elem_}                               in
  "beam output"        {^beam_}                               out
  "west bus in"        {^tx_w_in}                             in
  "east bus in"        {^tx_e_in}                             in
  "west bus out"       {^tx_w_out}                            out
  "east bus out"       {^tx_e_out}                            out
  "reset and scan in"  {^(rst_n|scan_en|test_mode|scan_in)}   in
  "scan outputs"       {^scan_out}                            out
  "APB in"             {^(apb_|presetn)}                      in
  "APB out"            {^apb_}                                out
}
set placement {
  u_tile0 {west MY} u_tile1 {west MY} u_tile2 {west MY} u_tile3 {west MY}
  u_tile4 {east R0} u_tile5 {east R0} u_tile6 {east R0} u_tile7 {east R0}
}
set tiles [dict keys $placement]
set sessions {ss func ss shift tt func tt shift ff func ff shift}
set checks {setup max hold min}

proc group_of {groups name direction} {
  foreach {group pattern group_direction} $groups {
    if {[regexp $pattern $name] && $direction eq $group_direction} {
      return $group
    }
  }
  return ""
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
# All six sessions must be there, from the same inputs, with every expected figure.
if {$step eq "table"} {
  set missing_sessions {}
  foreach {corner mode} $sessions {
    if {![file readable $out/${corner}_$mode.tsv]} {
      lappend missing_sessions "$corner $mode"
    }
  }
  if {[llength $missing_sessions]} {
    stop "session [join $missing_sessions {, }] has no result ([llength $missing_sessions] of 6 missing in $out)"
  }

  set rows {}
  set inputs {}
  foreach {corner mode} $sessions {
    set file [open $out/${corner}_$mode.tsv]
    set lines [split [string trim [read $file]] \n]
    close $file
    set header [lrange [split [lindex $lines 0] \t] 1 end]
    if {[lindex [split [lindex $lines 0] \t] 0] ne "run" || [catch {dict get $header corner} header_corner]
        || [catch {dict get $header mode} header_mode] || "$header_corner $header_mode" ne "$corner $mode"} {
      stop "$corner $mode result has no header for its own session"
    }
    set session_inputs [dict remove $header corner mode]
    if {$inputs eq ""} {
      set inputs $session_inputs
      set first "$corner $mode"
    } else {
      dict for {key value} $inputs {
        if {![dict exists $session_inputs $key] || [dict get $session_inputs $key] ne $value} {
          stop "$corner $mode was timed from other inputs than $first ($key)"
        }
      }
    }
    foreach line [lrange $lines 1 end] {
      set fields [split $line \t]
      if {[llength $fields] != 8} {
        stop "$corner $mode result has an unparsed line: $line"
      }
      lassign $fields check kind instance group direction slack startpoint endpoint
      dict set rows [list $kind $instance $group $direction] [list $corner $mode $check] \
        [list $slack $startpoint $endpoint]
    }
  }

  # expected figures
  set expected {}
  foreach tile $tiles {
    foreach {group pattern direction} $tile_groups {
      lappend expected [list port $tile $group $direction]
    }
  }
  foreach {group pattern direction} $top_groups {
    lappend expected [list top top $group $direction]
  }
  foreach level [concat $tiles spine] {
    lappend expected [list internal $level - -]
  }
  foreach key [dict keys $rows] {
    if {$key ni $expected} {
      stop "unexpected result row '[join $key { }]'"
    }
  }
  set unmeasured {}
  set negative {}
  foreach key $expected {
    foreach {corner mode} $sessions {
      foreach {check path_delay} $checks {
        lassign $key kind instance group
        set label "$corner $mode $check $instance [expr {$kind eq "internal" ? "internal" : $group}]"
        if {![dict exists $rows $key] || ![dict exists [dict get $rows $key] [list $corner $mode $check]]} {
          lappend unmeasured "$label (missing)"
          dict set rows $key [list $corner $mode $check] {missing - -}
          continue
        }
        set slack [lindex [dict get $rows $key [list $corner $mode $check]] 0]
        if {![string is double -strict $slack]} {
          lappend unmeasured "$label ($slack)"
        } elseif {$slack < 0} {
          lappend negative [list $slack "$label [format %.1f $slack]"]
        }
      }
    }
  }

  proc figure {slack} {
    expr {[string is double -strict $slack] ? [format %.1f $slack] : $slack}
  }

  # full table
  set file [open $out/flat_timing.txt w]
  dict for {key value} $inputs {
    puts $file "$key: $value"
  }
  puts $file "slack in ps, clocks propagated, setup (max) and hold (min) in every session"
  foreach mode {func shift} {
    puts $file ""
    puts $file $mode
    puts $file [format "%-8s %-8s %-19s %-3s %9s %9s %9s %9s %9s %9s" instance place group dir \
      "setup SS" "setup TT" "setup FF" "hold SS" "hold TT" "hold FF"]
    foreach key $expected {
      lassign $key kind instance group direction
      set place [expr {[dict exists $placement $instance] ? [dict get $placement $instance] : "-"}]
      if {$kind eq "internal"} {
        set group internal
      }
      set line [format "%-8s %-8s %-19s %-3s" $instance $place $group $direction]
      foreach {check path_delay} $checks {
        foreach corner {ss tt ff} {
          append line [format " %9s" [figure [lindex [dict get $rows $key [list $corner $mode $check]] 0]]]
        }
      }
      puts $file $line
    }
  }
  puts $file ""
  puts $file "worst internal paths (startpoint and endpoint in the same tile, or both in the spine)"
  foreach key $expected {
    lassign $key kind instance
    if {$kind ne "internal"} continue
    foreach {corner mode} $sessions {
      foreach {check path_delay} $checks {
        lassign [dict get $rows $key [list $corner $mode $check]] slack startpoint endpoint
        puts $file [format "%-8s %-2s %-5s %-5s %9s  %s -> %s" $instance [string toupper $corner] $mode $check \
          [figure $slack] $startpoint $endpoint]
      }
    }
  }
  close $file

  # Worst figure over a set of rows and every session, with where it was found.
  proc worst_of {rows keys check} {
    set worst {}
    foreach key $keys {
      dict for {session result} [dict get $rows $key] {
        lassign $session corner mode session_check
        set slack [lindex $result 0]
        if {$session_check ne $check || ![string is double -strict $slack]} continue
        if {$worst eq "" || $slack < [lindex $worst 0]} {
          set worst [list $slack [lindex $key 1] "[string toupper $corner] $mode"]
        }
      }
    }
    return $worst
  }

  # budget fragment
  set file [open $out/port_slack.rst w]
  puts $file "Flat timing at SS, TT and FF in ``func`` and ``shift``, setup and hold in every"
  puts $file "session, with clocks propagated. The inputs were:"
  puts $file ""
  dict for {key value} $inputs {
    puts $file "- $key: ``$value``"
  }
  puts $file ""
  set rule "=========  ===========  =============================================="
  puts $file $rule
  puts $file [format "%-9s  %-11s  %s" tile placement "worst port slack"]
  puts $file $rule
  dict for {instance place} $placement {
    set keys [lsearch -all -inline -index 1 -exact [lsearch -all -inline -index 0 -exact $expected port] $instance]
    set cells {}
    foreach {check path_delay} $checks {
      lassign [worst_of $rows $keys $check] slack name session
      lappend cells [expr {$slack eq "" ? "$check none" : "$check [format %.1f $slack] ($session)"}]
    }
    puts $file [format "%-9s  %-11s  %s" $instance [join $place {, }] [join $cells {, }]]
  }
  puts $file $rule
  puts $file ""
  puts $file "By group, over the eight placements:"
  puts $file ""
  set rule "==================  ==============================  =============================="
  puts $file $rule
  puts $file [format "%-18s  %-30s  %s" group "worst setup" "worst hold"]
  puts $file $rule
  foreach {group pattern direction} $tile_groups {
    set keys [lsearch -all -inline -index 2 -exact [lsearch -all -inline -index 0 -exact $expected port] $group]
    set cells {}
    foreach {check path_delay} $checks {
      lassign [worst_of $rows $keys $check] slack name session
      lappend cells [expr {$slack eq "" ? "none" : "[format %+.1f $slack] (``$name``, $session)"}]
    }
    puts $file [format "%-18s  %-30s  %s" $group {*}$cells]
  }
  puts $file $rule
  puts $file ""
  puts $file "The top's own ports:"
  puts $file ""
  set rule "==================  ====================  ===================="
  puts $file $rule
  puts $file [format "%-18s  %-20s  %s" group "worst setup" "worst hold"]
  puts $file $rule
  foreach {group pattern direction} $top_groups {
    set keys [list [list top top $group $direction]]
    set cells {}
    foreach {check path_delay} $checks {
      lassign [worst_of $rows $keys $check] slack name session
      lappend cells [expr {$slack eq "" ? "none" : "[format %+.1f $slack] ($session)"}]
    }
    puts $file [format "%-18s  %-20s  %s" $group {*}$cells]
  }
  puts $file $rule
  close $file
  puts "flat timing: table in $out/flat_timing.txt, budget fragment in $out/port_slack.rst"

  # verdict
  if {[llength $unmeasured]} {
    puts "flat timing: [llength $unmeasured] expected figures untimed or missing:"
    foreach label $unmeasured {
      puts "  $label"
    }
  }
  if {[llength $negative]} {
    puts "flat timing: [llength $negative] figures below 0 ps, worst first:"
    foreach miss [lsort -real -index 0 $negative] {
      puts "  [lindex $miss 1]"
    }
  }
  if {[llength $unmeasured] || [llength $negative]} {
    stop "[llength $negative] figures below 0, [llength $unmeasured] untimed or missing"
  }
  puts "flat timing: PASS, [expr {[llength $expected] * 12}] figures, none below 0"
  exit
}

# INPUTS
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set trial [expr {[info exists ::env(FLAT_TRIAL)] && $::env(FLAT_TRIAL) eq "1"}]
set tile_netlist $::env(FLAT_TILE_NETLIST)
set tile_spef $::env(FLAT_TILE_SPEF)
set top_netlist $::env(FLAT_TOP_NETLIST)
set top_spef $::env(FLAT_TOP_SPEF)
set sdc_dir $::env(FLAT_SDC_DIR)
set sdc $sdc_dir/dbf_top_$mode.sdc
set unannotated_limit $::env(FLAT_UNANNOTATED_LIMIT)
set started [clock seconds]

if {$corner ni {ss tt ff}} {
  stop "corner '$corner' is none of ss, tt and ff"
}
if {$mode ni {func shift}} {
  stop "mode '$mode' is neither func nor shift"
}
set needed [list $tile_netlist $tile_spef $top_netlist $sdc_dir/dbf_top_func.sdc $sdc_dir/dbf_top_shift.sdc]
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

# The table compares these between sessions, so a file rewritten between two sessions is caught.
proc fingerprint {file_name} {
  return "$file_name (md5 [string range [lindex [exec md5sum $file_name] 0] 0 11])"
}
set run [list corner $corner mode $mode \
  timing [expr {$trial ? "TRIAL, top wires not annotated" : "top and tile SPEF"}] \
  "top netlist" [fingerprint $top_netlist] \
  "top SPEF" [expr {$trial ? "none" : [fingerprint $top_spef]}] \
  "tile netlist" [fingerprint $tile_netlist] "tile SPEF" [fingerprint $tile_spef] \
  "func SDC" [fingerprint $sdc_dir/dbf_top_func.sdc] "shift SDC" [fingerprint $sdc_dir/dbf_top_shift.sdc]]

# LIBRARIES
# The memories have a typical view only, which serves every corner. The kit also has a later
# SIMPLE_RVT_FF release with no SS or TT twin, so the releases are named.
set platform $::env(FLOW_HOME)/platforms/asap7
suppress_msg 1212
set libraries {}
foreach vt {LVT RVT SLVT} {
  foreach release {AO_211120.lib.gz INVBUF_220122.lib.gz OA_211120.lib.gz SIMPLE_211120.lib.gz SEQ_220123.lib} {
    lassign [split $release _] family date
    set library $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_[string toupper $corner]_nldm_$date
    if {![file readable $library]} {
      stop "cell library $library is missing"
    }
    lappend libraries $library
  }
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

foreach tile $tiles {
  set cell [get_cells -quiet $tile]
  if {[llength $cell] != 1 || [get_property $cell ref_name] ne "dbf_tile" || ![get_property $cell is_hierarchical]} {
    stop "$tile is not a linked dbf_tile netlist"
  }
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
puts "constraints ($mode) read after [expr {[clock seconds] - $started}] s"

# PORT SLACK
proc worst_slack {objects property} {
  set worst ""
  foreach object $objects {
    set slack [get_property $object $property]
    if {$slack eq "" || [string is alpha $slack] || abs($slack) > 1e20} continue
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc slack_field {slack} {
  if {$slack eq ""} {
    return untimed
  }
  return [format %.3f $slack]
}

# Slack of a tile port is taken at its loads on the far side of the boundary, where every
# path through the port passes and no other path does.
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
    set direction [expr {[get_property $pin direction] eq "input" ? "in" : "out"}]
    set group [group_of $tile_groups $port $direction]
    if {$group eq ""} {
      stop "$tile/$port ($direction) belongs to no port group"
    }
    if {$direction eq "in"} {
      set loads [loads_of [get_nets -quiet $tile/$port] {} [list $tile/$port]]
    } else {
      set loads [loads_of [get_nets -quiet -of_objects $pin] $tile]
    }
    dict lappend grouped $group {*}$loads
  }
  foreach {group pattern direction} $tile_groups {
    set loads [expr {[dict exists $grouped $group] ? [dict get $grouped $group] : {}}]
    foreach {check path_delay} $checks {
      lappend results [list $check port $tile $group $direction [slack_field [worst_slack $loads slack_$path_delay]]]
    }
  }
}

# An input port of the top is measured at its loads too. On the port itself, an input held by
# case analysis (scan_en) or one that drives nothing (apb_pprot) reads as minus its own arrival.
set grouped {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in {clk pclk}} continue
  set direction [expr {[get_property $port direction] eq "input" ? "in" : "out"}]
  set group [group_of $top_groups $name $direction]
  if {$group eq ""} {
    stop "top port $name ($direction) belongs to no port group"
  }
  if {$direction eq "in"} {
    dict lappend grouped $group {*}[loads_of [get_nets -quiet $name] {}]
  } else {
    dict lappend grouped $group $port
  }
}
foreach {group pattern direction} $top_groups {
  set loads [expr {[dict exists $grouped $group] ? [dict get $grouped $group] : {}}]
  foreach {check path_delay} $checks {
    lappend results [list $check top top $group $direction [slack_field [worst_slack $loads slack_$path_delay]]]
  }
}
puts "ports measured after [expr {[clock seconds] - $started}] s"

# INTERNAL PATHS
# The worst path to every endpoint, kept where it starts and ends in one tile or in the spine.
foreach {check path_delay} $checks {
  set worst_internal {}
  foreach path_end [find_timing_paths -path_delay $path_delay -group_path_count 10000000 -endpoint_path_count 1] {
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
      lappend results [list $check internal $level - - [slack_field $slack] $startpoint $endpoint]
    } else {
      lappend results [list $check internal $level - - untimed - -]
    }
  }
}
puts "internal paths found after [expr {[clock seconds] - $started}] s"

# RESULTS
set session ${corner}_$mode
set file [open $out/$session.tsv.partial w]
puts $file [join [concat run $run] \t]
foreach row $results {
  if {[llength $row] == 6} {
    lappend row - -
  }
  puts $file [join $row \t]
}
close $file

set file [open $out/${session}_paths.txt w]
foreach {key value} $run {
  puts $file "$key: $value"
}
close $file
sta::redirect_file_append_begin $out/${session}_paths.txt
foreach {check path_delay} $checks {
  report_checks -path_delay $path_delay -group_path_count 5 -format end
  report_checks -path_delay $path_delay -fields {slew cap fanout}
  report_worst_slack -$path_delay
}
sta::redirect_file_end

# The result appears only when the session is complete, so the table never reads half of one.
file rename -force $out/$session.tsv.partial $out/$session.tsv
puts "flat timing: session $corner $mode done in [expr {[clock seconds] - $started}] s"
