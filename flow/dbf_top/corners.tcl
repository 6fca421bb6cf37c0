source [file join [file dirname [info script]] setup.tcl]

# FAST CORNER
# setup.tcl has read the slow libraries, the steering RAM and the tile's SS model. The fast
# cell libraries are read beside them, and each scene takes its own set. The RAM has a
# typical view only, which serves both.
# The kit also ships a later SIMPLE_RVT_FF release with no SS twin, so the releases are named.
foreach vt {LVT RVT SLVT} {
  foreach family {AO_211120.lib.gz INVBUF_220122.lib.gz OA_211120.lib.gz SIMPLE_211120.lib.gz SEQ_220123.lib} {
    lassign [split $family _] name release
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${name}_${vt}_FF_nldm_$release
  }
}

read_liberty $abstract/dbf_tile_ff.lib

set scene_libraries {ss {} ff {}}
foreach library [get_libs *] {
  set name [get_name $library]
  if {[regexp {^dbf_tile_(ss|ff)$} $name -> corner]} {
    dict lappend scene_libraries $corner $name
  } elseif {[string match *_FF_* $name]} {
    dict lappend scene_libraries ff $name
  } elseif {[string match *_SS_* $name]} {
    dict lappend scene_libraries ss $name
  } else {
    dict lappend scene_libraries ss $name
    dict lappend scene_libraries ff $name
  }
}
define_scene ss -liberty [dict get $scene_libraries ss]
define_scene ff -liberty [dict get $scene_libraries ff]

# TILE INSERTION
# The routed tile's clock tree, from its pin to its registers, midway between the earliest
# and the latest rising arrival that its model gives, in ps by scene.
proc tile_insertion {} {
  global abstract
  set found {}
  foreach scene {ss ff} {
    set file [open $abstract/dbf_tile_$scene.lib]
    set text [read $file]
    close $file
    set times {}
    foreach side {min max} {
      set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $side]
      if {![regexp $pattern $text -> time]} {
        error "no ${side}_clock_tree_path on clk in dbf_tile_$scene.lib"
      }
      lappend times $time
    }
    dict set found $scene [expr {([lindex $times 0] + [lindex $times 1]) / 2}]
  }
  return $found
}

# Slack at both corners under a title, for the run record.
proc report_corners {title} {
  puts "== $title"
  foreach scene {ss ff} {
    report_checks -path_delay max -scenes $scene -format end -group_path_count 3
    report_checks -path_delay min -scenes $scene -format end -group_path_count 3
  }
  # After threshold swaps, report_worst_slack gave minus the arrival (-1,640.9 ps in run r20) at
  # an SE pin whose path has +8,295 ps under the multicycle from scan_en, so the worst slack is
  # taken from the paths themselves.
  foreach side {max min} {
    set slacks {}
    foreach scene {ss ff} {
      foreach path_end [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1] {
        lappend slacks [get_property $path_end slack]
      }
    }
    puts [format "worst slack %s %.2f" $side [tcl::mathfunc::min {*}$slacks]]
  }
}

# CLOCK ARRIVALS
# Arrivals are sign-off's, midway between early and late, in ps by scene. Registers come from
# the SDC's own helper, which skips the macros, so the tile and RAM pins are read one by one.
# Names lose their escapes, which STA and the database place differently.
proc bare {name} {
  return [string map {\\ {}} $name]
}

proc register_arrivals {} {
  set found {}
  dict for {pin scenes} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
    dict set found [bare [get_full_name [$pin instance]]] [dict map {scene time} $scenes {sta::time_sta_ui $time}]
  }
  return $found
}

proc pin_arrival {name} {
  sta::worst_slack_cmd max
  set vertex [lindex [[get_pins $name] vertices] 0]
  set scenes [dict get [::clock_arrival::at_vertex $vertex rise] clk]
  return [dict map {scene time} $scenes {sta::time_sta_ui $time}]
}

# Registers that drive a port, through the output buffer and the inverter behind a QN. A port
# driven by a gate has no register of its own here.
proc port_registers {pattern} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {![string match $pattern [$bterm getName]]} {
      continue
    }
    set net [$bterm getNet]
    for {set depth 0} {$depth < 4} {incr depth} {
      set driver NULL
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "NULL"} {
        break
      }
      set master [[$driver getMaster] getName]
      if {[regexp {^(SDF|DFF)} $master]} {
        dict set found [bare [$driver getName]] 1
        break
      }
      if {![regexp {^(BUF|INV|HB)} $master]} {
        break
      }
      set net [[$driver findITerm A] getNet]
    }
  }
  return [dict keys $found]
}

proc region_registers {region_name} {
  set found {}
  foreach inst [[[ord::get_db_block] findRegion $region_name] getRegionInsts] {
    if {[regexp {^(SDF|DFF|DLL)} [[$inst getMaster] getName]]} {
      lappend found [bare [$inst getName]]
    }
  }
  return $found
}

# Arrivals by register group over the given scenes, one line a group under a header. The
# spread is the farthest register from the mean of all spine registers in that scene.
proc arrival_table {scenes} {
  set registers [register_arrivals]
  if {[dict size $registers] == 0} {
    error "no register arrivals were found"
  }
  set rows {}
  foreach strip {west_north east_north west_south east_south} {
    lappend rows "$strip strip" [region_registers ${strip}_strip]
  }
  lappend rows "beam outputs" [port_registers beam_*]
  lappend rows "all registers" [dict keys $registers]

  set means {}
  foreach scene $scenes {
    set times [lmap {name values} $registers {dict get $values $scene}]
    dict set means $scene [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  }
  set header [format "%-16s %6s" group count]
  foreach scene $scenes {
    append header [format "  %7s %7s %7s %6s" "$scene min" "$scene mean" "$scene max" off]
  }
  set lines [list $header]
  foreach {label names} $rows {
    if {[llength $names] == 0} {
      error "the group '$label' has no registers"
    }
    set line [format "%-16s %6d" $label [llength $names]]
    foreach scene $scenes {
      set times [lmap name $names {dict get $registers $name $scene}]
      set low [tcl::mathfunc::min {*}$times]
      set high [tcl::mathfunc::max {*}$times]
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      set off [expr {max(abs($low - [dict get $means $scene]), abs($high - [dict get $means $scene]))}]
      append line [format "  %7.1f %7.1f %7.1f %6.1f" $low $mean $high $off]
    }
    lappend lines $line
  }
  return $lines
}

proc report_clock_arrivals {title} {
  puts "== clock arrivals $title (ps, midway between early and late)"
  puts [join [arrival_table {ss ff}] \n]
  # A tile's registers lie its insertion delay behind its pin.
  set insertion [tile_insertion]
  puts [format "%-24s %9s %9s  %9s %9s" pin "ss pin" "ss regs" "ff pin" "ff regs"]
  foreach pin [concat [lmap tile {0 1 2 3 4 5 6 7} {string cat u_tile$tile/clk}] u_steer_ram.u_ram/clk] {
    set arrival [pin_arrival $pin]
    set line [format "%-24s" $pin]
    foreach scene {ss ff} {
      set time [dict get $arrival $scene]
      set registers [expr {[string match u_tile* $pin] ? [format %9.1f [expr {$time + [dict get $insertion $scene]}]] : [format %9s -]}]
      append line [format " %9.1f %s " $time $registers]
    }
    puts $line
  }
}

