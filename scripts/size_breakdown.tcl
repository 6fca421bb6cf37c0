yosys -import

# LIBRARIES
set libraries [string trim $::env(SIZE_LIBS)]
if { [llength $libraries] == 0 } {
  error "no Liberty files given in SIZE_LIBS"
}
set liberty_args {}
foreach library $libraries {
  read_liberty -lib $library
  lappend liberty_args -liberty $library
}

# NETLIST
# The tile is a black box in the top's netlist, which does not define it.
foreach stub [string trim $::env(SIZE_BLACKBOXES)] {
  read_verilog -lib $stub
}
read_verilog $::env(SIZE_NETLIST)
hierarchy -check -top $::env(SIZE_DESIGN)

# FIGURES
# The messages of the Liberty reads land in the tee file ahead of the JSON, so they are
# cut off.
tee -q -o $::env(SIZE_DIR)/stat.txt stat -json {*}$liberty_args
set report [open $::env(SIZE_DIR)/stat.txt]
set text [read $report]
close $report
if { ![regexp -indices -line {^\{$} $text brace] } {
  error "no JSON in the output of stat"
}
set json [open $::env(SIZE_DIR)/stat.json w]
puts -nonewline $json [string range $text [lindex $brace 0] end]
close $json

# UNIT INSTANCES
select $::env(SIZE_DESIGN)
write_json -selected $::env(SIZE_DIR)/units.json
