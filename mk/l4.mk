# Release 4.0: the four-lane derivative pcc_l4 in a rectangular outline
# The RTL is release 3.0's with PCC_LANES at 4, the clock the block's 1.5 GHz. The derivative has its own
# design file, functional constraints and layout settings, and builds into its own folder with the
# working flow's stage rules.
L4_DIR := build/l4
L4_DESIGN := design_l4.json
L4_SETTINGS := flow/settings_l4.tcl
L4_SDC := constraints/func_l4.sdc
L4_DEFINES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(L4_DESIGN)"))["defines"]))')
L4_VARS = BUILD_DIR=$(L4_DIR) SYNTH_DIR=$(L4_DIR)/synth SDC_FUNC=$(L4_SDC) FLOW_SETTINGS=$(L4_SETTINGS) \
  RTL_DEFINES="$(L4_DEFINES)"
L4_MAKE = $(MAKE) --no-print-directory $(L4_VARS)

# Trial synthesis with the modules kept, at eight and at four lanes, both at the block's clock (release 2.0's
# timing), counted by unit
UNITS_DIR ?= build/trial_units
.PHONY: synth-units synth-units-l8 synth-units-l4
synth-units: synth-units-l8 synth-units-l4
synth-units-l8 synth-units-l4: synth-units-l%:
	mkdir -p $(UNITS_DIR)/l$*
	UNITS_DIR=$(UNITS_DIR)/l$* RTL_DEFINES=PCC_LANES=$* SDC=$(L4_SDC) \
	  $(SYNTHESIS_UNITS) > $(UNITS_DIR)/l$*/synth.log 2>&1 || { tail -n 20 $(UNITS_DIR)/l$*/synth.log; exit 1; }

# The derivative's layout, stage by stage, with the working flow's rules
.PHONY: l4 l4-synth l4-floorplan l4-place l4-clock-tree l4-global-route l4-route l4-final l4-check-floorplan l4-path-classes \
  l4-picture
l4:
	$(L4_MAKE) gds
l4-synth:
	$(L4_MAKE) synth
l4-floorplan:
	$(L4_MAKE) floorplan
l4-place:
	$(L4_MAKE) place
l4-clock-tree:
	$(L4_MAKE) clock-tree
l4-global-route:
	$(L4_MAKE) $(L4_DIR)/7_global_route.odb
l4-route:
	$(L4_MAKE) route
l4-final:
	$(L4_MAKE) final

# The floorplan rules on the placed rectangle, and the same rules on planted faults
l4-check-floorplan:
	$(L4_MAKE) check-floorplan check-floorplan-faults

# Setup paths by class on the placed layout (PATHS_STAGE=9_final for the routed one)
l4-path-classes:
	$(L4_MAKE) path-classes

l4-picture:
	$(L4_MAKE) picture

# Hand-off views of the rectangle, each read back, and the same read-backs on planted faults
.PHONY: l4-views l4-views-faults
l4-views:
	$(L4_MAKE) views-release

l4-views-faults:
	$(L4_MAKE) views-faults
