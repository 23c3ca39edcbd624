# Notch edges of the final stream

BUILD_DIR ?= build/pcc
NOTCH_DIR = $(BUILD_DIR)/notch
NOTCH_RUN = QT_QPA_PLATFORM=offscreen $(KLAYOUT) -zz -r scripts/notch_check.py

.PHONY: check-notch check-notch-fault

# Measure every layer of the stream against the notch
check-notch: $(BUILD_DIR)/9_final.gds scripts/notch_check.py
	NOTCH_GDS=$(BUILD_DIR)/9_final.gds NOTCH_DEF=$(BUILD_DIR)/9_final.def $(NOTCH_RUN)

# Plant an M4 shape across the notch edge in a copy, which must fail
check-notch-fault: $(BUILD_DIR)/9_final.gds scripts/notch_check.py
	mkdir -p $(NOTCH_DIR)
	NOTCH_GDS=$(BUILD_DIR)/9_final.gds NOTCH_DEF=$(BUILD_DIR)/9_final.def NOTCH_PLANT=$(NOTCH_DIR)/planted.gds $(NOTCH_RUN)
	NOTCH_GDS=$(NOTCH_DIR)/planted.gds NOTCH_DEF=$(BUILD_DIR)/9_final.def $(NOTCH_RUN) > $(NOTCH_DIR)/planted.log 2>&1 || true
	grep "^FAIL notch M4 outside" $(NOTCH_DIR)/planted.log
	grep "^FAIL notch M4 band" $(NOTCH_DIR)/planted.log
	@echo "check-notch-fault: the planted shape failed the check"
