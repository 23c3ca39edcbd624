include = "signoff/pcc_eco1.limits.toml"
design = "release_1_1/design.json"

# Release 1.1: release 1.0's layout changed in metal only
# The base is rebuilt from release 1.0's sources (make base), the change is the spare-cell stage on it
# (make eco1), and the reference netlist is release 1.1's RTL synthesized again (make eco1-synth). Each is
# built in a source tree of its own release, whatever the working flow holds.
[vars]
layout = "build/eco1"
base = "build/base"
synth = "build/synth_1_1"

[files]
synth = "$synth/synth.v"
def = "$layout/9_final.def"
gds = "$layout/9_final.gds"

# Every base layer, the pins and the outline as in release 1.0
# The change is wired on M1 to M3 with the vias between them, so every layer above is held too.
[frozen]
start = "$base/9_final.def"
keep = ["base_layers", "pins", "pin_order", "outline"]
layers = ["V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]
reason = "metal revision 1 takes spare cells by their wires alone, so that every base-layer mask of release 1.0 is kept"

[[mode]]
name = "func"
sdc = ["release_1_1/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["release_1_1/constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["release_1_1/constraints/capture.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["release_1_1/rtl/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["release_1_1/rtl/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["release_1_1/rtl/macros/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["release_1_1/rtl/macros/fakeram7_128x64.sv"]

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

# Views that a parent integrates, committed as make eco1-views-commit copied them
# The netlist is not committed, since a parent takes it from the views that make eco1-views writes.
[[rebuilt]]
committed = "views/*.lef"
built = "build/eco1/views/release/*.lef"

[[rebuilt]]
committed = "views/*.lib"
built = "build/eco1/views/release/*.lib"

[[rebuilt]]
committed = "views/*.sdc"
built = "build/eco1/views/release/*.sdc"
