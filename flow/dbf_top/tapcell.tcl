source [file join [file dirname [info script]] setup.tcl]
open_stage 2_1_floorplan

# Rows are cut 2 um either side of each macro and 3 um above and below it, which clears the
# 6 um channels between stacked tiles of rows, taps and endcaps. Taps every 25 um keep each
# cell within the kit's 30 um of one.
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 2 -halo_width_y 3

set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < [$box xMax] && [$row_box xMax] > [$box xMin]
        && [$row_box yMin] < [$box yMax] && [$row_box yMax] > [$box yMin]} {
      error "row [$row getName] enters the channel at [microns [$box xMin]] [microns [$box yMin]]"
    }
  }
}

save_stage 2_2_tapcell
