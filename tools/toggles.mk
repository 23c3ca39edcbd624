# Distance unit input toggles at partial load and idle

# Keep the including Makefile's default goal
toggles_default_goal := $(.DEFAULT_GOAL)

TOGGLES_DIR ?= build/a6_toggles
TOGGLES_RUNS = partial idle
TOGGLES_TIMEOUT_S ?= 120
TOGGLES_MONITOR = tb/pcc_operand_monitor.sv
CELL_MODELS ?= $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v)

# The power measurement's window, in core clock cycles from each run's start marker
TOGGLES_CYCLES ?= 3888

# Sources, bench defines and clock of each build
# a6 is release 6.0 with the area recovery, r2 release 2.0 at its own clock, and open a copy of a6 whose
# units take the pixel with the isolation held open.
toggles_field = $(if $(wildcard $(1)),$(shell python3 -c 'import json; d = json.load(open("$(1)")); print(" ".join($(2)))'))
toggles_rtl_a6 := $(call toggles_field,design_a6.json,d["files"])
toggles_bench_a6 := $(call toggles_field,design_a6.json,d["bench"]["files"])
toggles_defines_a6 := $(call toggles_field,design_a6.json,d["bench"].get("defines", []))
toggles_period_a6 := $(call toggles_field,design_a6.json,[str(d["clocks"][0]["period_ns"])])
toggles_rtl_r2 := $(call toggles_field,design.json,d["files"])
toggles_bench_r2 := $(call toggles_field,design.json,d["bench"]["files"])
toggles_defines_r2 := $(call toggles_field,design.json,d["bench"].get("defines", []))
toggles_period_r2 := $(call toggles_field,release_2_0/design.json,[str(d["clocks"][0]["period_ns"])])
toggles_rtl_open = $(addprefix $(TOGGLES_DIR)/open/,$(toggles_rtl_a6))
toggles_bench_open = $(toggles_bench_a6)
toggles_defines_open = $(toggles_defines_a6)
toggles_period_open = $(toggles_period_a6)
toggles_title_a6 = release 6.0, area recovery
toggles_title_r2 = release 2.0
toggles_title_open = release 6.0, isolation open
toggles_form_a6 = isolation
toggles_form_r2 = register
toggles_form_open = isolation

# Bench compiled by the simulator in its Verilator form, with the monitor bound to every distance unit
TOGGLES_VERILATE = poppy verilate --binary --timing -j 4 --timescale 1ns/1ps --x-initial unique --x-assign unique \
  -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN --output-groups 4 --output-split-cfuncs 1000 \
  -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" --top-module pcc_tb -o bench $(addprefix -v ,$(CELL_MODELS))

# Seconds of a step, printed with its name
toggles_start = start=$$(date +%s.%N)
toggles_seconds = $$(awk -v from=$$start -v to=$$(date +%s.%N) 'BEGIN { printf "%.1f", to - from }')

.PHONY: a6-operand-toggles a6-operand-toggles-fault
.PRECIOUS: $(TOGGLES_DIR)/%/obj/bench

# Open the isolation in a copy of the RTL
$(TOGGLES_DIR)/open/rtl/pcc_distance_unit.sv: $(toggles_rtl_a6)
	@rm -rf $(TOGGLES_DIR)/open/rtl; mkdir -p $(TOGGLES_DIR)/open
	@cp -rp rtl $(TOGGLES_DIR)/open/rtl
	@sed -i 's/^\(  assign operand = pixel\) & {PIXEL_BITS{operand_live}};$$/\1;/' $@
	@if [ $$(diff rtl/pcc_distance_unit.sv $@ | grep -c '^>') -ne 1 ] || ! grep -q '^  assign operand = pixel;$$' $@; then \
	  echo "FAIL a6-operand-toggles-fault: the isolation line was not found in rtl/pcc_distance_unit.sv"; rm -f $@; exit 1; fi
	@echo "toggles: isolation held open in $@"

$(filter-out %/pcc_distance_unit.sv,$(toggles_rtl_open)): $(TOGGLES_DIR)/open/rtl/pcc_distance_unit.sv

# Build each bench
$(TOGGLES_DIR)/a6/obj/bench: $(toggles_rtl_a6) $(toggles_bench_a6)
$(TOGGLES_DIR)/r2/obj/bench: $(toggles_rtl_r2) $(toggles_bench_r2)
$(TOGGLES_DIR)/open/obj/bench: $(toggles_rtl_open) $(toggles_bench_open)

