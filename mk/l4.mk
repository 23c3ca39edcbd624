# Release 4.0: the four-lane derivative pcc_l4 in a rectangular outline
# The RTL is release 3.0's with PCC_LANES at 4, the clock the block's 1.5 GHz. The derivative has its own
# design file, functional constraints and layout settings, and builds into its own folder with the
# working flow's stage rules.
L4_DIR := build/l4
L4_DESIGN := design_l4.json
L4_SETTINGS := flow/settings_l4.tcl
L4_SDC := constraints/func_l4.sdc
# The earlier releases' source trees read this file too, without the design file
l4_design_field = $(if $(wildcard $(L4_DESIGN)),$(shell python3 -c 'import json; print(" ".join(json.load(open("$(L4_DESIGN)"))["$(1)"]))'))
L4_DEFINES := $(call l4_design_field,defines)
L4_FILES := $(call l4_design_field,files)
L4_VARS = BUILD_DIR=$(L4_DIR) SYNTH_DIR=$(L4_DIR)/synth SDC_FUNC=$(L4_SDC) FLOW_SETTINGS=$(L4_SETTINGS) \
  RTL_DEFINES="$(L4_DEFINES)" $(if $(L4_FILES),RTL_FILES="$(L4_FILES)")

# Variables that name a build's folders, sources, netlist, constraints, parasitics, settings, design file
# or defines
# The Makefile and the files under mk/ and tools/ set them with ?= or export them, so a value in this
# make's environment, the block's among them, would reach the derivative's make. Its make starts without
# them and takes the derivative's from L4_VARS and the make files' defaults for the rest. Make also passes
# a value given on its command line on to every sub-make, in MAKEFLAGS and in the environment: the
# derivative's targets drop these variables from what they pass on (L4_OVERRIDES), so that
# 'make l4-metrics METRICS_SPEF=...' builds the derivative as 'make l4-metrics' does. Other command-line
# values still reach the derivative's make.
BUILD_VARIABLES := BUILD_DIR SYNTH_DIR RTL_FILES RTL_DEFINES SDC_FUNC SDC NETLIST FLOW_SETTINGS CI_DIR \
  BASE_DIR ECO_DIR ECO_SYNTH_DIR ECO_CHANGE ECO_PLANT R2_DIR FOOTPRINT_LEF VIEWS_COMMITTED UNITS_DIR \
  METRICS_DIR METRICS_DEF METRICS_SPEF METRICS_SDCS METRICS_SETTINGS POWER_DIR POWER_DESIGN POWER_CYCLES \
  IDLE_NETLIST IDLE_ACTIVITY IDLE_ACCESS_ACTIVITY SCAN_DIR EQUIV_NETLIST EQUIV_STAGES EQUIV_DIR BENCH_DIR \
  PLANTS_DIR PROOF_DIR PROOF_LANES HOLD_SDCS

# Stages of a finished copy, held as they are with L4_HOLD=yes (make L4_DIR=build/l4_r37 L4_HOLD=yes ...)
# Without it a checkout newer than the copy rebuilds the copy from synthesis before checking it.
L4_HOLD :=
L4_HELD = $(if $(L4_HOLD),$(foreach file,synth/synth.v 4_repair_timing.odb 9_final.odb 9_final.v 9_final.gds,\
  -o $(L4_DIR)/$(file)))
L4_MAKE = env $(addprefix -u ,$(BUILD_VARIABLES)) $(MAKE) --no-print-directory $(L4_HELD) $(L4_VARS)
# MAKEOVERRIDES holds the command line's values, a space inside a value escaped by a backslash
l4_space := $(subst x,,x x)
L4_OVERRIDES = $(subst ^_^,\$(l4_space),$(filter-out $(addsuffix =%,$(BUILD_VARIABLES)),\
  $(subst \$(l4_space),^_^,$(MAKEOVERRIDES))))
l4 l4-%: MAKEOVERRIDES := $(L4_OVERRIDES)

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

.PHONY: l4-hold-terms
# Hold at FF of the final layout on sign-off's terms, a session a mode
l4-hold-terms:
	$(L4_MAKE) hold-terms

