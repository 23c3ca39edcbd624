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
# The parent exports its own folders, so the sub-make gets each of them by name.
base:
	@if [ -f $(BASE_DIR)/9_final.odb ] && (cd $(BASE_DIR) && sha256sum --quiet -c $(CURDIR)/$(BASE_DIGEST) 2>/dev/null); then \
	  echo "base: $(BASE_DIR) holds release 1.0"; \
	else \
	  $(MAKE) --no-print-directory BUILD_DIR=$(BASE_DIR) SYNTH_DIR=$(BASE_DIR)/synth RTL_FILES="$(BASE_RTL)" final; \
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
	BUILD_DIR=$(ECO_DIR) ECO_CHANGE=$(ECO_CHANGE) $(ECO_PLANT:%=ECO_PLANT=%) $(LAYOUT) -log $(ECO_DIR)/eco_2_route.log flow/eco_route.tcl

# Fill, check and extract, then stream with the cells' layouts
# The stages keep the flow's final names, so the layout's own checks run on it with BUILD_DIR=$(ECO_DIR).
$(ECO_DIR)/9_final.odb: $(ECO_DIR)/eco_2_route.odb flow/eco_final.tcl
	BUILD_DIR=$(ECO_DIR) $(LAYOUT) -log $(ECO_DIR)/9_final.log flow/eco_final.tcl
	cp $(BASE_DIR)/scan_chains.txt $(ECO_DIR)/scan_chains.txt

$(ECO_DIR)/eco_diff.txt: $(ECO_DIR)/9_final.odb scripts/eco_diff.py
	python3 scripts/eco_diff.py $(BASE_DIR)/9_final.def $(ECO_DIR)/9_final.def --tech-lef $(TECH_LEF) --report $@ \
	  --boxes $(ECO_DIR)/eco_boxes.txt

eco1: $(ECO_DIR)/9_final.odb $(ECO_DIR)/eco_diff.txt
eco1-gds: eco1
	$(MAKE) --no-print-directory BUILD_DIR=$(ECO_DIR) -o $(ECO_DIR)/9_final.odb gds

# The layout's own checks on the changed layout, each with its planted faults
# The reference for equivalence is the changed RTL, with the stages of its own synthesis.
ECO_HOLD = $(foreach file,odb def v spef gds,-o $(ECO_DIR)/9_final.$(file))
ECO_OWN_CHECKS := base-check check-route check-route-faults check-notch check-notch-fault scan-sim scan-sim-fault \
  equiv equiv-fault fourstate fourstate-fault metrics metrics-fault power power-faults
ECO_CHECK_SETTINGS = BUILD_DIR=$(ECO_DIR) SYNTH_DIR=build/pcc/synth METRICS_DIR=$(ECO_DIR)/metrics \
  METRICS_DEF=$(ECO_DIR)/9_final.def METRICS_SPEF=$(ECO_DIR)/9_final.spef \
  POWER_DIR=$(ECO_DIR)/power SCAN_DIR=$(ECO_DIR)/scan $(ECO_HOLD)
.PHONY: eco1-checks
eco1-checks: eco1-gds
	@status=0; \
	for check in $(ECO_OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $(ECO_CHECK_SETTINGS) $$check || { echo "eco1-checks: $$check failed"; status=1; }; \
	done; \
	exit $$status

# Views of the changed layout, and their copies as committed under views/
.PHONY: eco1-views eco1-views-commit eco1-picture signoff-eco1 ci-eco
eco1-views: eco1-gds
	$(MAKE) --no-print-directory BUILD_DIR=$(ECO_DIR) $(ECO_HOLD) views-release

eco1-views-commit: eco1-views
	$(MAKE) --no-print-directory BUILD_DIR=$(ECO_DIR) $(ECO_HOLD) views-commit

# Pictures of the changed layout, whole and around the change, with the spares taken and the new nets marked
ECO_PICTURE = QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(ECO_DIR)/9_final.def PICTURE_MARK_CELLS=$(ECO_DIR)/spares_taken.txt \
  PICTURE_MARK_NETS=$(ECO_DIR)/new_nets.txt openroad -no_splash -exit scripts/picture.tcl
eco1-picture: eco1
	awk '$$6 ~ /^spare_/ { print $$6 }' $(ECO_DIR)/spares.txt > $(ECO_DIR)/spares_taken.txt
	grep '^eco_' $(ECO_DIR)/changed_nets.txt > $(ECO_DIR)/new_nets.txt
	PICTURE_PNG=$(abspath $(ECO_DIR))/layout.png PICTURE_WIDTH=560 $(ECO_PICTURE)
	PICTURE_PNG=$(abspath $(ECO_DIR))/change.png PICTURE_WIDTH=1200 PICTURE_AREA="12 0 78 14" $(ECO_PICTURE)

# Release 1.1 from a clean checkout: base, change, views, the whole sign-off of pcc_eco1 with its record, and
# the project's own checks on the changed layout
ECO_SIGNOFF_CONFIG := signoff/pcc_eco1.toml
ECO_RELEASE_CHECKS := $(ECO_OWN_CHECKS) views-faults pin-table
signoff-eco1: synth eco1-views eco1-picture
	status=0; \
	$(SIGNOFF) run $(ECO_SIGNOFF_CONFIG) --record -j $(SIGNOFF_JOBS) || status=1; \
	for check in $(ECO_RELEASE_CHECKS); do \
	  $(MAKE) --no-print-directory $(ECO_CHECK_SETTINGS) $$check || { echo "signoff-eco1: $$check failed"; status=1; }; \
	done; \
	exit $$status

# Continuous integration of the revision: the base is release 1.0, the change routes, and the changed layout
# passes its routed-layout check and equivalence with the changed RTL
ci-eco: eco1 synth
	$(MAKE) --no-print-directory $(ECO_CHECK_SETTINGS) check-route equiv

# Windows that sign-off's DRC drew on the changed layout over the runs named in DRC_RUNS, against those that
# the changed shapes touch; fails while a touched window is not yet drawn
PYTHON_EXE ?= python3
ECO_DIE = $(shell sed -n 's/^set die_size {\(.*\)}/\1/p' flow/settings.tcl)
ECO_NOTCH = $(shell sed -n 's/^DIEAREA ( 0 0 ) ( 0 [0-9]* ) ( \([0-9]*\) [0-9]* ) ( [0-9]* \([0-9]*\) ).*/\1e-3 \2e-3/p' $(ECO_DIR)/9_final.def)
.PHONY: eco1-drc-windows
eco1-drc-windows: $(ECO_DIR)/eco_diff.txt
	$(PYTHON_EXE) scripts/drc_windows.py --die $(ECO_DIE) --notch $(ECO_NOTCH) --targets $(ECO_DIR)/eco_boxes.txt \
	  --report $(ECO_DIR)/drc_windows.txt $(DRC_RUNS)
