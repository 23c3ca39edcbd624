# Release 6.0: the area recovery pcc_a6, release 2.0's block in a smaller L
# The RTL is release 2.0's with PCC_AREA_RECOVERY, the clock the block's 1.5 GHz. The level has its own design
# file, functional constraints, outline and layout settings, and builds into its own folder with the working
# flow's stage rules.
A6_DIR := build/a6
A6_DESIGN := design_a6.json
A6_SETTINGS := flow/settings_a6.tcl
A6_SDC := constraints/func_a6.sdc
A6_SDCS := $(A6_SDC) constraints/shift.sdc constraints/capture.sdc
a6_design_field = $(if $(wildcard $(A6_DESIGN)),$(shell python3 -c 'import json; print(" ".join(json.load(open("$(A6_DESIGN)"))["$(1)"]))'))
A6_DEFINES := $(call a6_design_field,defines)
A6_FILES := $(call a6_design_field,files)
# Synthesis searches at high effort, which gave 118 um2 less at the trial for the same clock.
A6_EFFORT := high
A6_VARS = BUILD_DIR=$(A6_DIR) SYNTH_DIR=$(A6_DIR)/synth SDC_FUNC=$(A6_SDC) FLOW_SETTINGS=$(A6_SETTINGS) \
  RTL_DEFINES="$(A6_DEFINES)" $(if $(A6_FILES),RTL_FILES="$(A6_FILES)") HOLD_SDCS="$(A6_SDCS)" EFFORT=$(A6_EFFORT)

# The level's make starts without the build variables of this make, as release 4.0's does (mk/l4.mk)
A6_MAKE = env $(addprefix -u ,$(BUILD_VARIABLES)) $(MAKE) --no-print-directory $(A6_VARS)
a6 a6-%: MAKEOVERRIDES := $(L4_OVERRIDES)

# Trial synthesis with the modules kept, with and without the area define, counted by unit
.PHONY: synth-units-a6 synth-units-r2
synth-units-a6:
	mkdir -p $(UNITS_DIR)/a6
	UNITS_DIR=$(UNITS_DIR)/a6 RTL_DEFINES="$(A6_DEFINES)" RTL_FILES="$(A6_FILES)" SDC=$(A6_SDC) EFFORT=$(A6_EFFORT) \
	  $(SYNTHESIS_UNITS) > $(UNITS_DIR)/a6/synth.log 2>&1 || { tail -n 20 $(UNITS_DIR)/a6/synth.log; exit 1; }
synth-units-r2:
	mkdir -p $(UNITS_DIR)/r2
	UNITS_DIR=$(UNITS_DIR)/r2 RTL_DEFINES= RTL_FILES="$(A6_FILES)" SDC=release_2_0/constraints/func.sdc \
	  $(SYNTHESIS_UNITS) > $(UNITS_DIR)/r2/synth.log 2>&1 || { tail -n 20 $(UNITS_DIR)/r2/synth.log; exit 1; }

# The level's layout, stage by stage
.PHONY: a6 a6-synth a6-floorplan a6-place a6-clock-tree a6-global-route a6-route a6-final a6-check-floorplan \
  a6-path-classes a6-path-classes-final a6-picture a6-hold-terms
a6:
	$(A6_MAKE) gds
a6-synth:
	$(A6_MAKE) synth
a6-floorplan:
	$(A6_MAKE) floorplan
a6-place:
	$(A6_MAKE) place
a6-clock-tree:
	$(A6_MAKE) clock-tree
a6-global-route:
	$(A6_MAKE) $(A6_DIR)/7_global_route.odb
a6-route:
	$(A6_MAKE) route
a6-final:
	$(A6_MAKE) final

# The floorplan rules on the placed layout, and the same rules on planted faults
a6-check-floorplan:
	$(A6_MAKE) check-floorplan check-floorplan-faults

# Setup paths by class on the placed layout, and on the routed one
a6-path-classes:
	$(A6_MAKE) path-classes
a6-path-classes-final:
	$(A6_MAKE) PATHS_STAGE=9_final path-classes

a6-picture:
	$(A6_MAKE) picture

# Hold at FF of the final layout on sign-off's terms, a session a mode
a6-hold-terms:
	$(A6_MAKE) hold-terms

