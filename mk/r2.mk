# Checks of a laid-out release, first written for release 2.0, and release 2.0's sign-off on its own build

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

# The abstract of the working release against the committed abstract of release 2.0, which equals release
# 1.1's: outline, pins, pin order and pin shapes
FOOTPRINT_LEF ?= $(BUILD_DIR)/views/release/pcc.lef
PARENT_LEF := views_r2/pcc.lef
.PHONY: lef-footprint lef-footprint-fault
lef-footprint: $(FOOTPRINT_LEF) scripts/lef_footprint.py
	python3 scripts/lef_footprint.py $(PARENT_LEF) $(FOOTPRINT_LEF)

# Move the first pin shape of the copy by one track, which must fail the comparison
lef-footprint-fault: $(FOOTPRINT_LEF) scripts/lef_footprint.py
	awk '!done && /^ +RECT / { $$2 = $$2 + 0.1; $$4 = $$4 + 0.1; done = 1 } 1' $(FOOTPRINT_LEF) > $(BUILD_DIR)/lef_moved.lef
	! python3 scripts/lef_footprint.py $(PARENT_LEF) $(BUILD_DIR)/lef_moved.lef
	@echo "lef-footprint-fault: the moved pin shape failed the comparison"

# Pictures of the final layout with the SRAM clock gates and the engine gate marked
GATE_PICTURE = QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BUILD_DIR)/9_final.def PICTURE_MARK_CELLS=$(BUILD_DIR)/clock_gates.txt \
  PICTURE_MARK_RING=6 \
  openroad -no_splash -exit scripts/picture.tcl
.PHONY: gate-picture
gate-picture: $(BUILD_DIR)/9_final.odb scripts/picture.tcl
	printf '%s\n' '*u_macro_gate*' '*u_engine_gate*' > $(BUILD_DIR)/clock_gates.txt
	PICTURE_PNG=$(abspath $(BUILD_DIR))/layout.png PICTURE_WIDTH=560 $(GATE_PICTURE)
	PICTURE_PNG=$(abspath $(BUILD_DIR))/layout_gates.png PICTURE_WIDTH=1600 $(GATE_PICTURE)

# Release 2.0's sign-off on its own build (make r2), with its committed views and release 1.1's layout that
# its frozen starts from
# Its recorded run with the project's own checks is R25 and R27; the final DEF is held to theirs.
.PHONY: signoff-r2
signoff-r2: r2-views eco1
	$(SIGNOFF) run $(R2_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --out build/signoff_r2

# Windows that sign-off's DRC drew on the final layout over the runs named in DRC_RUNS, and those never drawn
.PHONY: drc-windows
drc-windows: $(BUILD_DIR)/9_final.def scripts/drc_windows.py
	$(PYTHON_EXE) scripts/drc_windows.py --die $(or $(DRC_DIE),$(ECO_DIE)) $(DRC_GRID) \
	  --notch $(shell sed -n 's/^DIEAREA ( 0 0 ) ( 0 [0-9]* ) ( \([0-9]*\) [0-9]* ) ( [0-9]* \([0-9]*\) ).*/\1e-3 \2e-3/p' $(BUILD_DIR)/9_final.def) \
	  --report $(BUILD_DIR)/drc_windows.txt $(DRC_RUNS)
