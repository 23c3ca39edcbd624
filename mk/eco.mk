# Releases 1.0 and 1.1: metal revision 1 on release 1.0's layout, each release from its own sources

BASE_DIR ?= build/base
ECO_DIR ?= build/eco1
ECO_SYNTH_DIR ?= build/synth_1_1
ECO_CHANGE ?= flow/eco1_change.tcl
BASE_DIGEST := release_1_0/final_def.sha256
ECO_DIGEST := release_1_1/final_def.sha256

# Source trees of the releases
# Release 1.1's tree holds the project's make files, scripts and benches, with release_1_1/ in place of the
# RTL, flow, constraints and design file, and tools/release_1_1/ over tools/. Release 1.0's tree is the
# same with release_1_0/ laid over it. A staged file is written only when its content changes, so make in a
# tree rebuilds by content, whatever the dates of the checkout. Each tree reaches the build folders by the
# same relative paths as the project.
TREE_1_0 := build/src_1_0
TREE_1_1 := build/src_1_1
STAGE := python3 scripts/stage_release.py
tree_rtl = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(1)/design.json"))["files"]))')

.PHONY: stage-1.0 stage-1.1 base base-check base-gds eco1 eco1-check eco1-layout eco1-synth eco1-gds
stage-1.0:
	@$(STAGE) $(TREE_1_0) release_1_1 release_1_0 --link $(BASE_DIR)

stage-1.1:
	@$(STAGE) $(TREE_1_1) release_1_1 --link $(BASE_DIR) --link $(ECO_DIR) --link $(ECO_SYNTH_DIR)

# Make in a tree, with its own sources
# This make exports its folders and RTL list, which would leak into the tree's, so each is given by name.
BASE_MAKE = $(MAKE) --no-print-directory -C $(TREE_1_0) BUILD_DIR=$(BASE_DIR) SYNTH_DIR=$(BASE_DIR)/synth \
  RTL_FILES="$(call tree_rtl,$(TREE_1_0))"
ECO_MAKE = $(MAKE) --no-print-directory -C $(TREE_1_1)
ECO_SOURCES = SYNTH_DIR=$(ECO_SYNTH_DIR) RTL_FILES="$(call tree_rtl,$(TREE_1_1))"

# Stop on a layout that is not the recorded release
define digest_check
	@cd $(1) && if sha256sum --quiet -c $(CURDIR)/$(2); then \
	  echo "PASS $(3): $(1)/9_final.def is release $(4)'s final DEF (sha256 $$(cut -c1-16 $(CURDIR)/$(2)))"; \
	else echo "FAIL $(3): $(1)/9_final.def differs from release $(4)'s final DEF"; exit 1; fi
endef

# Build release 1.0 in its tree unless the base already holds it
base: stage-1.0
	@if [ -f $(BASE_DIR)/9_final.odb ] && (cd $(BASE_DIR) && sha256sum --quiet -c $(CURDIR)/$(BASE_DIGEST) 2>/dev/null); then \
	  echo "base: $(BASE_DIR) holds release 1.0"; \
	else \
	  $(BASE_MAKE) final; \
	fi
	@$(MAKE) --no-print-directory base-check

base-check:
	$(call digest_check,$(BASE_DIR),$(BASE_DIGEST),base,1.0)

base-gds: base
	$(BASE_MAKE) -o $(BASE_DIR)/9_final.odb gds

# Build release 1.1 in its tree unless the changed layout already holds it
# The flow's stage rules get a folder that nothing builds, so that none of them matches the base or the
# changed layout.
eco1: base stage-1.1
	@if [ -f $(ECO_DIR)/9_final.odb ] && [ -f $(ECO_DIR)/eco_diff.txt ] && \
	  (cd $(ECO_DIR) && sha256sum --quiet -c $(CURDIR)/$(ECO_DIGEST) 2>/dev/null); then \
	  echo "eco1: $(ECO_DIR) holds release 1.1"; \
	else \
	  $(ECO_MAKE) BUILD_DIR=build/unused $(ECO_SOURCES) eco1-layout; \
	fi
	@$(MAKE) --no-print-directory eco1-check

eco1-check:
	$(call digest_check,$(ECO_DIR),$(ECO_DIGEST),eco1,1.1)

# Synthesize release 1.1's RTL again, the reference of its equivalence and sign-off
eco1-synth: stage-1.1
	$(ECO_MAKE) BUILD_DIR=$(ECO_DIR) $(ECO_SOURCES) synth

eco1-gds: eco1
	$(ECO_MAKE) BUILD_DIR=$(ECO_DIR) $(ECO_SOURCES) -o $(ECO_DIR)/9_final.odb gds

