# Lovell-PCC scan capture mode of the memory derivative (ps, fF)

# Core clock at the tester's rate
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Register port clock at the tester's rate
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 20 [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [get_clocks reg_clk]

# Hold the test controls for capture
# Capture keeps the functional D inputs of every flop, leaves the clock gates to their functional enables
# and hands both resets to the tester through the synchronizer bypass.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Widen the SRAM derates
# The SRAM models have a typical view only, so their arcs get 10% each way at every corner.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_64x256 */fakeram7_256x256 */fakeram_256x64 */fakeram7_128x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram7_64x256 */fakeram7_256x256 */fakeram_256x64 */fakeram7_128x64}]

# Count port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set register_clock [at_mean_arrival reg_clk]

# Ports of the clk domain
# Every port keeps the tester's budget. rst_n reaches the core's registers through the bypass, so it is
# timed as a data input here, hold included. scan_in reaches no register while scan_en is 0, and scan_out
# shows the last flop of its chain.
set core_inputs [get_ports {rst_n scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15] pix_valid pix_data[*] pix_first pix_col[*] pix_top pix_tile_start syn_ready}]
set core_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15] pix_ready syn_valid syn_data[*] syn_first syn_last}]
set_input_delay {*}$core_clock -max 4000 $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs
set_output_delay {*}$core_clock -max 4000 $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs

# Ports of the reg_clk domain
# reg_rst_n reaches the register file through the bypass and is timed as data, hold included.
set register_inputs [get_ports {reg_rst_n scan_in[16] reg_req reg_write reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {scan_out[16] reg_ack reg_rdata[*]}]
set_input_delay {*}$register_clock -max 4000 $register_inputs
set_input_delay {*}$register_clock -min 0 $register_inputs
set_output_delay {*}$register_clock -max 4000 $register_outputs
set_output_delay {*}$register_clock -min 0 $register_outputs

# Crossings between clk and reg_clk
# The tester pulses clk and reg_clk in separate tester cycles of a capture, never both in one, so no
# register captures on the same tester edge that launched a path from the other clock. The functional
# paths into the two-flop synchronizers and the configuration holding register are bounded by one tester
# period, and hold does not apply to them.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]

# Reset synchronizers
# The mode's scan_mode selects the raw resets at the synchronizers' bypass muxes, so the synchronized
# resets reach no register here. The first stages still sample the pins, and hold into them does not apply.
set_false_path -hold -from [get_ports {rst_n reg_rst_n}] -to [get_pins {u_core_reset.u_sync.first_stage$_DFF_P_/D u_register_reset.u_sync.first_stage$_DFF_P_/D}]
