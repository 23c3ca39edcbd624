# Release 5.0: the memory derivative pcc_m5 in release 2.0's outline
# The RTL is release 2.0's with PCC_WIDE_SRAMS, the clock the block's 1.5 GHz. The derivative has its own
# design file, constraints of every mode, macro list and layout settings, and builds into its own folder
# with the working flow's stage rules.
M5_DIR := build/m5
M5_DESIGN := design_m5.json
M5_SETTINGS := flow/settings_m5.tcl
M5_SDC := constraints/func_m5.sdc
M5_SDCS := $(M5_SDC) constraints/shift_m5.sdc constraints/capture_m5.sdc
M5_MACROS := fakeram7_64x256 fakeram7_256x256 fakeram_256x64 fakeram7_128x64
m5_design_field = $(if $(wildcard $(M5_DESIGN)),$(shell python3 -c 'import json; print(" ".join(json.load(open("$(M5_DESIGN)"))["$(1)"]))'))
M5_DEFINES := $(call m5_design_field,defines)
M5_FILES := $(call m5_design_field,files)
M5_VARS = BUILD_DIR=$(M5_DIR) SYNTH_DIR=$(M5_DIR)/synth SDC_FUNC=$(M5_SDC) FLOW_SETTINGS=$(M5_SETTINGS) \
  RTL_DEFINES="$(M5_DEFINES)" $(if $(M5_FILES),RTL_FILES="$(M5_FILES)") MACROS="$(M5_MACROS)" \
  SDC_SHIFT=constraints/shift_m5.sdc SDC_CAPTURE=constraints/capture_m5.sdc HOLD_SDCS="$(M5_SDCS)"

# The derivative's make starts without the build variables of this make, as release 4.0's does (mk/l4.mk)
M5_MAKE = env $(addprefix -u ,$(BUILD_VARIABLES)) $(MAKE) --no-print-directory $(M5_VARS)
m5 m5-%: MAKEOVERRIDES := $(L4_OVERRIDES)

# Trial synthesis with the modules kept, release 2.0's eight lanes with the wide memories, counted by unit
.PHONY: synth-units-m5
synth-units-m5:
	mkdir -p $(UNITS_DIR)/m5
	UNITS_DIR=$(UNITS_DIR)/m5 RTL_DEFINES="$(M5_DEFINES)" RTL_FILES="$(M5_FILES)" SDC=$(M5_SDC) \
	  MACRO_LIBS="$(foreach m,$(M5_MACROS),$(LIB_DIR)/$(m).lib)" \
	  $(SYNTHESIS_UNITS) > $(UNITS_DIR)/m5/synth.log 2>&1 || { tail -n 20 $(UNITS_DIR)/m5/synth.log; exit 1; }

# The derivative's layout, stage by stage
.PHONY: m5 m5-synth m5-floorplan m5-place m5-clock-tree m5-global-route m5-route m5-final m5-check-floorplan \
  m5-path-classes m5-path-classes-final m5-picture m5-hold-terms
m5:
	$(M5_MAKE) gds
m5-synth:
	$(M5_MAKE) synth
m5-floorplan:
	$(M5_MAKE) floorplan
m5-place:
	$(M5_MAKE) place
m5-clock-tree:
	$(M5_MAKE) clock-tree
m5-global-route:
	$(M5_MAKE) $(M5_DIR)/7_global_route.odb
m5-route:
	$(M5_MAKE) route
m5-final:
	$(M5_MAKE) final

# The floorplan rules on the placed layout, and the same rules on planted faults
m5-check-floorplan:
	$(M5_MAKE) check-floorplan check-floorplan-faults

# Setup paths by class on the placed layout, and on the routed one
m5-path-classes:
	$(M5_MAKE) path-classes
m5-path-classes-final:
	$(M5_MAKE) PATHS_STAGE=9_final path-classes

m5-picture:
	$(M5_MAKE) picture

# Hold at FF of the final layout on sign-off's terms, a session a mode
m5-hold-terms:
	$(M5_MAKE) hold-terms

# Power at eight lanes from the bench's activity on the routed netlist, with the block's window
M5_POWER_VARS = POWER_DIR=$(M5_DIR)/power POWER_DESIGN=$(M5_DESIGN) IDLE_MACROS=7
.PHONY: m5-power m5-power-faults m5-idle-activity m5-idle-activity-fault m5-sram-clock
m5-power:
	$(M5_MAKE) $(M5_POWER_VARS) power
