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
