# Prints the [power] sources of the top's bump grid for signoff/dbf_top.toml.
# Usage: openroad -no_init -exit scripts/gen_bumps.tcl with BUMP_DB set to a top database.

set pitch 50.0
set pad 16.0
set step 2.0

read_db $::env(BUMP_DB)
set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set die_height [expr {double([$die yMax]) / $units}]

# BUMP ROWS
# VDD bumps sit at 25 um plus whole pitches, VSS bumps half a pitch higher, so that the
# two rails form one staggered grid. Each pad feeds its strap over its own width.
puts "\[power\]"
foreach net {VDD VSS} first {25.0 50.0} {
  set points {}
  foreach wire [[$block findNet $net] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} { continue }
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
      set bottom [expr {double([$box yMin]) / $units}]
      set top [expr {double([$box yMax]) / $units}]
      for {set y $first} {$y + $pad / 2 <= $top && $y < $die_height} {set y [expr {$y + $pitch}]} {
        if {$y - $pad / 2 < $bottom} { continue }
        for {set offset [expr {-$pad / 2}]} {$offset <= $pad / 2} {set offset [expr {$offset + $step}]} {
          lappend points [format {["M9", %.3f, %.3f]} $x [expr {$y + $offset}]]
        }
      }
    }
  }
  if {[llength $points] == 0} {
    puts stderr "no M9 straps on $net"
    exit 1
  }
  puts "sources.$net = \["
  foreach point $points {
    puts "  $point,"
  }
  puts "\]"
}
