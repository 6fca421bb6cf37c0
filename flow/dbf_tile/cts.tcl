source [file join [file dirname [info script]] corners.tcl]
open_stage 3_4_detail_place
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_net [[$block findBTerm clk] getNet]

# MEMORY CLOCK PINS
# The memories come off the root before the tree is built. Left on it, the tree builder
# gives them a macro tree of their own that reaches them well before the flops.
set memory_pins {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    dict lappend memory_pins $inst $iterm
    $iterm disconnect
  }
}

# CLOCK TREE
set_wire_rc -clock -layer M5
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets \
  -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}

# Leaf nets of the ungated tree, those that clock at least one flop.
set leaves {}
set pending [list $clock_net]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[string match BUF* [$master getName]]} {
      set output [[[$iterm getInst] findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend pending $output
      }
    } elseif {[string match SDFH* [$master getName]] && $net ne $clock_net} {
      dict set leaves $net [$iterm getInst]
    }
  }
}
foreach net [dict keys $leaves] {
  set driver [[$net getFirstOutput] getInst]
  dict set leaves $net [$driver getLocation]
}

# Each memory gets a buffer of its own beside its pins, driven by the parent of the nearest
# leaf. Its clock pins are 25 fF each, and on the leaf itself they made it 110 ps late. A
# leaf-sized buffer still left the coefficient RAM 43 ps behind its launching flop at FF after
# routing, so the memory buffers are BUFx16f.
dict for {memory iterms} $memory_pins {
  set box [[lindex $iterms 0] getBBox]
  set pin_x [$box xMin]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance 0
  dict for {net location} $leaves {
    lassign $location x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  set leaf_buffer [[$best getFirstOutput] getInst]
  set parent [[$leaf_buffer findITerm A] getNet]
  set name "clkbuf_[string map {. _} [$memory getName]]"
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L] $name]
  set memory_net [odb::dbNet_create $block ${name}_net]
  $memory_net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $memory_net
  foreach iterm $iterms {
    $iterm connect $memory_net
  }
  $buffer setLocation [expr {$pin_x - 3 * $dbu - [[$buffer getMaster] getWidth]}] $pin_y
  $buffer setPlacementStatus PLACED
  puts "[$memory getName] on $name, beside [$leaf_buffer getName] under [$parent getName]"
}

detailed_placement
estimate_parasitics -placement

# PORT BUDGETS ON THE TREE
set ::clock_tree_built 1
read_constraints $::env(TILE_SDC)
report_clock_skew -setup
report_clock_skew -hold
report_corners "after the tree"

# REPAIR
# The routed tile of r04 read 11 ps worse for setup and 20 ps worse for hold than these
# placement estimates, and a 100-load net broke the slew limit by 42 ps, so the margins
# cover that shift. Threshold swaps and sizing alone stopped 24 ps short of the setup
# margin, so buffering and cloning are allowed too.
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 25
repair_timing -hold -hold_margin 10
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
report_corners "after repair"
report_design_area

save_stage 4_1_cts
