source [file join [file dirname [info script]] dbf_tile_func.sdc]

# The flow leaves the scan controls free so that repair also sees the paths from scan_en and
# test_mode, which the functional case analysis turns off.
unset_case_analysis [get_ports {scan_en test_mode}]

# scan_en changes only between shift cycles of 10 ns, so its paths get ten clk periods here
# instead of a buffer tree built for one.
set_multicycle_path -setup 10 -from [get_ports scan_en]
set_multicycle_path -hold 9 -from [get_ports scan_en]

# Placement estimates kept the slew of a 100-load net under the limit, so repair_design
# never split it, and its routed slew missed at SS. A fanout limit splits such nets.
set_max_fanout 32 [current_design]
