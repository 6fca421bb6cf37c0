# CLOCKS
create_clock -name clk -period 943 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# Functional mode holds the scan mux and the clock-gate bypass off.
set_case_analysis 0 [get_ports scan_en]
# Functional mode holds test logic off.
set_case_analysis 0 [get_ports test_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 3 [all_outputs]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_2048x39]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_2048x39]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set apb_side [at_mean_arrival pclk]

# elements
set element_inputs [get_ports {elem_valid elem_i elem_q}]
set_input_delay {*}$outside -max 380 $element_inputs
set_input_delay {*}$outside -min 0 $element_inputs

# beam output
set_output_delay {*}$outside -max 520 [get_ports beam_*]
set_output_delay {*}$outside -min 0 [get_ports beam_*]

# transmit bus
set_input_delay {*}$outside -max 470 [get_ports {tx_w_in tx_e_in}]
set_input_delay {*}$outside -min 0 [get_ports {tx_w_in tx_e_in}]
set_output_delay {*}$outside -max 470 [get_ports {tx_w_out tx_e_out}]
set_output_delay {*}$outside -min 0 [get_ports {tx_w_out tx_e_out}]

# reset and scan on clk
set clk_controls [get_ports {rst_n scan_en test_mode}]
set clk_scan_in {}
set clk_scan_out {}
for {set chain 0} {$chain < 11} {incr chain} {
  lappend clk_scan_in [get_ports "scan_in\[$chain\]"]
  lappend clk_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$outside -max 471.5 [concat $clk_controls $clk_scan_in]
set_input_delay {*}$outside -min 0 [concat $clk_controls $clk_scan_in]
set_output_delay {*}$outside -max 471.5 $clk_scan_out
set_output_delay {*}$outside -min 0 $clk_scan_out

# Each lockup latch drives only the SI pin of the next tile chain's first flop, an SDFHx1,
# which captures D whenever SE is 0. SE carries scan_en through buffers only, so the case
# value above makes SI unobservable in this mode. The cell's Liberty keeps one setup arc on SI
# with no condition, which would time these half-cycle paths from the latch at 943 ps.
# Hold stays checked.
set_false_path -setup -through [get_pins u_lockup_*/Q]

# APB and the pclk scan chain
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr apb_pwdata apb_pstrb apb_pprot scan_in[11]}]
set apb_outputs [get_ports {apb_prdata apb_pready apb_pslverr scan_out[11]}]
set_input_delay {*}$apb_side -max 4000 $apb_inputs
set_input_delay {*}$apb_side -min 0 $apb_inputs
set_output_delay {*}$apb_side -max 4000 $apb_outputs
set_output_delay {*}$apb_side -min 0 $apb_outputs

# APB RESET
# presetn is asynchronous to both clocks and reaches only the two-flop synchronizers of the
# pclk and clk halves of the bridge, so it gets a bound of one clk period and no hold check.
set_max_delay -ignore_clock_latency -from [get_ports presetn] 943
set_false_path -hold -from [get_ports presetn]

# CLOCK CROSSINGS
# The APB bridge holds address, data and reply stable behind a toggle handshake with two-flop
# synchronizers, so each crossing is bounded to one clk period (less than the synchronizer's
# two cycles) and has no hold check.
set_max_delay -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk] 943
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk] 943
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
