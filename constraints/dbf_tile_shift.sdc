# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# MODE
# Shift mode selects the scan input of every flop and forces the clock gates open.
set_case_analysis 1 [get_ports scan_en]
# Shift mode holds test logic on.
set_case_analysis 1 [get_ports test_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 3 [all_outputs]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_64x256 */fakeregfile_64x64 */fakeregfile_128x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram7_64x256 */fakeregfile_64x64 */fakeregfile_128x64}]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# scan chains and spine side
set spine_inputs [get_ports {rst_n scan_en test_mode scan_in wr_* tone_* cfg_*}]
set spine_outputs [get_ports {scan_out psum_* corr_* elem_error}]
set_input_delay {*}$outside -max 5000 $spine_inputs
set_input_delay {*}$outside -min 0 $spine_inputs
set_output_delay {*}$outside -max 5000 $spine_outputs
set_output_delay {*}$outside -min 0 $spine_outputs

# element inputs
# The element inputs come straight from the top's pins through one buffer, so the top has no
# cell of its own to hold them with. Their minimum of -20 ps makes the tile add that hold.
set element_inputs [get_ports {elem_valid elem_i elem_q}]
set_input_delay {*}$outside -max 5000 $element_inputs
set_input_delay {*}$outside -min -20 $element_inputs

# transmit bus
set_input_delay {*}$outside -max 5000 [get_ports tx_in]
set_input_delay {*}$outside -min 0 [get_ports tx_in]
set_output_delay {*}$outside -max 5000 [get_ports tx_out]
set_output_delay {*}$outside -min 0 [get_ports tx_out]
