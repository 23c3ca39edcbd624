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
