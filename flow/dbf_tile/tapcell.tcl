source [file join [file dirname [info script]] setup.tcl]
open_stage 2_1_floorplan

# Rows under each memory and its 2 um halo are cut. A tap every 25 um along the rows keeps
# every cell within the kit's 30 um of one, and each row ends in a tap.
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 2 -halo_width_y 2

save_stage 2_2_tapcell
