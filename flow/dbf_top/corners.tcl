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

# TRIAL TILE MODEL
# The trial model gives its clk pin the placed tile's whole clock net (1.6 to 1.9 pF), which
# no kit buffer drives in useful time. While the pin is that heavy, each scene takes a copy
# of the model with 10 fF on clk instead, a root buffer and its wire, as a routed tile has.
set tile_models {}
foreach corner {ss ff} {
  set model $abstract/dbf_tile_$corner.lib
  set file [open $model]
  set text [read $file]
  close $file
  regexp {pin\("clk"\) \{\s*direction : input;\s*clock : true;\s*capacitance : ([0-9.]+);} $text -> clock_load
  if {$clock_load <= 10.0} {
    if {$corner eq "ff"} {
      read_liberty $model
    }
    dict set tile_models $corner dbf_tile_$corner
    continue
  }
  regsub {(pin\("clk"\) \{\s*direction : input;\s*clock : true;\s*capacitance : )[0-9.]+;} $text {\110.0;} text
  regsub {library \(dbf_tile_[a-z]+\)} $text "library (dbf_tile_${corner}_light_clock)" text
  file mkdir $build/trial_tile
  set copy $build/trial_tile/dbf_tile_${corner}_light_clock.lib
  set file [open $copy w]
  puts -nonewline $file $text
  close $file
  read_liberty $copy
  dict set tile_models $corner dbf_tile_${corner}_light_clock
  puts "tile model at $corner: clk pin $clock_load fF, timed with 10 fF"
}

set scene_libraries {ss {} ff {}}
foreach library [get_libs *] {
  set name [get_name $library]
  if {[string match dbf_tile_* $name]} {
    foreach corner {ss ff} {
      if {$name eq [dict get $tile_models $corner]} {
        dict lappend scene_libraries $corner $name
      }
    }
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

# Slack at both corners under a title, for the run record.
proc report_corners {title} {
  puts "== $title"
  foreach scene {ss ff} {
    report_checks -path_delay max -scenes $scene -format end -group_path_count 3
    report_checks -path_delay min -scenes $scene -format end -group_path_count 3
  }
  report_worst_slack -max
  report_worst_slack -min
  report_tns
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

proc report_clock_arrivals {title} {
  set registers [register_arrivals]
  set rows {}
  foreach strip {west_north east_north west_south east_south} {
    lappend rows "$strip strip" [region_registers ${strip}_strip]
  }
  lappend rows "beam outputs" [port_registers beam_*]
  lappend rows "all registers" [dict keys $registers]

  puts "== clock arrivals $title (ps, midway between early and late)"
  set means {}
  foreach scene {ss ff} {
    set times [lmap {name scenes} $registers {dict get $scenes $scene}]
    dict set means $scene [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  }
  puts [format "%-16s %6s  %7s %7s %7s %7s  %7s %7s %7s %7s" group count \
    "ss min" "ss mean" "ss max" "off" "ff min" "ff mean" "ff max" "off"]
  foreach {label names} $rows {
    set line [format "%-16s %6d " $label [llength $names]]
    foreach scene {ss ff} {
      set times [lmap name $names {dict get $registers $name $scene}]
      set low [tcl::mathfunc::min {*}$times]
      set high [tcl::mathfunc::max {*}$times]
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      set off [expr {max(abs($low - [dict get $means $scene]), abs($high - [dict get $means $scene]))}]
      append line [format " %7.1f %7.1f %7.1f %7.1f " $low $mean $high $off]
    }
    puts $line
  }
  foreach pin [concat [lmap tile {0 1 2 3 4 5 6 7} {string cat u_tile$tile/clk}] u_steer_ram.u_ram/clk] {
    set arrival [pin_arrival $pin]
    puts [format "%-24s ss %7.1f  ff %7.1f" $pin [dict get $arrival ss] [dict get $arrival ff]]
  }
}