$(TOGGLES_DIR)/%/obj/bench: $(TOGGLES_MONITOR) tools/toggles.mk
	@[ -n "$(CELL_MODELS)" ] || { echo "FAIL toggles: no cell models"; exit 1; }
	@mkdir -p $(TOGGLES_DIR)/$*
	@echo "toggles: building the $* bench ($(toggles_title_$*))"
	@$(toggles_start); $(TOGGLES_VERILATE) $(addprefix -D,$(toggles_defines_$*)) --Mdir $(@D) \
	  $(toggles_rtl_$*) $(toggles_bench_$*) $(TOGGLES_MONITOR) > $(TOGGLES_DIR)/$*/build.log 2>&1 \
	  || { tail -n 20 $(TOGGLES_DIR)/$*/build.log; exit 1; }; \
	echo "toggles: $* bench built in $(toggles_seconds) s"

# Run the bench for each run's start marker, then again to count over the window from it
# $(1) is the build and $(2) the folder of its runs. The exit codes are kept for the script, which
# judges both logs.
define toggles_runs
for run in $(TOGGLES_RUNS); do \
  folder=$(2)/$$run; rm -rf $$folder; mkdir -p $$folder; \
  $(toggles_start); \
  timeout $(TOGGLES_TIMEOUT_S) $(TOGGLES_DIR)/$(1)/obj/bench +verilator+seed+1 +test=$$run \
    +period_ns=$(toggles_period_$(1)) > $$folder/bench.log 2>&1; echo $$? > $$folder/bench.exit; \
  from=$$(sed -n "s/^FIGURE $${run}_start_ns //p" $$folder/bench.log | head -n 1); \
  echo "toggles: $(1) $$run to its marker at $${from:-no marker} ns in $(toggles_seconds) s"; \
  [ -n "$$from" ] || { echo 1 > $$folder/window.exit; continue; }; \
  $(toggles_start); \
  timeout $(TOGGLES_TIMEOUT_S) $(TOGGLES_DIR)/$(1)/obj/bench +verilator+seed+1 +test=$$run \
    +period_ns=$(toggles_period_$(1)) +toggle_from_ns=$$from +toggle_cycles=$(TOGGLES_CYCLES) \
    > $$folder/window.log 2>&1; echo $$? > $$folder/window.exit; \
  echo "toggles: $(1) $$run counted over $(TOGGLES_CYCLES) cycles in $(toggles_seconds) s"; \
done
endef

toggles_build = --build $(1) $(toggles_form_$(1)) $(2) "$(toggles_title_$(1))"

# Both releases, with the area recovery's unused units judged
a6-operand-toggles: $(TOGGLES_DIR)/a6/obj/bench $(TOGGLES_DIR)/r2/obj/bench scripts/operand_toggles.py
	@$(call toggles_runs,a6,$(TOGGLES_DIR)/runs/a6)
	@$(call toggles_runs,r2,$(TOGGLES_DIR)/runs/r2)
	@python3 scripts/operand_toggles.py --cycles $(TOGGLES_CYCLES) --runs $(TOGGLES_RUNS) --judge a6 \
	  $(call toggles_build,a6,$(TOGGLES_DIR)/runs/a6) $(call toggles_build,r2,$(TOGGLES_DIR)/runs/r2) \
	  --out $(TOGGLES_DIR)/operand_toggles.txt --units $(TOGGLES_DIR)/operand_units.txt

# The same with the isolation held open, which must fail for the toggling units
a6-operand-toggles-fault: $(TOGGLES_DIR)/open/obj/bench $(TOGGLES_DIR)/r2/obj/bench scripts/operand_toggles.py
	@$(call toggles_runs,open,$(TOGGLES_DIR)/fault/open)
	@$(call toggles_runs,r2,$(TOGGLES_DIR)/fault/r2)
	@python3 scripts/operand_toggles.py --cycles $(TOGGLES_CYCLES) --runs $(TOGGLES_RUNS) --judge open \
	  $(call toggles_build,open,$(TOGGLES_DIR)/fault/open) $(call toggles_build,r2,$(TOGGLES_DIR)/fault/r2) \
	  --out $(TOGGLES_DIR)/fault/operand_toggles.txt --units $(TOGGLES_DIR)/fault/operand_units.txt \
	  > $(TOGGLES_DIR)/fault/check.log 2>&1; status=$$?; \
	sed -n '/^Build/,$$p' $(TOGGLES_DIR)/fault/check.log; \
	if [ $$status -eq 0 ]; then \
	  echo "FAIL a6-operand-toggles-fault: the check passed with the isolation open"; echo "0 passed, 1 failed"; exit 1; \
	elif reason=$$(grep -m 1 '^FAIL operand toggles open partial: .* unused units toggle' $(TOGGLES_DIR)/fault/check.log); then \
	  echo "PASS a6-operand-toggles-fault: the check failed as it should, $${reason#FAIL operand toggles open }"; \
	  echo "1 passed, 0 failed"; \
	else \
	  echo "FAIL a6-operand-toggles-fault: the check failed for another reason, see $(TOGGLES_DIR)/fault/check.log"; \
	  echo "0 passed, 1 failed"; exit 1; \
	fi

.DEFAULT_GOAL := $(toggles_default_goal)
