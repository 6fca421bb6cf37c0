# Clock arrivals at every corner of the specification (SS, TT and FF) on the final top and
# its extraction: the column-end strips, the beam-output registers, all spine registers and
# the clock pins of the tiles and the steering RAM. The flow's stages time SS and FF only, so
# this report adds the typical scene beside them. The tile's TT model and the kit's TT cells
# form it; the RAM has a typical view only, which every scene shares.
source [file join [file dirname [info script]] corners.tcl]
# With scenes defined, a library is read into one of them: the typical scene starts with the
# shared RAM view, and each TT library read into it joins it.
define_scene tt -liberty fakeram7_2048x39
foreach vt {LVT RVT SLVT} {
  foreach family {AO_211120.lib.gz INVBUF_220122.lib.gz OA_211120.lib.gz SIMPLE_211120.lib.gz SEQ_220123.lib} {
    lassign [split $family _] name release
    read_liberty -corner tt $platform/lib/NLDM/asap7sc7p5t_${name}_${vt}_TT_nldm_$release
  }
}
read_liberty -corner tt $abstract/dbf_tile_tt.lib
# A scene defined twice is kept twice, and the report would read the first.
if {[lsort [sta::scenes]] ne {ff ss tt}} {
  error "the scenes are [sta::scenes], not ss, tt and ff"
}

set ::clock_tree_built 1
open_stage 6_final
foreach scene {ss tt ff} {
  read_spef -corner $scene $build/6_final.spef
}
set_propagated_clock [all_clocks]

set scenes {ss tt ff}
set out [open $build/6_arrivals.txt w]
puts $out "Clock arrivals on 6_final.odb with 6_final.spef, SDC $::env(TOP_SDC), clocks propagated"
puts $out "(ps, midway between early and late; off is the farthest register from the mean of all"
puts $out "spine registers at that corner)"
puts $out [join [arrival_table $scenes] \n]
puts $out ""
puts $out [format "%-24s %9s %9s %9s" "clock pin" ss tt ff]
foreach pin [concat [lmap tile {0 1 2 3 4 5 6 7} {string cat u_tile$tile/clk}] u_steer_ram.u_ram/clk] {
  set arrival [pin_arrival $pin]
  puts $out [format "%-24s %9.1f %9.1f %9.1f" $pin {*}[lmap scene $scenes {dict get $arrival $scene}]]
}
close $out
