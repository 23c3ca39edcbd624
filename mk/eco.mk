# Metal revision 1: release 1.0's layout rebuilt from its own sources, then changed in metal only

BASE_DIR ?= build/base
ECO_DIR ?= build/eco1
ECO_CHANGE ?= flow/eco1_change.tcl

# Release 1.0 from the sources that the revision changed, kept under release_1_0/
BASE_RTL = $(foreach file,$(RTL_FILES),$(if $(wildcard release_1_0/$(file)),release_1_0/$(file),$(file)))
BASE_DIGEST := release_1_0/final_def.sha256

.PHONY: base base-check eco1 eco1-gds
.SECONDEXPANSION:

# Build the base unless it is already release 1.0, whatever the files' dates
base:
	@if [ -f $(BASE_DIR)/9_final.odb ] && (cd $(BASE_DIR) && sha256sum --quiet -c $(CURDIR)/$(BASE_DIGEST) 2>/dev/null); then \
	  echo "base: $(BASE_DIR) holds release 1.0"; \
	else \
	  $(MAKE) --no-print-directory BUILD_DIR=$(BASE_DIR) RTL_FILES="$(BASE_RTL)" final; \
	fi
	@$(MAKE) --no-print-directory base-check

# Stop on a base that is not the recorded release 1.0
base-check:
	@cd $(BASE_DIR) && if sha256sum --quiet -c $(CURDIR)/$(BASE_DIGEST); then \
	  echo "PASS base: $(BASE_DIR)/9_final.def is release 1.0's final DEF (sha256 $$(cut -c1-16 $(CURDIR)/$(BASE_DIGEST)))"; \
	else echo "FAIL base: $(BASE_DIR)/9_final.def differs from release 1.0's final DEF"; exit 1; fi

$(ECO_DIR)/0_base.odb: | base
	mkdir -p $(ECO_DIR)
	cp $(BASE_DIR)/9_final.odb $@

# Spares take the change, and only the changed nets are routed
$(ECO_DIR)/eco_2_route.odb: $(ECO_DIR)/0_base.odb flow/eco_route.tcl flow/eco_netlist.tcl $(ECO_CHANGE) flow/settings.tcl flow/load.tcl constraints/func.sdc
	BUILD_DIR=$(ECO_DIR) ECO_CHANGE=$(ECO_CHANGE) $(LAYOUT) -log $(ECO_DIR)/eco_2_route.log flow/eco_route.tcl

# Fill, check and extract, then stream with the cells' layouts
# The stages keep the flow's final names, so the layout's own checks run on it with BUILD_DIR=$(ECO_DIR).
$(ECO_DIR)/9_final.odb: $(ECO_DIR)/eco_2_route.odb flow/eco_final.tcl
	BUILD_DIR=$(ECO_DIR) $(LAYOUT) -log $(ECO_DIR)/9_final.log flow/eco_final.tcl
	cp $(BASE_DIR)/scan_chains.txt $(ECO_DIR)/scan_chains.txt

$(ECO_DIR)/eco_diff.txt: $(ECO_DIR)/9_final.odb scripts/eco_diff.py
	python3 scripts/eco_diff.py $(BASE_DIR)/9_final.def $(ECO_DIR)/9_final.def --tech-lef $(TECH_LEF) --report $@

eco1: $(ECO_DIR)/9_final.odb $(ECO_DIR)/eco_diff.txt
eco1-gds: eco1
	$(MAKE) --no-print-directory BUILD_DIR=$(ECO_DIR) -o $(ECO_DIR)/9_final.odb gds

# The layout's own checks on the changed layout, each with its planted faults
# The reference for equivalence is the changed RTL, with the stages of its own synthesis.
ECO_HOLD = $(foreach file,odb def v spef gds,-o $(ECO_DIR)/9_final.$(file))
ECO_OWN_CHECKS := check-route check-route-faults check-notch check-notch-fault scan-sim scan-sim-fault \
  equiv equiv-fault fourstate fourstate-fault metrics metrics-fault power power-faults
ECO_CHECK_SETTINGS = BUILD_DIR=$(ECO_DIR) SYNTH_DIR=build/pcc/synth METRICS_DIR=$(ECO_DIR)/metrics \
  POWER_DIR=$(ECO_DIR)/power SCAN_DIR=$(ECO_DIR)/scan $(ECO_HOLD)
.PHONY: eco1-checks
eco1-checks: eco1-gds
	@status=0; \
	for check in $(ECO_OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $(ECO_CHECK_SETTINGS) $$check || { echo "eco1-checks: $$check failed"; status=1; }; \
	done; \
	exit $$status
