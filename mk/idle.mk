# Idle activity of the final netlist

BUILD_DIR ?= build/pcc
POWER_DIR ?= build/power
IDLE_NETLIST ?= $(BUILD_DIR)/9_final.v
IDLE_ACTIVITY ?= $(POWER_DIR)/idle/activity.saif
IDLE_ACCESS_ACTIVITY ?= $(POWER_DIR)/partial/activity.saif
IDLE_FAULT_DIR = $(POWER_DIR)/idle_fault
IDLE_RUN = python3 scripts/idle_activity.py $(addprefix --liberty ,$(SLOW_LIBS) $(MACRO_LIBS))
IDLE_MACROS ?= 10
IDLE_LIMITS = --scope pcc_tb/dut --clock clk --macros $(IDLE_MACROS)

.PHONY: idle-activity idle-activity-fault

# Hold every SRAM clock pin still through the idle window, and list the flops whose clock runs
# The partial-load window gives each SRAM's clock pulses against its access cycles.
idle-activity: $(IDLE_ACTIVITY) $(IDLE_ACCESS_ACTIVITY) scripts/idle_activity.py
	@$(IDLE_RUN) --netlist $(IDLE_NETLIST) check $(IDLE_LIMITS) --activity $(IDLE_ACTIVITY) \
	  --access-activity $(IDLE_ACCESS_ACTIVITY) \
	  --report $(dir $(IDLE_ACTIVITY))free_running.txt

# Tie one SRAM clock gate's enable high in a copy, record its idle window again, and see the check fail on it
# The copy's window is recorded by the same power rules, in a folder of its own.
idle-activity-fault: $(IDLE_NETLIST) scripts/idle_activity.py
	@rm -rf $(IDLE_FAULT_DIR)
	@mkdir -p $(IDLE_FAULT_DIR)
	@$(IDLE_RUN) --netlist $(IDLE_NETLIST) plant --out $(IDLE_FAULT_DIR)/9_final.v
	@$(MAKE) --no-print-directory -f tools/power.mk POWER_NETLIST=$(IDLE_FAULT_DIR)/9_final.v \
	  POWER_DIR=$(IDLE_FAULT_DIR) $(IDLE_FAULT_DIR)/idle/activity.saif $(IDLE_FAULT_DIR)/partial/activity.saif
	@status=0; $(IDLE_RUN) --netlist $(IDLE_FAULT_DIR)/9_final.v check $(IDLE_LIMITS) \
	  --activity $(IDLE_FAULT_DIR)/idle/activity.saif --access-activity $(IDLE_FAULT_DIR)/partial/activity.saif --report $(IDLE_FAULT_DIR)/idle/free_running.txt \
	  > $(IDLE_FAULT_DIR)/check.log 2>&1 || status=$$?; \
	  macro=$$(cat $(IDLE_FAULT_DIR)/9_final.planted); \
	  if [ $$status -ne 0 ] && grep -F "FAIL idle-activity sram $$macro: clk net" $(IDLE_FAULT_DIR)/check.log; then \
	    echo "PASS idle-activity-fault: the always-enabled gate of sram $$macro failed the check"; \
	  else \
	    echo "FAIL idle-activity-fault: the check did not fail on sram $$macro, see $(IDLE_FAULT_DIR)/check.log"; exit 1; \
	  fi
