# Hand-off views

BUILD_DIR ?= build/pcc

VIEWS_DIR := $(BUILD_DIR)/views
views: $(VIEWS_DIR)/pcc_SS.lib $(VIEWS_DIR)/pcc_FF.lib $(BUILD_DIR)/9_final.gds
	cp $(BUILD_DIR)/9_final.v $(BUILD_DIR)/9_final.spef $(BUILD_DIR)/9_final.gds $(VIEWS_DIR)/
	cp constraints/func.sdc constraints/shift.sdc $(VIEWS_DIR)/
	ls -l $(VIEWS_DIR)

$(VIEWS_DIR)/pcc_%.lib: $(BUILD_DIR)/9_final.odb flow/views.tcl
	VIEW_CORNER=$* $(LAYOUT) -log $(BUILD_DIR)/views_$*.log flow/views.tcl
	if [ $* = SS ]; then python3 scripts/lef_outline.py $(VIEWS_DIR)/pcc.lef $(BUILD_DIR)/9_final.def; fi

