# pse, mission mode (ps, fF)

# clocks
create_clock -name clk -period 937 [get_ports clk]
create_clock -name reg_clk -period 4000 [get_ports reg_clk]
set_clock_uncertainty -setup 28 [get_clocks {clk reg_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk reg_clk}]

# test pins
# Scan enable and test mode are held low in mission mode. The shift SDC times the other value.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# boundary drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set port_clock [at_mean_arrival reg_clk]

# charge stream, west edge
set_input_delay {*}$core_clock -max 375 [get_ports {chg_valid chg_data*}]
set_input_delay {*}$core_clock -min 0 [get_ports {chg_valid chg_data*}]
set_output_delay {*}$core_clock -max 375 [get_ports chg_ready]
set_output_delay {*}$core_clock -min 0 [get_ports chg_ready]

# potential stream, east edge
set_input_delay {*}$core_clock -max 375 [get_ports pot_ready]
set_input_delay {*}$core_clock -min 0 [get_ports pot_ready]
set_output_delay {*}$core_clock -max 375 [get_ports {pot_valid pot_data*}]
set_output_delay {*}$core_clock -min 0 [get_ports {pot_valid pot_data*}]

# particle bus pass-through, west to east
set_input_delay {*}$core_clock -max 470 [get_ports pass_in*]
set_input_delay {*}$core_clock -min 0 [get_ports pass_in*]
set_output_delay {*}$core_clock -max 470 [get_ports pass_out*]
set_output_delay {*}$core_clock -min 0 [get_ports pass_out*]

# scan chain ends, south edge
# The stitcher gives each clock chains of its own, numbered in the order of the clocks' names
# (clk, then reg_clk), so chain 15 is reg_clk's and chains 0 to 14 are clk's.
set clk_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set clk_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core_clock -max 375 $clk_scan_in
set_input_delay {*}$core_clock -min 0 $clk_scan_in
set_output_delay {*}$core_clock -max 375 $clk_scan_out
set_output_delay {*}$core_clock -min 0 $clk_scan_out
set_input_delay {*}$port_clock -max 375 [get_ports {scan_in[15]}]
set_input_delay {*}$port_clock -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$port_clock -max 375 [get_ports {scan_out[15]}]
set_output_delay {*}$port_clock -min 0 [get_ports {scan_out[15]}]

# Inside a partition, scan_in reaches only the SI pins of its chain heads, whose SE is scan_en and
# held at 0 here, so no register samples it in mission mode. Paths through these pins are cut here;
# the shift SDC times them. The cut names them with -through, so that it holds both where a
# partition is a timing view (whose mission-mode view has no check at scan_in) and in flat timing,
# where they are hierarchical pins and -to matched no endpoint.
set_false_path -through [get_pins u_part*/scan_in*]

# The top's own scan_in ports likewise reach only its chain heads' SI pins, and scan_out is read
# by the tester in shift mode alone, so their setup paths are cut here and timed under the shift
# SDC. Hold stays, as on every clocked port.
set_false_path -setup -from [get_ports scan_in*]
set_false_path -setup -to [get_ports scan_out*]

# register port, south edge, 45% of reg_clk
set register_budget [expr {0.45 * 4000}]
set register_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_input_delay {*}$port_clock -max $register_budget $register_inputs
set_input_delay {*}$port_clock -min 0 $register_inputs
set_output_delay {*}$port_clock -max $register_budget [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$port_clock -min 0 [get_ports {reg_ack reg_rdata*}]

# reset pins
# Both resets are asserted asynchronously and enter a two-flop synchronizer of their own clock,
# so each is bounded to one period of that clock and has no hold check.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] 937
set_max_delay -ignore_clock_latency -from [get_ports reg_rst_n] 4000
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# register port crossing
# The request and acknowledge levels cross into two-flop synchronizers, and the handshake holds the
# address, data and read data registers still while the other clock samples them. Each crossing is
# bounded to one clk period, and hold is cut because no crossing is sampled in the cycle it changes.
set_max_delay -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk] 937
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk] 937
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
