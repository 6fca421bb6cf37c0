lassign $argv lef_file stub_file

# PORTS FROM THE LEF
set file [open $lef_file]
set text [read $file]
close $file

set ports {}
foreach {- name direction} [regexp -all -inline {PIN (\S+)\s+DIRECTION (\w+) ;} $text] {
  if {![regexp {^([^\[]+)(?:\[(\d+)\])?$} $name -> base bit]} {
    error "unexpected pin name $name"
  }
  if {[dict exists $ports $base]} {
    lassign [dict get $ports $base] - high
    dict set ports $base [list $direction [expr {max($high, $bit)}]]
  } else {
    dict set ports $base [list $direction [expr {$bit eq "" ? -1 : $bit}]]
  }
}

# STUB
# Only the signal pins are declared, in the order of the LEF, so that the stub changes
# only when the ports do.
set lines {}
dict for {base entry} $ports {
  lassign $entry direction high
  if {$direction ni {INPUT OUTPUT}} {
    continue
  }
  set range [expr {$high >= 0 ? "\[$high:0\] " : ""}]
  lappend lines "  [string tolower $direction] $range$base"
}
set file [open $stub_file w]
puts $file "// Written by flow/dbf_top/tile_stub.tcl from the tile's LEF (make top-stub)."
puts $file "(* blackbox *)"
puts $file "module dbf_tile ("
puts $file [join $lines ",\n"]
puts $file ");"
puts $file "endmodule"
close $file
