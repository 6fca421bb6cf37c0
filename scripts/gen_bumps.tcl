# Prints the [power] sources of the top's bump grid for signoff/dbf_top.toml.
# Usage: openroad -no_init -exit scripts/gen_bumps.tcl with BUMP_DB set to a top database.

set pitch 50.0
set pad 16.0
set step 2.0

read_db $::env(BUMP_DB)
set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $units}]
set die_height [expr {double([$die yMax]) / $units}]

# BUMP GRID
# VDD bumps sit at 25 um plus whole pitches in x and y, VSS bumps half a pitch further in
# both, so that the two rails form one staggered grid. A bump feeds every M9 strap of its
# net under its pad, at points 2 um apart along the strap.
puts "\[power\]"
foreach net {VDD VSS} first {25.0 50.0} {
  set straps {}
  foreach wire [[$block findNet $net] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} { continue }
      lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] \
        [expr {double([$box yMin]) / $units}] [expr {double([$box yMax]) / $units}]]
    }
  }
  set points {}
  set bumps 0
  for {set bump_x $first} {$bump_x + $pad / 2 <= $die_width} {set bump_x [expr {$bump_x + $pitch}]} {
    for {set bump_y $first} {$bump_y + $pad / 2 <= $die_height} {set bump_y [expr {$bump_y + $pitch}]} {
      set fed 0
      foreach strap $straps {
        lassign $strap x bottom top
        if {abs($x - $bump_x) > $pad / 2} { continue }
        for {set y [expr {$bump_y - $pad / 2}]} {$y <= $bump_y + $pad / 2} {set y [expr {$y + $step}]} {
          if {$y >= $bottom && $y <= $top} {
            lappend points [format {["M9", %.3f, %.3f]} $x $y]
            set fed 1
          }
        }
      }
      if {!$fed} {
        puts stderr "the $net bump at ($bump_x, $bump_y) lands on no M9 strap"
        exit 1
      }
      incr bumps
    }
  }
  puts "# $net: $bumps bumps"
  puts "sources.$net = \["
  foreach point $points {
    puts "  $point,"
  }
  puts "\]"
}
