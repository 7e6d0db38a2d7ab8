# pse, scan shift (ps, fF)

# shift clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 28 [get_clocks {clk reg_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk reg_clk}]

# test pins
# Shift holds scan enable high, and test mode opens every clock gate.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# boundary drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# every data pin gets 40% of the shift period outside
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set port_clock [at_mean_arrival reg_clk]
set pin_budget [expr {0.4 * 10000}]

# core clock pins
# The stitcher gives each clock chains of its own, numbered in the order of the clocks' names
# (clk, then reg_clk), so chain 15 is reg_clk's and chains 0 to 14 are clk's.
set clk_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set clk_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set core_inputs [concat [get_ports {chg_valid chg_data* pot_ready pass_in*}] $clk_scan_in]
set_input_delay {*}$core_clock -max $pin_budget $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs
set core_outputs [concat [get_ports {chg_ready pot_valid pot_data* pass_out*}] $clk_scan_out]
set_output_delay {*}$core_clock -max $pin_budget $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs

# register port pins, with the ends of reg_clk's chain
set register_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata* scan_in[15]}]
set_input_delay {*}$port_clock -max $pin_budget $register_inputs
set_input_delay {*}$port_clock -min 0 $register_inputs
set_output_delay {*}$port_clock -max $pin_budget [get_ports {reg_ack reg_rdata* scan_out[15]}]
set_output_delay {*}$port_clock -min 0 [get_ports {reg_ack reg_rdata* scan_out[15]}]

# reset pins
# Both resets are asserted asynchronously and enter a two-flop synchronizer of their own clock,
# so each is bounded to one shift period and has no hold check.
set_max_delay -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}] 10000
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# register port crossing
# Scan enable selects the chain input of every flop, so the functional paths between the two clocks
# carry nothing during shift. They keep a one-period bound and lose their hold check. Every chain
# stays within one clock, so no shift path is among them.
set_max_delay -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk] 10000
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk] 10000
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
