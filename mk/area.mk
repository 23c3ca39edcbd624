# Cell area by class, unit and cause

AREA_DIR := build/area
AREA_SCRIPT := scripts/area_breakdown.py
AREA_LEFS ?= $(CELL_LEFS) $(MACRO_LEFS)
AREA_NETLIST ?= $(BUILD_DIR)/9_final.v
AREA_NAME ?= $(TOP) final
AREA_OUT ?= $(AREA_DIR)/$(subst /,_,$(patsubst build/%,%,$(basename $(AREA_NETLIST)))).rst
# The taps and fillers are counted from the DEF beside the netlist, where there is one
AREA_DEF ?= $(wildcard $(basename $(AREA_NETLIST)).def)

area_run = python3 $(AREA_SCRIPT) $(1) --lef $(AREA_LEFS) --name "$(2)" --out $(3) $(if $(4),--def $(4))

.PHONY: area-breakdown area-breakdown-r2 area-breakdown-fault
area-breakdown: $(AREA_SCRIPT)
	mkdir -p $(dir $(AREA_OUT))
	$(call area_run,$(AREA_NETLIST),$(AREA_NAME),$(AREA_OUT),$(AREA_DEF))

# Release 2.0's synthesis and final netlists, as make r2 leaves them
area-breakdown-r2: $(AREA_SCRIPT)
	mkdir -p $(AREA_DIR)
	$(call area_run,$(R2_DIR)/synth/synth.v,release 2.0 synthesis,$(AREA_DIR)/r2_synth.rst)
	$(call area_run,$(R2_DIR)/9_final.v,release 2.0 final,$(AREA_DIR)/r2_final.rst,$(R2_DIR)/9_final.def)

# Give the first INVx1 of a copy a master that no LEF holds, which must stop the script
area-breakdown-fault: $(AREA_SCRIPT)
	mkdir -p $(AREA_DIR)
	awk '!done && $$1 == "INVx1_ASAP7_75t_R" { $$1 = "INVx1_ASAP7_75t_Q"; done = 1 } 1' $(AREA_NETLIST) \
	  > $(AREA_DIR)/fault_master.v
	grep -q "INVx1_ASAP7_75t_Q" $(AREA_DIR)/fault_master.v
	! $(call area_run,$(AREA_DIR)/fault_master.v,unknown master,$(AREA_DIR)/fault_master.rst) \
	  > $(AREA_DIR)/fault_master.log 2>&1
	grep "without a LEF size" $(AREA_DIR)/fault_master.log
	@echo "area-breakdown-fault: the unknown master stopped the script"
