# Release 4.0: the four-lane derivative pcc_l4 in a rectangular outline
# The RTL is release 3.0's with PCC_LANES at 4, the clock the block's 1.5 GHz. The derivative has its own
# design file, functional constraints and layout settings, and builds into its own folder with the
# working flow's stage rules.
L4_DIR := build/l4
L4_DESIGN := design_l4.json
L4_SETTINGS := flow/settings_l4.tcl
L4_SDC := constraints/func_l4.sdc
# The earlier releases' source trees read this file too, without the design file
L4_DEFINES := $(if $(wildcard $(L4_DESIGN)),$(shell python3 -c 'import json; print(" ".join(json.load(open("$(L4_DESIGN)"))["defines"]))'))
# METRICS_SPEF is exported by the block's make files, so it is given here, or the sub-make would keep the block's.
L4_VARS = BUILD_DIR=$(L4_DIR) SYNTH_DIR=$(L4_DIR)/synth SDC_FUNC=$(L4_SDC) FLOW_SETTINGS=$(L4_SETTINGS) \
  RTL_DEFINES="$(L4_DEFINES)" METRICS_SPEF=$(L4_DIR)/9_final.spef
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

# Power at four lanes from the bench's activity on the routed netlist
# The window is 3456 cycles, 36 slots of 96 cycles at full load and 12 blocks at one in three.
L4_POWER_VARS = POWER_DIR=$(L4_DIR)/power POWER_DESIGN=$(L4_DESIGN) POWER_CYCLES=3456
.PHONY: l4-power l4-power-faults
l4-power:
	$(L4_MAKE) $(L4_POWER_VARS) power
l4-power-faults:
	$(L4_MAKE) $(L4_POWER_VARS) power-faults

# Utilization, threshold flavours, clock gating, trees and slack of the final layout, a session a corner and mode
.PHONY: l4-metrics
l4-metrics:
	$(L4_MAKE) METRICS_DIR=$(L4_DIR)/metrics METRICS_SETTINGS=$(L4_SETTINGS) \
	  METRICS_SDCS="$(L4_SDC) constraints/shift.sdc constraints/capture.sdc" metrics

# Continuous integration: the derivative to GDS, the floorplan check with its faults, and the placed path classes
.PHONY: ci-l4
ci-l4:
	$(MAKE) --no-print-directory l4
	$(MAKE) --no-print-directory l4-check-floorplan l4-path-classes

# Hand-off views of the rectangle, each read back, and the same read-backs on planted faults
.PHONY: l4-views l4-views-faults
l4-views:
	$(L4_MAKE) views-release

l4-views-faults:
	$(L4_MAKE) views-faults

# SRAM clock pins at idle and SRAM clock pulses at partial load, from the power runs' activity
.PHONY: l4-idle-activity l4-sram-clock
l4-idle-activity:
	$(L4_MAKE) $(L4_POWER_VARS) idle-activity

# Each SRAM's clock arrival against the registers at its pins, read setup and input hold, at SS and FF
l4-sram-clock:
	$(L4_MAKE) sram-clock
