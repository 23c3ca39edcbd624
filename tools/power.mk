# Power from bench activity on the routed netlist

# Keep the including Makefile's default goal
power_default_goal := $(.DEFAULT_GOAL)

BUILD_DIR ?= build/pcc
POWER_DIR ?= build/power
POWER_NETLIST = $(BUILD_DIR)/9_final.v
POWER_SPEF = $(BUILD_DIR)/9_final.spef
POWER_SDC = constraints/func.sdc
POWER_RUNS = idle partial workload
POWER_SEED ?= 1
POWER_BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')

# Window of steady operation, in core clock cycles from each run's start marker
# 3888 cycles is 81 blocks at full load and 27 at one block in three, and fits inside the idle stretch.
POWER_CYCLES ?= 3888
power_marker_idle = idle_start_ns
power_marker_partial = partial_start_ns
power_marker_workload = full_load_start_ns

# Typical Liberty of every threshold flavour, then the SRAM views
POWER_PLATFORM ?= $(FLOW_HOME)/platforms/asap7
POWER_LIB_DIR = $(POWER_PLATFORM)/lib/NLDM
POWER_LIBS = $(foreach vt,RVT LVT SLVT,\
  $(POWER_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_TT_nldm_220123.lib \
  $(POWER_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_TT_nldm_220122.lib.gz \
  $(POWER_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_TT_nldm_211120.lib.gz \
  $(POWER_LIB_DIR)/asap7sc7p5t_AO_$(vt)_TT_nldm_211120.lib.gz \
  $(POWER_LIB_DIR)/asap7sc7p5t_OA_$(vt)_TT_nldm_211120.lib.gz) \
  $(foreach macro,fakeram7_64x256 fakeram_256x128 fakeram7_256x32 fakeram7_128x64,$(POWER_LIB_DIR)/$(macro).lib)
POWER_CELL_MODELS = $(foreach group,SEQ_RVT_TT_220101 INVBUF_RVT_TT_201020 SIMPLE_RVT_TT_201020 AO_RVT_TT_201020 \
  OA_RVT_TT_201020,$(POWER_PLATFORM)/verilog/stdcell/asap7sc7p5t_$(group).v)

# Zero-delay netlist simulation
# The specify blocks are dropped, so the clock tree has no delay. Every flop output gets 50 ps, or a flop
# behind fewer tree stages would change before its neighbour has sampled it. The flops start at one:
# from X most datapath nets stay unknown through the idle window and would count as static.
POWER_SIMULATE = poppy sim -nospecify --threads 4 --build-threads 4 --seed $(POWER_SEED) -initreg 1 --top pcc_tb
POWER_ANALYSIS = laypnr -threads 4 -no_splash -exit

.PHONY: power power-faults power-clean
.PRECIOUS: $(POWER_DIR)/%/bench.log $(POWER_DIR)/%/activity.saif $(POWER_DIR)/%/power.json

# Copy the kit's cell models for each flavour
# The RVT file is the only one the kit has. The other flavours are renamed copies without the UDP
# primitives, which the RVT copy already defines.
$(POWER_DIR)/cells.v: $(POWER_CELL_MODELS) tools/power.mk
	@mkdir -p $(@D)
	@echo "power: cell models for R, L and SL in $@"
	@for flavour in R L SL; do \
	  for model in $(POWER_CELL_MODELS); do \
	    if [ $$flavour = R ]; then cat $$model; \
	    else sed -e '/^primitive/,/^endprimitive/d' -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" $$model; fi; \
	  done; \
	done | sed -E 's/\bbuf \((QN?), (int_fwire_IQN?)\);/buf #(0.05) (\1, \2);/' > $@.tmp
	@test $$(grep -c 'buf #(0.05)' $@.tmp) -gt 0 && mv $@.tmp $@

# List the sources, the netlist in place of the design's RTL
$(POWER_DIR)/sources.f: $(POWER_DIR)/cells.v $(POWER_NETLIST) design.json
	@printf '%s\n' $(POWER_DIR)/cells.v $(POWER_NETLIST) $(POWER_BENCH_FILES) > $@

# Run the whole bench on the netlist
# A failing check is recorded in bench.status and reported with the figures, which are still measured.
$(POWER_DIR)/%/bench.log: $(POWER_DIR)/sources.f $(POWER_BENCH_FILES)
	@mkdir -p $(@D)
	@echo "power: $* bench on $(POWER_NETLIST)"
	@$(POWER_SIMULATE) -f $< +test=$* --status $(@D)/bench.status --status-ended > $@.tmp 2>&1; \
	  echo "exit $$?" >> $(@D)/bench.status
	@mv $@.tmp $@
	@if grep -q '^BENCH' $@; then grep '^BENCH' $@ | sed 's/^/power: $* /'; else echo "power: $* bench printed no verdict"; fi

# Record the window's activity in a second run that stops at its end
# The simulator stops at the last event before the given time, so the window may end up to one clock
# period short. The length that it reached is kept in window.txt and checked against the activity file.
$(POWER_DIR)/%/activity.saif: $(POWER_DIR)/%/bench.log
	@start=$$(sed -n 's/^FIGURE $(power_marker_$*) //p' $<); \
	period=$$(sed -n 's/.* clk period \([0-9.]*\) ns.*/\1/p' $< | head -n 1); \
	if [ -z "$$start" ] || [ -z "$$period" ]; then echo "power: $* bench printed no $(power_marker_$*) or clk period"; exit 1; fi; \
	from=$$(awk -v t=$$start 'BEGIN { printf "%d", t * 1000 + 0.5 }'); \
	period_ps=$$(awk -v p=$$period 'BEGIN { printf "%d", p * 1000 + 0.5 }'); \
	to=$$((from + $(POWER_CYCLES) * period_ps)); \
	echo "power: $* activity from $$from ps for $(POWER_CYCLES) cycles of $$period_ps ps"; \
	rm -f $@ $@.tmp $(@D)/window.status $(@D)/window.txt; \
	$(POWER_SIMULATE) -f $(POWER_DIR)/sources.f +test=$* --activity $@.tmp --activity-scope pcc_tb.dut \
	  --activity-from $$from -timeout $$to --status $(@D)/window.status --status-ended > $(@D)/window.log 2>&1; \
	end=$$(sed -n 's/^timeout \([0-9]*\)$$/\1/p' $(@D)/window.status); \
	if [ -z "$$end" ] || [ $$((to - end)) -ge $$period_ps ]; then \
	  echo "power: $* window run ended before $$to ps, see $(@D)/window.log"; exit 1; fi; \
	printf 'from_ps %s\nwidth_ps %s\ncycles %s\nperiod_ps %s\n' $$from $$((end - from)) $(POWER_CYCLES) $$period_ps > $(@D)/window.txt; \
	mv $@.tmp $@

# Report the window's power at the typical corner
$(POWER_DIR)/%/power.json: $(POWER_DIR)/%/activity.saif scripts/power.tcl $(POWER_SPEF) $(POWER_SDC)
	@echo "power: $* analysis"
	@rm -f $(@D)/power.json $(@D)/power.rpt $(@D)/macros.rpt $(@D)/annotation.rpt
	@POWER_LIBS="$(POWER_LIBS)" POWER_NETLIST=$(POWER_NETLIST) POWER_SDC=$(POWER_SDC) POWER_SPEF=$(POWER_SPEF) \
	  POWER_ACTIVITY=$< POWER_SCOPE=pcc_tb/dut POWER_OUT=$(@D) \
	  POWER_WINDOW_PS=$$(sed -n 's/^width_ps //p' $(@D)/window.txt) \
	  $(POWER_ANALYSIS) scripts/power.tcl > $(@D)/analysis.log 2>&1 || { tail -n 5 $(@D)/analysis.log; exit 1; }

# Compare the runs against the targets
power: $(foreach run,$(POWER_RUNS),$(POWER_DIR)/$(run)/power.json)
	@python3 scripts/power_report.py $(POWER_DIR)

# Plant a fault in copies of the full-load activity, each of which must fail
# empty: no content. cut: the second half of the file gone. short: a window of half the length.
# sparse: every other numbered net left out, with the brackets still closed.
POWER_FAULTS = empty cut short sparse

power-faults: power
	@passed=0; failed=0; \
	for fault in $(POWER_FAULTS); do \
	  copy=$(POWER_DIR)/faults/$$fault; activity=$$copy/workload/activity.saif; \
	  rm -rf $$copy; mkdir -p $$copy; \
	  cp -p $(POWER_DIR)/cells.v $(POWER_DIR)/sources.f $$copy/; \
	  cp -rp $(foreach run,$(POWER_RUNS),$(POWER_DIR)/$(run)) $$copy/; \
	  case $$fault in \
	    empty) : > $$activity ;; \
	    cut) head -c $$(( $$(stat -c %s $$activity) / 2 )) $$activity > $$activity.cut; mv $$activity.cut $$activity ;; \
	    short) awk '/^\(DURATION / { sub(/[0-9]+/, int($$2 / 2)) } 1' $$activity > $$activity.short; mv $$activity.short $$activity ;; \
	    sparse) sed -i '/^(_[0-9]*[02468]_ /d' $$activity ;; \
	  esac; \
	  touch $$activity; \
	  if $(MAKE) --no-print-directory -f tools/power.mk POWER_DIR=$$copy power > $$copy/power.log 2>&1; then \
	    echo "FAIL power-faults $$fault: the measurement passed, see $$copy/power.log"; failed=$$((failed + 1)); \
	  else \
	    echo "PASS power-faults $$fault: refused, $$(cat $$copy/power.log $$copy/workload/analysis.log | grep -m 1 -E '^Error|^FAIL')"; \
	    passed=$$((passed + 1)); \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; [ $$failed -eq 0 ]

power-clean:
	rm -rf $(POWER_DIR)

.DEFAULT_GOAL := $(power_default_goal)
