# Tool command lines

THREADS ?= 4

# Synthesis
SYNTHESIS = gatesyn tools/synth.tcl
SYNTHESIS_VERSION = gatesyn --version
# Trial synthesis with the design's modules kept, counted by unit
SYNTHESIS_UNITS = gatesyn tools/synth_units.tcl

# Placement and routing
LAYOUT = laypnr -threads $(THREADS) -no_splash -exit
LAYOUT_VERSION = laypnr --version

# Simulation
SIMULATE = poppy sim
SIMULATE_VERSION = poppy --version

# Equivalence
EQUIVALENCE = eqcheck --config
EQUIVALENCE_VERSION = eqcheck --version
