# Lovell-PCC release 6.0 (area recovery: release 2.0's function, ten SRAMs and clock in a smaller L): the limits of the block with a smaller die
kind = "block"
kit = "asap7"

# Ceiling: twice the planned 66,000 cells at eight lanes after area recovery
cells = 132000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# SRAM power drawn for the IR-drop figure
[power.macro_mw]
fakeram7_64x256 = 3.0
fakeram_256x128 = 3.0
fakeram7_256x32 = 1.5
fakeram7_128x64 = 1.5

# Core clock, SS 0.63 V 100 C for setup, FF for hold
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.6667
uncertainty_ns = [0.008, 0.020]

# Register port clock, asynchronous to clk
[[timing.clock]]
name = ["reg_clk"]
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.020]

# Scan shift and capture at 100 MHz on every clock
[[timing.clock]]
name = ["*"]
modes = ["shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.020]

# Pixel stream, west edge
[[timing.port]]
name = ["pix_*"]
modes = ["func"]
input_ns = [0.0, 0.270]
output_ns = [0.0, 0.270]

# Syntax stream and its ready, notch edges
[[timing.port]]
name = ["syn_*"]
modes = ["func"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]

# Register port on reg_clk
[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# Every port during scan shift and capture
[[timing.port]]
name = ["*"]
modes = ["shift", "capture"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Drivers and loads at every port
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Sustained throughput at full load
[[goal]]
figure = "bench_cycles_per_block"
max = 48

# L outline at 57% utilization after area recovery: at most 95% of release 2.0's 46,980 um2 bounding box
[[goal]]
figure = "die_area_um2"
max = 44630