# Stages of the revision, defined only in a release's tree, which holds no release folder
# Where the flow's rules are given the changed layout's folder, these are left out, so that neither
# overrides the other.
ifeq ($(wildcard release_1_1),)
ifneq ($(BUILD_DIR),$(ECO_DIR))
eco1-layout: $(ECO_DIR)/9_final.odb $(ECO_DIR)/eco_diff.txt

$(ECO_DIR)/0_base.odb: $(BASE_DIR)/9_final.odb
	mkdir -p $(ECO_DIR)
	cp $< $@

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
endif
endif

# The layout's own checks on the changed layout, each with its planted faults, in release 1.1's tree
# The reference for equivalence is release 1.1's RTL, with the stages of its own synthesis.
ECO_HOLD = $(foreach file,odb def v spef gds,-o $(ECO_DIR)/9_final.$(file))
ECO_DIGEST_CHECKS := base-check eco1-check
ECO_OWN_CHECKS := check-route check-route-faults check-notch check-notch-fault scan-sim scan-sim-fault \
  equiv equiv-fault fourstate fourstate-fault metrics metrics-fault power power-faults
ECO_CHECK_SETTINGS = BUILD_DIR=$(ECO_DIR) $(ECO_SOURCES) METRICS_DIR=$(ECO_DIR)/metrics \
  METRICS_DEF=$(ECO_DIR)/9_final.def METRICS_SPEF=$(ECO_DIR)/9_final.spef POWER_DIR=$(ECO_DIR)/power \
  SCAN_DIR=$(ECO_DIR)/scan EQUIV_DIR=$(ECO_DIR)/equiv BENCH_DIR=$(ECO_DIR)/bench $(ECO_HOLD)
.PHONY: eco1-checks
eco1-checks: eco1-gds eco1-synth
	@status=0; \
	for check in $(ECO_DIGEST_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || { echo "eco1-checks: $$check failed"; status=1; }; \
	done; \
	for check in $(ECO_OWN_CHECKS); do \
	  $(ECO_MAKE) $(ECO_CHECK_SETTINGS) $$check || { echo "eco1-checks: $$check failed"; status=1; }; \
	done; \
	exit $$status

# Views of the changed layout, and their copies as committed under views/ (all but the netlist)
.PHONY: eco1-views eco1-views-commit eco1-picture signoff-eco1 ci-eco
eco1-views: eco1-gds
	$(ECO_MAKE) $(ECO_CHECK_SETTINGS) views-release

eco1-views-commit: eco1-views
	mkdir -p views
	cp $(addprefix $(ECO_DIR)/views/release/,$(VIEW_COMMITTED_FILES)) views/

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
# The pin table is written into this checkout's integration notes, so it runs here, not in the tree.
ECO_SIGNOFF_CONFIG := signoff/pcc_eco1.toml
signoff-eco1: eco1-synth eco1-views eco1-picture
	status=0; \
	$(SIGNOFF) run $(ECO_SIGNOFF_CONFIG) --record -j $(SIGNOFF_JOBS) || status=1; \
	for check in $(ECO_DIGEST_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || { echo "signoff-eco1: $$check failed"; status=1; }; \
	done; \
	for check in $(ECO_OWN_CHECKS) views-faults; do \
	  $(ECO_MAKE) $(ECO_CHECK_SETTINGS) $$check || { echo "signoff-eco1: $$check failed"; status=1; }; \
	done; \
	$(MAKE) --no-print-directory BUILD_DIR=$(ECO_DIR) $(ECO_HOLD) pin-table || { echo "signoff-eco1: pin-table failed"; status=1; }; \
	exit $$status

# Continuous integration of the revision: the base is release 1.0, the changed layout is release 1.1, and it
# passes its routed-layout check and equivalence with release 1.1's RTL
ci-eco: eco1 eco1-synth
	$(ECO_MAKE) $(ECO_CHECK_SETTINGS) check-route equiv

# Windows that sign-off's DRC drew on the changed layout over the runs named in DRC_RUNS, against those that
# the changed shapes touch; fails while a touched window is not yet drawn
PYTHON_EXE ?= python3
ECO_DIE = $(shell sed -n 's/^set die_size {\(.*\)}/\1/p' release_1_1/flow/settings.tcl)
ECO_NOTCH = $(shell sed -n 's/^DIEAREA ( 0 0 ) ( 0 [0-9]* ) ( \([0-9]*\) [0-9]* ) ( [0-9]* \([0-9]*\) ).*/\1e-3 \2e-3/p' $(ECO_DIR)/9_final.def)
.PHONY: eco1-drc-windows
eco1-drc-windows: eco1
	$(PYTHON_EXE) scripts/drc_windows.py --die $(ECO_DIE) --notch $(ECO_NOTCH) --targets $(ECO_DIR)/eco_boxes.txt \
	  --report $(ECO_DIR)/drc_windows.txt $(DRC_RUNS)