# Power at eight lanes from the bench's activity on the routed netlist, with the block's window
A6_POWER_VARS = POWER_DIR=$(A6_DIR)/power POWER_DESIGN=$(A6_DESIGN) IDLE_MACROS=10
.PHONY: a6-power a6-power-faults a6-idle-activity a6-idle-activity-fault a6-sram-clock
a6-power:
	$(A6_MAKE) $(A6_POWER_VARS) power
a6-power-faults:
	$(A6_MAKE) $(A6_POWER_VARS) power-faults

# SRAM clock pins at idle and SRAM clock pulses at partial load, from the power runs' activity
a6-idle-activity:
	$(A6_MAKE) $(A6_POWER_VARS) idle-activity

# One SRAM clock gate held open in a copy, whose idle window must fail the check
a6-idle-activity-fault:
	$(A6_MAKE) $(A6_POWER_VARS) idle-activity-fault

# Each SRAM's clock arrival against the registers at its pins, read setup and input hold, at SS and FF
a6-sram-clock:
	$(A6_MAKE) sram-clock

# Utilization, threshold flavours, clock gating, trees and slack of the final layout, a session a corner and mode
A6_METRICS_VARS = METRICS_DIR=$(A6_DIR)/metrics METRICS_SETTINGS=$(A6_SETTINGS) METRICS_SDCS="$(A6_SDCS)"
.PHONY: a6-metrics a6-metrics-fault
a6-metrics:
	$(A6_MAKE) $(A6_METRICS_VARS) metrics
a6-metrics-fault:
	$(A6_MAKE) $(A6_METRICS_VARS) metrics-fault

# Routed layout rules, and the same rules on a planted constraint and a moved pin shape
.PHONY: a6-check-route a6-check-route-faults a6-check-notch a6-check-notch-fault
a6-check-route:
	$(A6_MAKE) check-route
a6-check-route-faults:
	$(A6_MAKE) check-route-faults

# Notch edges of the final stream, and a shape planted across one
a6-check-notch:
	$(A6_MAKE) check-notch
a6-check-notch-fault:
	$(A6_MAKE) check-notch-fault

# Scan shift through the level's chains, and a copy with a broken chain
.PHONY: a6-scan-sim a6-scan-sim-fault
a6-scan-sim:
	$(A6_MAKE) SCAN_DIR=$(A6_DIR)/scan scan-sim
a6-scan-sim-fault:
	$(A6_MAKE) SCAN_DIR=$(A6_DIR)/scan scan-sim-fault

# Equivalence of the final netlist with the RTL under the level's define, and a copy with a fault
.PHONY: a6-equiv a6-equiv-fault
a6-equiv:
	$(A6_MAKE) EQUIV_DIR=$(A6_DIR)/equiv equiv
a6-equiv-fault:
	$(A6_MAKE) EQUIV_DIR=$(A6_DIR)/equiv equiv-fault

# The locked bench at eight lanes with the level's define
.PHONY: a6-bench
a6-bench:
	$(MAKE) --no-print-directory BENCH_DESIGN=$(A6_DESIGN) BENCH_DIR=$(A6_DIR)/bench bench-lanes8

# Hand-off views, each read back, the same read-backs on planted faults, and the committed copies
# The views are written from release 6.0's layout only, which is held as it is once its digest passes.
.PHONY: a6-views a6-views-faults a6-views-commit
a6-views:
	$(MAKE) --no-print-directory r6-check
	$(A6_MAKE) -o $(A6_DIR)/9_final.odb -o $(A6_DIR)/9_final.gds views-release
a6-views-faults:
	$(A6_MAKE) views-faults
a6-views-commit:
	$(A6_MAKE) VIEWS_COMMITTED=views_a6 views-commit

# Congestion map of the global route over the narrower top arm
a6-congestion-map:
	$(A6_MAKE) congestion-map

# Windows that sign-off's DRC drew on the final layout over the runs named in DRC_RUNS, and those never drawn
.PHONY: a6-drc-windows
# Sign-off cuts the smaller die into 22 x 22 windows, where release 2.0's took 23 x 22.
a6-drc-windows:
	$(A6_MAKE) drc-windows DRC_RUNS="$(DRC_RUNS)" DRC_DIE="210.6 211.68" DRC_GRID="--columns 22 --rows 22"

