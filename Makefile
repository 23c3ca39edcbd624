# Lovell-PCC build

include tools/tools.mk
.DEFAULT_GOAL := all
-include $(filter-out tools/tools.mk,$(wildcard tools/*.mk mk/*.mk))

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

TOP := pcc
BUILD_DIR ?= build/pcc
SYNTH_DIR ?= $(BUILD_DIR)/synth

# Sources
ifneq ($(wildcard design.json),)
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
else
RTL_FILES ?= rtl/pcc_pkg.sv $(filter-out rtl/pcc_pkg.sv,$(sort $(wildcard rtl/*.sv)))
endif

# Platform
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
FLAVOURS := RVT LVT SLVT
MACROS := fakeram7_64x256 fakeram_256x128 fakeram7_256x32 fakeram7_128x64

corner_libs = $(foreach vt,$(FLAVOURS),\
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz)
SLOW_LIBS := $(call corner_libs,SS)
FAST_LIBS := $(call corner_libs,FF)
MACRO_LIBS := $(foreach m,$(MACROS),$(LIB_DIR)/$(m).lib)
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MACRO_LEFS := $(foreach m,$(MACROS),$(PLATFORM_DIR)/lef/$(m).lef)

# Cells kept out of synthesis and repair
# Fractional-drive cells crowd the pins, latches and scan flops are never inferred (the flops are swapped
# for their scan twins later), and DFFHQx4 and DFFLQx4 have no scan twin.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* DHL* DLL*
# Layout may size the scan flops that replace the flops
LAYOUT_DONT_USE := $(filter-out SDF*,$(DONT_USE))

SDC_FUNC ?= constraints/func.sdc
# Defines of the RTL, as the design file names them (none for the block)
RTL_DEFINES ?=
# Layout settings: the block's, or a derivative's file, which reads the block's first
FLOW_SETTINGS ?= flow/settings.tcl
KLAYOUT ?= klayout

export TOP THREADS PLATFORM_DIR SYNTH_DIR RTL_FILES RTL_DEFINES FLOW_SETTINGS DONT_USE LAYOUT_DONT_USE MACRO_LIBS
export SYNTH_LIBS := $(SLOW_LIBS)
export SLOW_LIBS FAST_LIBS TECH_LEF CELL_LEFS MACRO_LEFS
export SDC := $(SDC_FUNC)
export SIGNOFF_SDC_DIR := /opt/signoff
export LEAK_PRICE ?= 0.15
export EFFORT ?= medium
export BUILD_DIR
export NETLIST := $(SYNTH_DIR)/synth.v

.PHONY: signoff views layout-script check-route check-route-faults signoff-function signoff-early ci-function ci-layout ci
.PHONY: pin-table all synth floorplan place clock-tree route final gds picture check-floorplan check-floorplan-faults versions clean
all: gds

# Synthesis
synth: $(SYNTH_DIR)/synth.v
$(SYNTH_DIR)/synth.v: $(RTL_FILES) tools/synth.tcl tools/tools.mk $(SDC_FUNC)
	mkdir -p $(SYNTH_DIR)
	$(SYNTHESIS) 2>&1 | tee $(SYNTH_DIR)/synth.log

# Layout stages, each from the database of the one before
FLOW_COMMON := flow/settings.tcl $(FLOW_SETTINGS) flow/load.tcl $(SDC_FUNC)

floorplan: $(BUILD_DIR)/1_floorplan.odb
$(BUILD_DIR)/1_floorplan.odb: $(SYNTH_DIR)/synth.v flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/power.tcl flow/scan_swap.tcl $(FLOW_COMMON)
	$(LAYOUT) -log $(BUILD_DIR)/1_floorplan.log flow/floorplan.tcl

$(BUILD_DIR)/2_global_place.odb: $(BUILD_DIR)/1_floorplan.odb flow/global_place.tcl flow/scan_stitch.tcl $(wildcard flow/scan_procs.tcl) $(FLOW_COMMON)
	$(LAYOUT) -log $(BUILD_DIR)/2_global_place.log flow/global_place.tcl

$(BUILD_DIR)/3_resize.odb: $(BUILD_DIR)/2_global_place.odb flow/resize.tcl $(FLOW_COMMON)
	$(LAYOUT) -log $(BUILD_DIR)/3_resize.log flow/resize.tcl

$(BUILD_DIR)/4_repair_timing.odb: $(BUILD_DIR)/3_resize.odb flow/repair_timing.tcl flow/spares.tcl $(FLOW_COMMON)
	$(LAYOUT) -log $(BUILD_DIR)/4_repair_timing.log flow/repair_timing.tcl

place: $(BUILD_DIR)/4_repair_timing.odb

# Clock tree, and timing repair against it
$(BUILD_DIR)/5_clock_tree.odb: $(BUILD_DIR)/4_repair_timing.odb flow/clock_tree.tcl $(wildcard flow/scan_restitch.tcl) $(FLOW_COMMON)
	$(LAYOUT) -log $(BUILD_DIR)/5_clock_tree.log flow/clock_tree.tcl

$(BUILD_DIR)/6_clock_repair.odb: $(BUILD_DIR)/5_clock_tree.odb flow/clock_repair.tcl $(FLOW_COMMON)
	$(LAYOUT) -log $(BUILD_DIR)/6_clock_repair.log flow/clock_repair.tcl

clock-tree: $(BUILD_DIR)/6_clock_repair.odb

# Routing and the final layout
$(BUILD_DIR)/7_global_route.odb: $(BUILD_DIR)/6_clock_repair.odb flow/global_route.tcl $(FLOW_COMMON)
	$(LAYOUT) -log $(BUILD_DIR)/7_global_route.log flow/global_route.tcl

$(BUILD_DIR)/8_detailed_route.odb: $(BUILD_DIR)/7_global_route.odb flow/detailed_route.tcl $(wildcard flow/hold_terms.tcl) $(FLOW_COMMON)
	$(LAYOUT) -log $(BUILD_DIR)/8_detailed_route.log flow/detailed_route.tcl

$(BUILD_DIR)/9_final.odb: $(BUILD_DIR)/8_detailed_route.odb flow/final.tcl $(FLOW_COMMON)
	$(LAYOUT) -log $(BUILD_DIR)/9_final.log flow/final.tcl

route: $(BUILD_DIR)/8_detailed_route.odb
final: $(BUILD_DIR)/9_final.odb

# Stream the final layout with the cells' drawn layouts
CELL_GDS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
gds: $(BUILD_DIR)/9_final.gds
$(BUILD_DIR)/9_final.gds: $(BUILD_DIR)/9_final.odb scripts/gds_merge.py
	MERGE_DEF=$(BUILD_DIR)/9_final.def MERGE_GDS=$@ MERGE_LYT=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  MERGE_LEFS="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" MERGE_CELL_GDS="$(CELL_GDS)" \
	  $(KLAYOUT) -zz -r scripts/gds_merge.py 2>&1 | tee $(BUILD_DIR)/9_final_gds.log

# Pin table of the integration notes, from the final DEF
pin-table: $(BUILD_DIR)/9_final.def scripts/pin_table.py
	python3 scripts/pin_table.py $(BUILD_DIR)/9_final.def doc/integration_pins.rst

# Picture of the placed layout
picture: $(BUILD_DIR)/placed.png $(BUILD_DIR)/layout.png
$(BUILD_DIR)/placed.png: $(BUILD_DIR)/4_repair_timing.odb scripts/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BUILD_DIR)/4_repair_timing.def PICTURE_PNG=$(abspath $@) PICTURE_WIDTH=1200 \
	  openroad -no_splash -exit scripts/picture.tcl

# Small picture of the final layout for the README
$(BUILD_DIR)/layout.png: $(BUILD_DIR)/9_final.odb scripts/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BUILD_DIR)/9_final.def PICTURE_PNG=$(abspath $@) PICTURE_WIDTH=560 \
	  openroad -no_splash -exit scripts/picture.tcl

# Floorplan rules on the placed layout
check-floorplan: $(BUILD_DIR)/4_repair_timing.odb
	FLOORPLAN_DEF=$(BUILD_DIR)/4_repair_timing.def FLOORPLAN_SETTINGS=$(FLOW_SETTINGS) openroad -no_splash -exit scripts/check_floorplan.tcl

# The same rules on copies with planted faults, each of which must fail
check-floorplan-faults: $(BUILD_DIR)/4_repair_timing.odb
	tclsh scripts/check_floorplan_faults.tcl $(BUILD_DIR)/4_repair_timing.def $(FLOW_SETTINGS)

# Routed layout rules: constraints, legality, supplies, wires, router DRC and slack
check-route: $(BUILD_DIR)/9_final.odb scripts/check_route.tcl
	$(LAYOUT) -log $(BUILD_DIR)/check_route.log scripts/check_route.tcl

# The same check on planted faults, each of which must fail it: a constraint that matches nothing, and a
# pin shape moved across the outline
ROUTE_FAULTS_DIR := $(BUILD_DIR)/route_faults
check-route-faults: $(BUILD_DIR)/9_final.odb scripts/check_route.tcl scripts/plant_pin.tcl
	mkdir -p $(ROUTE_FAULTS_DIR)
	{ cat $(SDC_FUNC); echo 'set_false_path -from [get_ports pix_missing]'; } > $(ROUTE_FAULTS_DIR)/unmatched.sdc
	SDC=$(ROUTE_FAULTS_DIR)/unmatched.sdc $(LAYOUT) -log $(ROUTE_FAULTS_DIR)/check_route.log scripts/check_route.tcl \
	  > $(ROUTE_FAULTS_DIR)/check_route.out 2>&1 || true
	grep "check_route: FAIL sdc" $(ROUTE_FAULTS_DIR)/check_route.out
	@echo "check-route-faults: the planted constraint failed the check"
	mkdir -p $(ROUTE_FAULTS_DIR)/pin
	PLANT_DIR=$(ROUTE_FAULTS_DIR)/pin $(LAYOUT) -log $(ROUTE_FAULTS_DIR)/pin/plant.log scripts/plant_pin.tcl
	BUILD_DIR=$(ROUTE_FAULTS_DIR)/pin $(LAYOUT) -log $(ROUTE_FAULTS_DIR)/pin/check_route.log scripts/check_route.tcl \
	  > $(ROUTE_FAULTS_DIR)/pin/check_route.out 2>&1 || true
	grep "check_route: FAIL pins" $(ROUTE_FAULTS_DIR)/pin/check_route.out
	@echo "check-route-faults: the planted pin shape failed the check"

# Run a script of your own in the layout tool, with the flow's settings, on the current databases
layout-script:
	$(LAYOUT) $(SCRIPT)

# Sign-off
SIGNOFF ?= signoff
SIGNOFF_CONFIG := signoff/pcc_r3.toml
SIGNOFF_JOBS ?= 4
# The working flow is release 3.0, judged by level pcc_r3 on this build folder
SIGNOFF_WORKING = -D layout=$(BUILD_DIR)
CI_DIR ?= build/ci

signoff-function:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) $(SIGNOFF_WORKING) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(CI_DIR)/function

signoff-early: $(BUILD_DIR)/4_repair_timing.odb
	$(SIGNOFF) run $(SIGNOFF_CONFIG) $(SIGNOFF_WORKING) --early $(BUILD_DIR)/4_repair_timing.def -j $(SIGNOFF_JOBS) --out $(CI_DIR)/early

# Whole sign-off: release 6.0's recorded run (mk/a6.mk); signoff-m5 stays release 5.0's (mk/m5.mk),
# signoff-l4 release 4.0's (mk/l4.mk) and signoff-r3 release 3.0's (mk/r3.mk)
# OWN_CHECKS lists the project's own checks of a layout, each with its planted faults.
OWN_CHECKS := check-floorplan check-floorplan-faults check-route check-route-faults check-notch check-notch-fault \
  scan-sim scan-sim-fault equiv equiv-fault fourstate fourstate-fault bench-lanes4 metrics metrics-fault \
  power power-faults views-faults proof-mutant105 proof-mutant105-fault pin-table
signoff: signoff-a6

# Continuous integration
# The function checks run beside the layout flow, and the layout's own checks follow it.
ci-layout: route
	$(MAKE) final check-floorplan check-floorplan-faults signoff-early check-route check-route-faults
	$(MAKE) --no-print-directory r3-check
	$(MAKE) equiv scan-sim scan-sim-fault idle-activity idle-activity-fault

ci-function: signoff-function
	$(MAKE) fourstate fourstate-fault bench-lanes4 bench-plants
	$(MAKE) engine-hold engine-hold-fault engine-hold-outputs proof-first-beat proof-first-beat-fault

ci:
	$(MAKE) -j4 ci-function ci-layout ci-eco r2 ci-l4 ci-m5 ci-a6
	$(MAKE) --no-print-directory synth-digests synth-digests-fault equiv-paired-checks
	@echo "ci: function, the engine gate hold check, the first-beat proof, layout, metal revision, the digests of releases 1.0 to 6.0 and the synthesis netlists of 2.0 to 6.0, equivalence (paired on every level), early sign-off, the four-lane derivative's floorplan checks, the memory derivative's bench, cache cases and floorplan checks, and the area recovery's bench, plants and floorplan checks passed"

versions:
	@$(SYNTHESIS_VERSION); $(LAYOUT_VERSION); $(SIMULATE_VERSION); $(EQUIVALENCE_VERSION)

clean:
	rm -rf $(BUILD_DIR)
