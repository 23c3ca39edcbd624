# Release 2.0: the full flow on the changed RTL in release 1.1's floorplan

R2_SIGNOFF_CONFIG := signoff/pcc_r2.toml

# Clock arrival of each SRAM against the registers at its pins, its read path and the hold on its inputs,
# one session a corner
.PHONY: sram-clock
SRAM_CLOCK_REPORTS = $(foreach corner,SS FF,$(BUILD_DIR)/sram_clock_$(corner).txt)
sram-clock: $(SRAM_CLOCK_REPORTS)
$(SRAM_CLOCK_REPORTS): $(BUILD_DIR)/sram_clock_%.txt: $(BUILD_DIR)/9_final.odb scripts/sram_clock.tcl
	SRAM_CORNER=$* SRAM_DEF=$(BUILD_DIR)/9_final.def SRAM_SPEF=$(BUILD_DIR)/9_final.spef SRAM_SDC=$(SDC_FUNC) \
	  SRAM_REPORT=$@ $(LAYOUT) -log $(BUILD_DIR)/sram_clock_$*.log scripts/sram_clock.tcl > /dev/null
	@grep -v '^#' $@

# The abstract of release 2.0 against release 1.1's committed one: outline, pins, pin order and pin shapes
R2_LEF ?= $(BUILD_DIR)/views/release/pcc.lef
PARENT_LEF := views/pcc.lef
.PHONY: lef-footprint lef-footprint-fault
lef-footprint: $(R2_LEF) scripts/lef_footprint.py
	python3 scripts/lef_footprint.py $(PARENT_LEF) $(R2_LEF)

# Move the first pin shape of the copy by one track, which must fail the comparison
lef-footprint-fault: $(R2_LEF) scripts/lef_footprint.py
	awk '!done && /^ +RECT / { $$2 = $$2 + 0.1; $$4 = $$4 + 0.1; done = 1 } 1' $(R2_LEF) > $(BUILD_DIR)/lef_moved.lef
	! python3 scripts/lef_footprint.py $(PARENT_LEF) $(BUILD_DIR)/lef_moved.lef
	@echo "lef-footprint-fault: the moved pin shape failed the comparison"

# Pictures of the final layout with the SRAM clock gates and the engine gate marked
R2_PICTURE = QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BUILD_DIR)/9_final.def PICTURE_MARK_CELLS=$(BUILD_DIR)/clock_gates.txt \
  PICTURE_MARK_RING=6 \
  openroad -no_splash -exit scripts/picture.tcl
.PHONY: r2-picture
r2-picture: $(BUILD_DIR)/9_final.odb scripts/picture.tcl
	printf '%s\n' '*u_macro_gate*' '*u_engine_gate*' > $(BUILD_DIR)/clock_gates.txt
	PICTURE_PNG=$(abspath $(BUILD_DIR))/layout.png PICTURE_WIDTH=560 $(R2_PICTURE)
	PICTURE_PNG=$(abspath $(BUILD_DIR))/layout_gates.png PICTURE_WIDTH=1600 $(R2_PICTURE)

# Release 2.0 from a clean checkout: the layout and its views, release 1.1's layout that frozen starts from,
# the whole sign-off of pcc_r2 with its record, and the project's own checks on the layout
# OWN_CHECKS is set in the Makefile after this file is read, so the list is expanded when used.
R2_OWN_CHECKS = $(OWN_CHECKS) idle-activity idle-activity-fault bench-plants sram-clock lef-footprint lef-footprint-fault
.PHONY: signoff-r2
signoff-r2: gds views-release r2-picture eco1
	status=0; \
	$(SIGNOFF) run $(R2_SIGNOFF_CONFIG) --record -j $(SIGNOFF_JOBS) || status=1; \
	for check in $(R2_OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || { echo "signoff-r2: $$check failed"; status=1; }; \
	done; \
	exit $$status

# Windows that sign-off's DRC drew on the final layout over the runs named in DRC_RUNS, and those never drawn
.PHONY: drc-windows
drc-windows: $(BUILD_DIR)/9_final.def scripts/drc_windows.py
	$(PYTHON_EXE) scripts/drc_windows.py --die $(ECO_DIE) \
	  --notch $(shell sed -n 's/^DIEAREA ( 0 0 ) ( 0 [0-9]* ) ( \([0-9]*\) [0-9]* ) ( [0-9]* \([0-9]*\) ).*/\1e-3 \2e-3/p' $(BUILD_DIR)/9_final.def) \
	  --report $(BUILD_DIR)/drc_windows.txt $(DRC_RUNS)