# Picture of the static drop from sign-off's IR reports, a titled panel a net
# DROP_PANELS names each panel as TITLE@NET=CSV, from a sign-off run's ir folder.
A6_DROP_MAP ?= $(A6_DIR)/drop_map.png
.PHONY: a6-drop-map
a6-drop-map: scripts/drop_map.py
	python3 scripts/drop_map.py --def $(A6_DIR)/9_final.def --lef $(foreach m,$(MACROS),$(PLATFORM_DIR)/lef/$(m).lef) \
	  --out $(A6_DROP_MAP) --full-scale 18 $(DROP_PANELS)

# Cell area of the level's synthesis and final netlists by class, unit and cause
.PHONY: a6-area-breakdown
a6-area-breakdown:
	$(MAKE) --no-print-directory area-breakdown AREA_NETLIST=$(A6_DIR)/9_final.v AREA_NAME="pcc_a6 final" \
	  AREA_OUT=$(A6_DIR)/area/final.rst
	$(MAKE) --no-print-directory area-breakdown AREA_NETLIST=$(A6_DIR)/synth/synth.v AREA_NAME="pcc_a6 synthesis" \
	  AREA_OUT=$(A6_DIR)/area/synth.rst

# Release 6.0's layout, held to the digest of its recorded run's final DEF
R6_DIGEST := release_6_0/final_def.sha256
.PHONY: r6-check
r6-check:
	@test -f $(R6_DIGEST) || { echo "FAIL r6: $(R6_DIGEST) is missing, release 6.0 has no recorded final DEF"; exit 1; }
	$(call digest_check,$(A6_DIR),$(R6_DIGEST),r6,6.0)

# Continuous integration: the locked bench with the level's define and the lanes' plants, the operand toggles
# at partial load with their fault, the level to GDS held to release 6.0's digest, the floorplan check with its faults and the
# placed path classes
.PHONY: ci-a6
ci-a6:
	$(MAKE) --no-print-directory a6-bench a6-plants a6-operand-toggles a6-operand-toggles-fault
	$(MAKE) --no-print-directory a6
	$(MAKE) --no-print-directory r6-check
	$(MAKE) --no-print-directory a6-check-floorplan a6-path-classes

# The level from a clean checkout: releases 1.0 to 5.0 rebuilt and held to their digests (2.0's layout is where
# frozen starts), the level to GDS with its views, the whole sign-off of pcc_a6 with its record, and the
# project's own checks on the level, each with its planted faults
# The checks' make is named through A6_CHECK, not written out as $(MAKE), so that make -n prints the sign-off
# instead of starting it.
A6_SIGNOFF_CONFIG := signoff/pcc_a6.toml
A6_OWN_CHECKS := a6-bench a6-plants proof-a6-lanes proof-a6-lanes-fault proof-a6-open-isolation \
  a6-operand-toggles a6-operand-toggles-fault \
  proof-merge-from-hit proof-merge-from-hit-fault a6-check-floorplan a6-check-route a6-check-route-faults \
  a6-check-notch a6-check-notch-fault a6-scan-sim a6-scan-sim-fault a6-equiv a6-equiv-fault a6-power \
  a6-power-faults a6-idle-activity a6-idle-activity-fault a6-sram-clock a6-metrics a6-metrics-fault \
  a6-views-faults a6-path-classes-final a6-hold-terms a6-area-breakdown area-breakdown-fault \
  proof-mutant105 proof-mutant105-fault base-check eco1-check r2-check r3-check r4-check r5-check r6-check \
  bench-plants engine-hold engine-hold-fault engine-hold-outputs proof-first-beat proof-first-beat-fault \
  synth-digests synth-digests-fault equiv-paired-checks
A6_CHECK = $(MAKE) --no-print-directory
.PHONY: signoff-a6
signoff-a6: gds eco1 r2 l4 m5 a6 a6-views
	failed=; \
	$(SIGNOFF) run $(A6_SIGNOFF_CONFIG) --record -j $(SIGNOFF_JOBS) || failed=" signoff"; \
	for check in $(A6_OWN_CHECKS); do \
	  echo "signoff-a6: $$check"; \
	  $(A6_CHECK) $$check || { echo "signoff-a6: $$check failed"; failed="$$failed $$check"; }; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff-a6: FAIL$$failed"; exit 1; fi; \
	echo "signoff-a6: PASS the sign-off of pcc_a6 and every own check"

# Pin table of the smaller L for the integration notes
.PHONY: a6-pin-table
a6-pin-table:
	python3 scripts/pin_table.py $(A6_DIR)/9_final.def doc/integration_pins_a6.rst
