source [file join [file dirname [info script]] setup.tcl]

# FAST CORNER
# setup.tcl has read the slow libraries and the memories. The fast ones are read beside
# them, and each scene then takes its own set, with the memories' typical view in both.
foreach vt {LVT RVT SLVT} {
  foreach family {AO_211120.lib.gz INVBUF_220122.lib.gz OA_211120.lib.gz SIMPLE_211120.lib.gz SEQ_220123.lib} {
    lassign [split $family _] name release
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${name}_${vt}_FF_nldm_$release
  }
}

set scene_libraries {ss {} ff {}}
foreach library [get_libs *] {
  set name [get_name $library]
  if {[string match *_FF_* $name]} {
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

# Reports slack at both corners under a title, for the run record.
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
