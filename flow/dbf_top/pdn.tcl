source [file join [file dirname [info script]] setup.tcl]
open_stage 2_2_tapcell

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails and M5/M6 straps as in the tile serve the spine and strips. M7 straps land on the
# tiles' M6 supply pins. M8 and M9 carry power only, and the kit gives them the sheet
# resistance of M7, so their straps come close to its 2 um width limit, 1.1 um apart
# against its 1 um wide-metal spacing. The M9 straps are the pins of the grid.
#
# The IR analysis draws each tile's current at the centre of each of its supply pins, so
# a VDD and a VSS strap on M7 straddle that centre in both columns. The columns' centres lie
# 21 pitches apart.
set block [ord::get_db_block]
proc pin_centre {inst_name} {
  set box [[[[ord::get_db_block] findInst $inst_name] findITerm VDD] getBBox]
  return [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
}
set west_centre [pin_centre u_tile0]
set east_centre [pin_centre u_tile4]
set core_x [microns [[$block getCoreArea] xMin]]
set m7_width 0.544
set m7_spacing 0.096
set m7_pitch [expr {round(($east_centre - $west_centre) / 21 * 1000) / 1000.0}]
set m7_offset [expr {fmod($west_centre - $m7_width - $m7_spacing / 2 - $core_x, $m7_pitch)}]
puts [format "M7 pairs on %.3f um pitch, centred on %.3f and %.3f um" $m7_pitch $west_centre $east_centre]

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset $m7_offset
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 1.4 -spacing 1.1 -pitch 5.0 -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default via arrays break the kit's via spacing above M6, hence the cut pitches.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.342

# TILE GRID
define_pdn_grid -name tiles -voltage_domains CORE -macro -cells dbf_tile -halo {0 0 0 0}
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078

# STEERING RAM GRID
# Its supply pins are M4 bars under the M5 straps.
define_pdn_grid -name steering_ram -voltage_domains CORE -macro -cells fakeram7_2048x39 -halo {2 2 2 2}
add_pdn_connect -grid steering_ram -layers {M4 M5}

pdngen

# The platform gives M8 and M9 no resistance, which the grid check needs.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0
check_supplies -floorplanning
save_stage 2_3_pdn
