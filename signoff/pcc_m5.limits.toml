# Lovell-PCC release 5.0 (the block with seven SRAMs: one 256x256 above-row store, two 256x64 color-cache macros): the limits of the block
kind = "block"
kit = "asap7"

# Ceiling: twice the planned 84,000 cells at eight lanes
cells = 168000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# SRAM power drawn for the IR-drop figure: each new macro draws what the macros it replaces drew together
[power.macro_mw]
fakeram7_64x256 = 3.0
fakeram7_256x256 = 6.0
fakeram_256x64 = 3.0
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

# L outline at 57% utilization: bounding box 221.94 x 211.68 um
[[goal]]
figure = "die_area_um2"
max = 46981