.PHONY: l4-path-classes-final
l4-path-classes-final:
	$(L4_MAKE) PATHS_STAGE=9_final path-classes

l4-picture:
	$(L4_MAKE) picture

# Pin table of the rectangle for the integration notes
.PHONY: l4-pin-table
l4-pin-table:
	python3 scripts/pin_table.py $(L4_DIR)/9_final.def doc/integration_pins_l4.rst

# Power at four lanes from the bench's activity on the routed netlist
# The window is 3456 cycles, 36 slots of 96 cycles at full load and 12 blocks at one in three.
L4_POWER_VARS = POWER_DIR=$(L4_DIR)/power POWER_DESIGN=$(L4_DESIGN) POWER_CYCLES=3456
.PHONY: l4-power l4-power-faults
l4-power:
	$(L4_MAKE) $(L4_POWER_VARS) power
l4-power-faults:
	$(L4_MAKE) $(L4_POWER_VARS) power-faults

# Utilization, threshold flavours, clock gating, trees and slack of the final layout, a session a corner and mode
L4_METRICS_VARS = METRICS_DIR=$(L4_DIR)/metrics METRICS_SETTINGS=$(L4_SETTINGS) \
  METRICS_SDCS="$(L4_SDC) constraints/shift.sdc constraints/capture.sdc"
.PHONY: l4-metrics l4-metrics-fault
l4-metrics:
	$(L4_MAKE) $(L4_METRICS_VARS) metrics

# An all-SLVT copy and a 5 ps clock-slew limit, each of which the metrics must fail
l4-metrics-fault:
	$(L4_MAKE) $(L4_METRICS_VARS) metrics-fault

# Continuous integration: the derivative to GDS held to release 4.0's digest, the floorplan check with its faults, and
# the placed path classes
.PHONY: ci-l4
ci-l4:
	$(MAKE) --no-print-directory l4
	$(MAKE) --no-print-directory r4-check
	$(MAKE) --no-print-directory l4-check-floorplan l4-path-classes

# Hand-off views of the rectangle, each read back, and the same read-backs on planted faults
# The views are written from release 4.0's layout only, which is held as it is once its digest passes.
.PHONY: l4-views l4-views-faults
l4-views:
	$(MAKE) --no-print-directory r4-check
	$(L4_MAKE) -o $(L4_DIR)/9_final.odb -o $(L4_DIR)/9_final.gds views-release

l4-views-faults:
	$(L4_MAKE) views-faults

# Commit copies of the derivative's text views, which pcc_l4 holds to views_l4/
.PHONY: l4-views-commit
l4-views-commit: l4-views
	$(L4_MAKE) VIEWS_COMMITTED=views_l4 -o $(L4_DIR)/9_final.odb -o $(L4_DIR)/9_final.gds views-commit

# SRAM clock pins at idle and SRAM clock pulses at partial load, from the power runs' activity
.PHONY: l4-idle-activity l4-idle-activity-fault l4-sram-clock
l4-idle-activity:
	$(L4_MAKE) $(L4_POWER_VARS) idle-activity

# One SRAM clock gate held open in a copy, whose idle window must fail the check
l4-idle-activity-fault:
	$(L4_MAKE) $(L4_POWER_VARS) idle-activity-fault

# Each SRAM's clock arrival against the registers at its pins, read setup and input hold, at SS and FF
l4-sram-clock:
	$(L4_MAKE) sram-clock

# Routed layout rules on the rectangle, and the same rules on a planted constraint and a pin shape moved
# across the east edge
.PHONY: l4-check-route l4-check-route-faults
l4-check-route:
	$(L4_MAKE) check-route

l4-check-route-faults:
	$(L4_MAKE) check-route-faults

# Scan shift through the derivative's chains, and a copy with a broken chain
.PHONY: l4-scan-sim l4-scan-sim-fault
l4-scan-sim:
	$(L4_MAKE) SCAN_DIR=$(L4_DIR)/scan scan-sim

l4-scan-sim-fault:
	$(L4_MAKE) SCAN_DIR=$(L4_DIR)/scan scan-sim-fault

