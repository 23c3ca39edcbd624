include = "signoff/pcc_a6.limits.toml"
design = "design_a6.json"

# Release 6.0: the area recovery, release 2.0's block in a smaller L at 1.5 GHz
# The RTL is release 2.0's with PCC_AREA_RECOVERY in the design file's and the bench's defines. The layout is
# the level's own flow (make a6) in its own build folder, and its reference netlist the same synthesis. The
# start of [frozen] is release 2.0's final layout (make r2).
[vars]
layout = "build/a6"
parent = "build/r2"

[files]
synth = "$layout/synth/synth.v"
def = "$layout/9_final.def"
gds = "$layout/9_final.gds"

# The ports and their order as in release 2.0, in a smaller outline with the notch pins moved with its corner
[frozen]
start = "$parent/9_final.def"
keep = ["ports", "pin_order"]
reason = "release 6.0 takes release 2.0's place in a parent's next floorplan, with its ports, pin order and port budgets in a smaller L"

[[mode]]
name = "func"
sdc = ["constraints/func_a6.sdc"]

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

# Scan chains stitched in the layout
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops take their scan twins after the floorplan, are stitched into 17 chains by place after global placement and again after the clock tree in leaf order, with the spare flops left out; scan_out is tied low in the RTL"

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

# Views that a parent integrates, as make a6-views-commit copied them from the final layout
# The netlist is not committed, since a parent takes it from the views that make a6-views writes.
[[rebuilt]]
committed = "views_a6/*.lef"
built = "$layout/views/release/*.lef"

[[rebuilt]]
committed = "views_a6/*.lib"
built = "$layout/views/release/*.lib"

[[rebuilt]]
committed = "views_a6/*.sdc"
built = "$layout/views/release/*.sdc"
