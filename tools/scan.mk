# Scan shift simulation

BUILD_DIR ?= build/pcc
SCAN_DIR ?= build/scan
SCAN_NETLIST = $(BUILD_DIR)/9_final.v
SCAN_CHAINS = $(BUILD_DIR)/scan_chains.txt
SCAN_MARGIN ?= 64
SCAN_SEED ?= 1
SCAN_FAULT_CHAIN ?= 5
SCAN_PREPARE = python3 scripts/scan_shift.py prepare --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) \
  --platform $(PLATFORM_DIR) --cells $(SCAN_DIR)/cells --margin $(SCAN_MARGIN)

# Run the netlist from X without the cells' specify blocks. The copied flop models
# carry a clock-to-Q delay of their own.
SCAN_SIMULATE = poppy sim -nospecify --threads 4 --build-threads 4 --seed $(SCAN_SEED) \
  --top pcc_scan_tb +scan_seed=$(SCAN_SEED)

.PHONY: scan-sim scan-sim-fault

scan-sim: $(SCAN_NETLIST) $(SCAN_CHAINS) scripts/scan_shift.py tb/scan/pcc_scan_tb.sv
	mkdir -p $(SCAN_DIR)/stitched
	$(SCAN_PREPARE) --work $(SCAN_DIR)/stitched --strict 2>&1 | tee $(SCAN_DIR)/stitched/prepare.log
	$(SCAN_SIMULATE) -f $(SCAN_DIR)/stitched/sources.f 2>&1 | tee $(SCAN_DIR)/stitched/sim.log

# Pass only if the copy with a broken chain fails on that chain alone
scan-sim-fault: $(SCAN_NETLIST) $(SCAN_CHAINS) scripts/scan_shift.py tb/scan/pcc_scan_tb.sv
	mkdir -p $(SCAN_DIR)/fault
	$(SCAN_PREPARE) --work $(SCAN_DIR)/fault --break-chain $(SCAN_FAULT_CHAIN) 2>&1 | tee $(SCAN_DIR)/fault/prepare.log
	$(SCAN_SIMULATE) -f $(SCAN_DIR)/fault/sources.f 2>&1 | tee $(SCAN_DIR)/fault/sim.log; \
	python3 scripts/scan_shift.py expect-failure --log $(SCAN_DIR)/fault/sim.log --status $${PIPESTATUS[0]} \
	  --chain $(SCAN_FAULT_CHAIN)
