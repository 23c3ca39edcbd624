include = "signoff/pcc_l4.limits.toml"
design = "design_l4.json"

# Release 4.0: the four-lane derivative in a rectangular outline
# The RTL is release 3.0's with PCC_LANES at 4 in the design file's and the bench's defines, at the block's
# clock of 1.5 GHz. The layout is the derivative's own flow (make l4) in its own build folder, and its
# reference netlist the same synthesis. The derivative has no released layout before it, so nothing is
# frozen.
# The design file's cache run takes seed 3, the stimulus that reaches mutant 108 (result buffer 0 marking
# the cache hits written for buffer 1) at four lanes.
[vars]
layout = "build/l4"

[files]
synth = "$layout/synth/synth.v"
def = "$layout/9_final.def"
gds = "$layout/9_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func_l4.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/macros/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/macros/fakeram7_128x64.sv"]

# Hand-off views of the rectangle, as make l4-views builds them from the final layout
# The netlist is not committed, since a parent takes it from the views that make l4-views writes.
[[rebuilt]]
committed = "views_l4/*.lef"
built = "$layout/views/release/*.lef"

[[rebuilt]]
committed = "views_l4/*.lib"
built = "$layout/views/release/*.lib"

[[rebuilt]]
committed = "views_l4/*.sdc"
built = "$layout/views/release/*.sdc"

# Scan chains stitched in the layout
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops take their scan twins after the floorplan and are stitched into 17 chains after global placement; scan_out is tied low in the RTL"

# Register write data above the widest field
[[allow]]
what = "unread_input"
names = ["reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "no register has a field above bit 11, and the interface specification ignores writes to bits outside the fields"

# Clock-domain crossings
# In the scan modes scan_mode hands both raw resets to the registers through the synchronizers' bypass,
# and the tester drives them as data on its own clock edges.
[[crossing]]
scheme = "other"
from = ["rst_n", "reg_rst_n"]
modes = ["shift", "capture"]
reason = "scan_mode at 1 selects the raw reset at each synchronizer's bypass mux; the tester changes the reset pins only between its clock pulses, and both ports are timed as data inputs of their clock in these modes"

[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "each reset enters a two-flop synchronizer of its own clock, and scan_mode at 0 holds the bypass on the synchronized reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_config_core.config_done", "u_config_core.need_config", "u_config_core.status_idle", "u_ingress.dropped_gray", "u_core_reset.u_sync.q", "u_regfile.config_request"]
reason = "status bits, the core's reset and the Gray-coded DROPPED count into reg_clk, and the configuration request into clk, each one register into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regfile.config_transfer"]
reason = "the holding register is stable from before the request rises until the core's done returns, and the core loads its copy and the pending clear only on the synchronized request"
