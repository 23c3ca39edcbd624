# Lovell-PCC functional mode of the area recovery (ps, fF)

# Core clock
create_clock -name clk -period 666.7 [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Register port clock
create_clock -name reg_clk -period 5000 [get_ports reg_clk]
set_clock_uncertainty -setup 20 [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [get_clocks reg_clk]

# Hold the test controls off
# Scan shift and the reset bypass are out of use in this mode, so both test inputs are held at 0.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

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
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_64x256 */fakeram_256x128 */fakeram7_256x32 */fakeram7_128x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram7_64x256 */fakeram_256x128 */fakeram7_256x32 */fakeram7_128x64}]

# Count port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set register_clock [at_mean_arrival reg_clk]

# Pixel stream
set pixel_inputs [get_ports {pix_valid pix_data[*] pix_first pix_col[*] pix_top pix_tile_start}]
set_input_delay {*}$core_clock -max 270 $pixel_inputs
set_input_delay {*}$core_clock -min 0 $pixel_inputs
set_output_delay {*}$core_clock -max 270 [get_ports pix_ready]
set_output_delay {*}$core_clock -min 0 [get_ports pix_ready]

# Syntax stream
set syntax_outputs [get_ports {syn_valid syn_data[*] syn_first syn_last}]
set_output_delay {*}$core_clock -max 300 $syntax_outputs
set_output_delay {*}$core_clock -min 0 $syntax_outputs
set_input_delay {*}$core_clock -max 300 [get_ports syn_ready]
set_input_delay {*}$core_clock -min 0 [get_ports syn_ready]

# Register port
set register_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$register_clock -max 2500 $register_inputs
set_input_delay {*}$register_clock -min 0 $register_inputs
set_output_delay {*}$register_clock -max 2500 $register_outputs
set_output_delay {*}$register_clock -min 0 $register_outputs

# Resets
# Both resets are asynchronous and enter two-flop synchronizers of their own clock. The bound keeps the
# wire from the pin to the first stage within one period of that clock, and hold does not apply.
set_max_delay 666.7 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 5000 -ignore_clock_latency -from [get_ports reg_rst_n]
set_false_path -hold -from [get_ports reg_rst_n]

# Scan ports
# The chains read scan_in and are observed at scan_out only while scan_en is 1, which this mode holds at
# 0, so scan_in reaches no register here. The ports keep the delays of shift mode.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set_input_delay {*}$core_clock -max 4000 $core_scan_inputs
set_input_delay {*}$core_clock -min 0 $core_scan_inputs
set_output_delay {*}$core_clock -max 4000 $core_scan_outputs
set_output_delay {*}$core_clock -min 0 $core_scan_outputs
set_input_delay {*}$register_clock -max 4000 [get_ports {scan_in[16]}]
set_input_delay {*}$register_clock -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$register_clock -max 4000 [get_ports {scan_out[16]}]
set_output_delay {*}$register_clock -min 0 [get_ports {scan_out[16]}]

# The first flop of each chain has scan_in on its scan input, which the mux passes only while scan_en
# is 1. With scan_en at 0 the equivalence proof of the final netlist against the RTL, whose scan_in drives
# nothing, shows the path is never used. Setup is cut, and hold is kept for shift.
set_false_path -setup -from [get_ports {scan_in[*]}]

# The last flop of each chain drives its scan_out in this mode too, but the tester reads it only in
# shift, at the shift period. Setup is cut, and hold is kept.
set_false_path -setup -to [get_ports {scan_out[*]}]

# Crossings between clk and reg_clk
# Every path between the two clocks ends in a two-flop synchronizer or in the configuration holding
# register, which the core loads only after the synchronized request has arrived, at least two clk cycles
# after the data settled. One clk period bounds the skew between the bits of a word, and hold does not apply.
set_max_delay 666.7 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]

# The status bits and the Gray-coded DROPPED count enter reg_clk through two-flop synchronizers. One clk
# period keeps the Gray bits within one count of each other, and hold does not apply.
set_max_delay 666.7 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