m5-power-faults:
	$(M5_MAKE) $(M5_POWER_VARS) power-faults

# SRAM clock pins at idle and SRAM clock pulses at partial load, from the power runs' activity
m5-idle-activity:
	$(M5_MAKE) $(M5_POWER_VARS) idle-activity

# One SRAM clock gate held open in a copy, whose idle window must fail the check
m5-idle-activity-fault:
	$(M5_MAKE) $(M5_POWER_VARS) idle-activity-fault

# Each SRAM's clock arrival against the registers at its pins, read setup and input hold, at SS and FF
m5-sram-clock:
	$(M5_MAKE) sram-clock

# Utilization, threshold flavours, clock gating, trees and slack of the final layout, a session a corner and mode
M5_METRICS_VARS = METRICS_DIR=$(M5_DIR)/metrics METRICS_SETTINGS=$(M5_SETTINGS) METRICS_SDCS="$(M5_SDCS)"
.PHONY: m5-metrics m5-metrics-fault
m5-metrics:
	$(M5_MAKE) $(M5_METRICS_VARS) metrics
m5-metrics-fault:
	$(M5_MAKE) $(M5_METRICS_VARS) metrics-fault

# Routed layout rules, and the same rules on a planted constraint and a moved pin shape
.PHONY: m5-check-route m5-check-route-faults m5-check-notch m5-check-notch-fault
m5-check-route:
	$(M5_MAKE) check-route
m5-check-route-faults:
	$(M5_MAKE) check-route-faults

# Notch edges of the final stream, and a shape planted across one
m5-check-notch:
	$(M5_MAKE) check-notch
m5-check-notch-fault:
	$(M5_MAKE) check-notch-fault

# Scan shift through the derivative's chains, and a copy with a broken chain
.PHONY: m5-scan-sim m5-scan-sim-fault
m5-scan-sim:
	$(M5_MAKE) SCAN_DIR=$(M5_DIR)/scan scan-sim
m5-scan-sim-fault:
	$(M5_MAKE) SCAN_DIR=$(M5_DIR)/scan scan-sim-fault

# Equivalence of the final netlist with the RTL under the derivative's define, and a copy with a fault
.PHONY: m5-equiv m5-equiv-fault
m5-equiv:
	$(M5_MAKE) EQUIV_DIR=$(M5_DIR)/equiv equiv
m5-equiv-fault:
	$(M5_MAKE) EQUIV_DIR=$(M5_DIR)/equiv equiv-fault

# The locked bench at eight lanes with the derivative's define
.PHONY: m5-bench
m5-bench:
	$(MAKE) --no-print-directory BENCH_DESIGN=$(M5_DESIGN) BENCH_DIR=$(M5_DIR)/bench bench-lanes8

# Hand-off views, each read back, the same read-backs on planted faults, and the committed copies
# The views are written from release 5.0's layout only, which is held as it is once its digest passes.
.PHONY: m5-views m5-views-faults m5-views-commit m5-lef-footprint m5-lef-footprint-fault
m5-views:
	$(MAKE) --no-print-directory r5-check
	$(M5_MAKE) -o $(M5_DIR)/9_final.odb -o $(M5_DIR)/9_final.gds views-release
m5-views-faults:
	$(M5_MAKE) views-faults
m5-views-commit: m5-views
	$(M5_MAKE) VIEWS_COMMITTED=views_m5 -o $(M5_DIR)/9_final.odb -o $(M5_DIR)/9_final.gds views-commit

# The derivative's abstract against release 2.0's: outline, pins, pin order and pin shapes
m5-lef-footprint:
	$(M5_MAKE) lef-footprint
m5-lef-footprint-fault:
	$(M5_MAKE) lef-footprint-fault

# Release 5.0's layout, held to the digest of its recorded run's final DEF
R5_DIGEST := release_5_0/final_def.sha256
.PHONY: r5-check
r5-check:
	@test -f $(R5_DIGEST) || { echo "FAIL r5: $(R5_DIGEST) is missing, release 5.0 has no recorded final DEF"; exit 1; }
	$(call digest_check,$(M5_DIR),$(R5_DIGEST),r5,5.0)