# Equivalence of the final netlist with the four-lane RTL, and a copy with a fault behind syn_valid
# The reference reads the RTL with the derivative's defines, and the stages come from its own synthesis.
.PHONY: l4-equiv l4-equiv-fault
l4-equiv:
	$(L4_MAKE) EQUIV_DIR=$(L4_DIR)/equiv equiv

l4-equiv-fault:
	$(L4_MAKE) EQUIV_DIR=$(L4_DIR)/equiv equiv-fault

# The scheduler's candidate-clear mutant (102 in sign-off's draw at four lanes) proved harmless at four lanes,
# and the proof's fault
.PHONY: l4-proof-mutant105 l4-proof-mutant105-fault
l4-proof-mutant105:
	$(MAKE) --no-print-directory PROOF_LANES=4 PROOF_DIR=$(L4_DIR)/proofs proof-mutant105

l4-proof-mutant105-fault:
	$(MAKE) --no-print-directory PROOF_LANES=4 PROOF_DIR=$(L4_DIR)/proofs proof-mutant105-fault

# Release 4.0's layout, held to the digest of R43's final DEF
R4_DIGEST := release_4_0/final_def.sha256
.PHONY: r4-check
r4-check:
	@test -f $(R4_DIGEST) || { echo "FAIL r4: $(R4_DIGEST) is missing, release 4.0 has no recorded final DEF"; exit 1; }
	$(call digest_check,$(L4_DIR),$(R4_DIGEST),r4,4.0)

# The derivative from a clean checkout: releases 1.0, 1.1, 2.0 and 3.0 rebuilt and held to their digests,
# the derivative to GDS with its views, the whole sign-off of pcc_l4 with its record, and the project's own
# checks on the rectangle, each with its planted faults
# The checks' make is named through L4_CHECK, not written out as $(MAKE). Make runs a line that names
# $(MAKE) even under -n, and would then start the sign-off.
L4_SIGNOFF_CONFIG := signoff/pcc_l4.toml
L4_OWN_CHECKS := l4-check-floorplan l4-check-route l4-check-route-faults l4-scan-sim l4-scan-sim-fault \
  l4-equiv l4-equiv-fault l4-power l4-power-faults l4-idle-activity l4-idle-activity-fault l4-sram-clock \
  l4-metrics l4-metrics-fault l4-views-faults l4-path-classes-final l4-hold-terms l4-proof-mutant105 \
  l4-proof-mutant105-fault base-check eco1-check r2-check r3-check r4-check
L4_CHECK = $(MAKE) --no-print-directory
.PHONY: signoff-l4
signoff-l4: gds eco1 r2 l4 l4-views
	failed=; \
	$(SIGNOFF) run $(L4_SIGNOFF_CONFIG) --record -j $(SIGNOFF_JOBS) || failed=" signoff"; \
	for check in $(L4_OWN_CHECKS); do \
	  echo "signoff-l4: $$check"; \
	  $(L4_CHECK) $$check || { echo "signoff-l4: $$check failed"; failed="$$failed $$check"; }; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff-l4: FAIL$$failed"; exit 1; fi; \
	echo "signoff-l4: PASS the sign-off of pcc_l4 and every own check"

# Windows that sign-off's DRC drew on the final layout over the runs named in DRC_RUNS, and those never drawn
# The deck cuts the rectangle into 17 x 21 windows of about 10 um.
.PHONY: l4-drc-windows
l4-drc-windows: scripts/drc_windows.py
	$(PYTHON_EXE) scripts/drc_windows.py --die $(shell sed -n 's/^DIEAREA ( 0 0 ) ( \([0-9]*\) \([0-9]*\) ).*/\1e-3 \2e-3/p' \
	  $(L4_DIR)/9_final.def) --columns 17 --rows 21 --report $(L4_DIR)/drc_windows.txt $(DRC_RUNS)


# Picture of the static drop from sign-off's IR reports
# DROP_PANELS names each panel as [TITLE@]NET=CSV, from a sign-off run's ir folder.
DROP_MAP ?= $(L4_DIR)/drop_map.png
.PHONY: l4-drop-map
l4-drop-map: scripts/drop_map.py
	python3 scripts/drop_map.py --def $(L4_DIR)/9_final.def --lef $(MACRO_LEFS) --out $(DROP_MAP) --full-scale 18 \
	  $(DROP_PANELS)
