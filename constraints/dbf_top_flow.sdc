source [file join [file dirname [info script]] dbf_top_func.sdc]

# The flow leaves the scan controls free so that repair also sees the paths from scan_en and
# test_mode, which the functional case analysis turns off.
unset_case_analysis [get_ports {scan_en test_mode}]

# scan_en changes only between shift cycles of 10 ns, so its paths get ten clk periods here
# instead of a buffer tree built for one.
set_multicycle_path -setup 10 -from [get_ports scan_en]
set_multicycle_path -hold 9 -from [get_ports scan_en]

# The clk to pclk bound would otherwise take scan_en into the pclk flops' SE pins, since a
# maximum delay wins over the multicycle above. This bound from the port is the more specific
# exception and gives those paths the same ten clk periods.
set_max_delay -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks pclk] 9430
