# Release 3.0: the speed grade at 1.65 GHz

# Setup paths of the core clock by class, at SS in func mode, on one stage of a layout
# PATHS_STAGE is the placed (4_repair_timing, ideal clocks, estimated wires) or the final layout (9_final,
# propagated clocks, extracted wires).
PATHS_STAGE ?= 4_repair_timing
.PHONY: path-classes
path-classes: $(BUILD_DIR)/$(PATHS_STAGE).odb scripts/path_classes.tcl
	PATHS_CORNER=SS PATHS_DEF=$(BUILD_DIR)/$(PATHS_STAGE).def PATHS_SDC=$(SDC_FUNC) \
	  PATHS_SPEF=$(if $(filter 9_final,$(PATHS_STAGE)),$(BUILD_DIR)/9_final.spef) \
	  PATHS_CLOCKS=$(if $(filter 4_repair_timing 3_resize 2_global_place,$(PATHS_STAGE)),ideal,propagated) \
	  PATHS_REPORT=$(BUILD_DIR)/paths_$(PATHS_STAGE).txt \
	  openroad -threads $(THREADS) -no_splash -exit scripts/path_classes.tcl > $(BUILD_DIR)/paths_$(PATHS_STAGE).log 2>&1 \
	  || { tail -n 20 $(BUILD_DIR)/paths_$(PATHS_STAGE).log; exit 1; }
	@cat $(BUILD_DIR)/paths_$(PATHS_STAGE).txt

# Release 3.0's layout, the working flow's, held to the digest of R32's final DEF
# The working tree builds release 3.0 into build/pcc. Releases 2.0 and 3.0 take the floorplan, macro, pin and
# spare scripts from the working tree, so a change to them for another outline must leave this digest.
R3_DIR := build/pcc
R3_DIGEST := release_3_0/final_def.sha256
.PHONY: r3-check
r3-check:
	$(call digest_check,$(R3_DIR),$(R3_DIGEST),r3,3.0)

# Release 3.0's views, written from that layout only, which is held as it is once its digest passes
.PHONY: r3-views
r3-views:
	$(MAKE) --no-print-directory r3-check
	$(MAKE) --no-print-directory BUILD_DIR=$(R3_DIR) -o $(R3_DIR)/9_final.odb -o $(R3_DIR)/9_final.gds views-release

# Release 2.0 from its own sources
# release_2_0/ holds release 2.0's version of every RTL, flow, constraint, design and synthesis file that
# release 3.0 changes. Its tree is the working release's sources with release_2_0/ laid over them, and the
# project's make files, scripts and benches. It builds into R2_DIR and is held to the digest of R25's
# final DEF. Inside the tree the folder keeps release 2.0's own name, build/pcc, which its views write into
# their headers, so that they equal the views committed under views_r2/.
R2_DIR ?= build/r2
R2_DIGEST := release_2_0/final_def.sha256
TREE_2_0 := build/src_2_0
R2_TREE_DIR := build/pcc
R2_MAKE = $(MAKE) --no-print-directory -C $(TREE_2_0) BUILD_DIR=$(R2_TREE_DIR) SYNTH_DIR=$(R2_TREE_DIR)/synth \
  RTL_FILES="$(call tree_rtl,$(TREE_2_0))"

.PHONY: stage-2.0 r2 r2-check r2-gds r2-views
stage-2.0:
	@$(STAGE) $(TREE_2_0) release_2_0 --project
	@mkdir -p $(R2_DIR) $(dir $(TREE_2_0)/$(R2_TREE_DIR))
	@ln -sfn $$(realpath --relative-to=$(dir $(TREE_2_0)/$(R2_TREE_DIR)) $(R2_DIR)) $(TREE_2_0)/$(R2_TREE_DIR)

# Build release 2.0 in its tree unless its folder already holds it
r2: stage-2.0
	@if [ -f $(R2_DIR)/9_final.odb ] && (cd $(R2_DIR) && sha256sum --quiet -c $(CURDIR)/$(R2_DIGEST) 2>/dev/null); then \
	  echo "r2: $(R2_DIR) holds release 2.0"; \
	else \
	  $(R2_MAKE) final; \
	fi
	@$(MAKE) --no-print-directory r2-check

r2-check:
	$(call digest_check,$(R2_DIR),$(R2_DIGEST),r2,2.0)

r2-gds: r2
	$(R2_MAKE) -o $(R2_TREE_DIR)/9_final.odb gds

# Release 2.0's views, which pcc_r2 holds to views_r2/
r2-views: r2-gds
	$(R2_MAKE) -o $(R2_TREE_DIR)/9_final.odb -o $(R2_TREE_DIR)/9_final.gds views-release

# Release 3.0 from a clean checkout: the layout, its views and pictures, releases 1.0, 1.1 and 2.0 rebuilt from
# their sources and held to their digests (2.0's layout is where frozen starts), the whole sign-off of pcc_r3
# with its record, and the project's own checks on the layout, each with its planted faults
# OWN_CHECKS is set in the Makefile after this file is read, so the list is expanded when used.
R3_SIGNOFF_CONFIG := signoff/pcc_r3.toml
R3_OWN_CHECKS = $(OWN_CHECKS) idle-activity idle-activity-fault bench-plants sram-clock lef-footprint lef-footprint-fault \
  base-check eco1-check r2-check r3-check
# The checks' make is named through R3_CHECK, not written out as $(MAKE): make runs a line that names
# $(MAKE) even under -n, and would then start the sign-off.
R3_CHECK = $(MAKE) --no-print-directory
.PHONY: signoff-r3 path-classes-final
signoff-r3: gds views-release gate-picture eco1 r2
	status=0; \
	$(SIGNOFF) run $(R3_SIGNOFF_CONFIG) --record -j $(SIGNOFF_JOBS) || status=1; \
	for check in $(R3_OWN_CHECKS) path-classes-final; do \
	  $(R3_CHECK) $$check || { echo "signoff-r3: $$check failed"; status=1; }; \
	done; \
	exit $$status

# Classes of the final layout's setup paths, for the run record
path-classes-final:
	$(MAKE) --no-print-directory PATHS_STAGE=9_final path-classes
