set build $::env(TILE_BUILD)
read_db $build/3_4_detail_place.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Coefficient RAM pushed flush with the east edge of the core.
foreach inst [$block getInsts] {
  set role [odb::dbStringProperty_find $inst macro_role]
  if {$role ne "NULL" && [$role getValue] eq "coefficient"} {
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {[[$block getCoreArea] xMax] - [[$inst getMaster] getWidth]}] [[$inst getBBox] yMin]
    $inst setPlacementStatus FIRM
  }
}

# tx_out[0] moved 2 um east of tx_in[0].
set box [[$block findBTerm {tx_out[0]}] getBBox]
place_pin -pin_name {tx_out[0]} -layer M5 -pin_size {0.024 0.096} -force_to_die_boundary \
  -location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu + 2.0}] [expr {[$box yMax] / double($dbu)}]]

write_db $build/fault.odb