# Continuous integration: the locked bench with the derivative's define, the directed cache cases and their
# plants, the derivative to GDS held to release 5.0's digest, the floorplan check with its faults and the placed
# path classes
.PHONY: ci-m5
ci-m5:
	$(MAKE) --no-print-directory m5-bench cache-cases cache-plants
	$(MAKE) --no-print-directory m5
	$(MAKE) --no-print-directory r5-check
	$(MAKE) --no-print-directory m5-check-floorplan m5-path-classes

# The derivative from a clean checkout: releases 1.0 to 4.0 rebuilt and held to their digests (2.0's layout is
# where frozen starts), the derivative to GDS with its views, the whole sign-off of pcc_m5 with its record,
# and the project's own checks on the derivative, each with its planted faults
# The checks' make is named through M5_CHECK, not written out as $(MAKE), so that make -n prints the
# sign-off instead of starting it.
M5_SIGNOFF_CONFIG := signoff/pcc_m5.toml
M5_OWN_CHECKS := m5-bench cache-cases cache-plants m5-check-floorplan m5-check-route m5-check-route-faults \
  m5-check-notch m5-check-notch-fault m5-scan-sim m5-scan-sim-fault m5-equiv m5-equiv-fault m5-power \
  m5-power-faults m5-idle-activity m5-idle-activity-fault m5-sram-clock m5-metrics m5-metrics-fault \
  m5-views-faults m5-lef-footprint m5-lef-footprint-fault m5-path-classes-final m5-hold-terms \
  proof-mutant105 proof-mutant105-fault base-check eco1-check r2-check r3-check r4-check r5-check
M5_CHECK = $(MAKE) --no-print-directory
.PHONY: signoff-m5
signoff-m5: gds eco1 r2 l4 m5 m5-views
	failed=; \
	$(SIGNOFF) run $(M5_SIGNOFF_CONFIG) --record -j $(SIGNOFF_JOBS) || failed=" signoff"; \
	for check in $(M5_OWN_CHECKS); do \
	  echo "signoff-m5: $$check"; \
	  $(M5_CHECK) $$check || { echo "signoff-m5: $$check failed"; failed="$$failed $$check"; }; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff-m5: FAIL$$failed"; exit 1; fi; \
	echo "signoff-m5: PASS the sign-off of pcc_m5 and every own check"

# Congestion map of the global route, over the whole die and beside the above-row macro's pin edge
# CONGESTION_AREA is the window in um (x0 y0 x1 y1).
CONGESTION_AREA ?= 20 110 80 211.68
.PHONY: congestion-map m5-congestion-map
congestion-map: $(BUILD_DIR)/7_global_route.odb scripts/congestion_map.tcl
	QT_QPA_PLATFORM=offscreen CONGESTION_SETTINGS=$(FLOW_SETTINGS) CONGESTION_DEF=$(BUILD_DIR)/7_global_route.def \
	  CONGESTION_REPORT=$(BUILD_DIR)/congestion_map.rpt CONGESTION_PNG=$(abspath $(BUILD_DIR))/congestion.png \
	  CONGESTION_AREA="$(CONGESTION_AREA)" CONGESTION_WINDOW_PNG=$(abspath $(BUILD_DIR))/congestion_window.png \
	  openroad -threads $(THREADS) -no_splash -exit scripts/congestion_map.tcl > $(BUILD_DIR)/congestion_map.log 2>&1 \
	  || { tail -n 20 $(BUILD_DIR)/congestion_map.log; exit 1; }
	@grep "^Wrote" $(BUILD_DIR)/congestion_map.log
m5-congestion-map:
	$(M5_MAKE) congestion-map

# Windows that sign-off's DRC drew on the final layout over the runs named in DRC_RUNS, and those never drawn
.PHONY: m5-drc-windows
m5-drc-windows:
	$(M5_MAKE) drc-windows DRC_RUNS="$(DRC_RUNS)"

# Picture of the static drop from sign-off's IR reports, a titled panel a net
# DROP_PANELS names each panel as TITLE@NET=CSV, from a sign-off run's ir folder.
M5_DROP_MAP ?= $(M5_DIR)/drop_map.png
.PHONY: m5-drop-map
m5-drop-map: scripts/drop_map.py
	python3 scripts/drop_map.py --def $(M5_DIR)/9_final.def --lef $(foreach m,$(M5_MACROS),$(PLATFORM_DIR)/lef/$(m).lef) \
	  --out $(M5_DROP_MAP) --full-scale 18 $(DROP_PANELS)
