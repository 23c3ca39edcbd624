# Power from bench activity on the routed netlist

# Keep the including Makefile's default goal
power_default_goal := $(.DEFAULT_GOAL)

BUILD_DIR ?= build/pcc
POWER_DIR ?= build/power
POWER_NETLIST = $(BUILD_DIR)/9_final.v
POWER_SPEF = $(BUILD_DIR)/9_final.spef
POWER_SDC = $(or $(SDC_FUNC),constraints/func.sdc)
POWER_RUNS = idle partial workload
POWER_SEED ?= 1
# The design file: the block's, or a derivative's (design_l4.json), whose bench defines are passed on
POWER_DESIGN ?= design.json
POWER_BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(POWER_DESIGN)"))["bench"]["files"]))')
POWER_DEFINES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(POWER_DESIGN)"))["bench"].get("defines", [])))')
# The bench's clk period, as the design file gives it for the release (the bench's own default is 1.5 GHz)
POWER_PERIOD_NS := $(shell python3 -c 'import json; print(json.load(open("$(POWER_DESIGN)"))["clocks"][0]["period_ns"])')

# Window of steady operation, in core clock cycles from each run's start marker
# 3888 cycles is 81 blocks at full load and 27 at one block in three, and fits inside the idle stretch. The
# four-lane derivative takes 3456, 36 slots of 96 cycles and 12 blocks at one in three.
POWER_CYCLES ?= 3888
power_marker_idle = idle_start_ns
power_marker_partial = partial_start_ns
power_marker_workload = full_load_start_ns

# Liberty of every threshold flavour at one corner, then the SRAM views
# The macro list is the build's (MACROS), or the block's where this file runs alone.
POWER_MACROS = $(or $(MACROS),fakeram7_64x256 fakeram_256x128 fakeram7_256x32 fakeram7_128x64)
# The SRAM views exist at the typical corner only, so every corner reads those.
POWER_PLATFORM ?= $(FLOW_HOME)/platforms/asap7
POWER_LIB_DIR = $(POWER_PLATFORM)/lib/NLDM
power_libs = $(foreach vt,RVT LVT SLVT,\
  $(POWER_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
  $(POWER_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(POWER_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(POWER_LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(POWER_LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz) \
  $(foreach macro,$(POWER_MACROS),$(POWER_LIB_DIR)/$(macro).lib)
POWER_LIBS_TT = $(call power_libs,TT)
POWER_LIBS_SS = $(call power_libs,SS)
POWER_LIBS_FF = $(call power_libs,FF)

# Full load again at the slow and the fast corner, each in a session of its own
POWER_FULL = workload
POWER_CORNERS = SS FF
POWER_CORNER_FILES = $(foreach corner,$(POWER_CORNERS),$(POWER_DIR)/$(POWER_FULL)_$(corner)/power.json)
POWER_CELL_MODELS = $(foreach group,SEQ_RVT_TT_220101 INVBUF_RVT_TT_201020 SIMPLE_RVT_TT_201020 AO_RVT_TT_201020 \
  OA_RVT_TT_201020,$(POWER_PLATFORM)/verilog/stdcell/asap7sc7p5t_$(group).v)

# Zero-delay netlist simulation
# The specify blocks are dropped, so the clock tree has no delay. Every flop output gets 50 ps, or a flop
# behind fewer tree stages would change before its neighbour has sampled it. The flops start at one:
# from X most datapath nets stay unknown through the idle window and would count as static.
POWER_SIMULATE = poppy sim -nospecify --threads 4 --build-threads 4 --seed $(POWER_SEED) -initreg 1 --top pcc_tb \
  $(addprefix -D,$(POWER_DEFINES)) +period_ns=$(POWER_PERIOD_NS)
POWER_ANALYSIS = laypnr -threads 4 -no_splash -exit

# Time each step into a file beside its results
power_start = start=$$(date +%s.%N)
power_stop = awk -v from=$$start -v to=$$(date +%s.%N) 'BEGIN { printf "%.1f\n", to - from }' > $(1)

.PHONY: power power-faults power-clean
.PRECIOUS: $(POWER_DIR)/%/bench.log $(POWER_DIR)/%/activity.saif $(POWER_DIR)/%/power.json $(POWER_CORNER_FILES)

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
$(POWER_DIR)/sources.f: $(POWER_DIR)/cells.v $(POWER_NETLIST) $(POWER_DESIGN)
	@printf '%s\n' $(POWER_DIR)/cells.v $(POWER_NETLIST) $(POWER_BENCH_FILES) > $@

# Run the whole bench on the netlist
# A failing check is recorded in bench.status and reported with the figures, which are still measured.
$(POWER_DIR)/%/bench.log: $(POWER_DIR)/sources.f $(POWER_BENCH_FILES)
	@mkdir -p $(@D)
	@echo "power: $* bench on $(POWER_NETLIST)"
	@$(power_start); $(POWER_SIMULATE) -f $< +test=$* --status $(@D)/bench.status --status-ended > $@.tmp 2>&1; \
	  echo "exit $$?" >> $(@D)/bench.status; $(call power_stop,$(@D)/bench.seconds)
	@mv $@.tmp $@
	@if grep -q '^BENCH' $@; then grep '^BENCH' $@ | sed 's/^/power: $* /'; else echo "power: $* bench printed no verdict"; fi

# Record the window's activity in a second run that stops at its end
# The simulator stops at the last event before the given time, so the window may end up to one clock
# period short. The length that it reached is kept in window.txt and checked against the activity file.
$(POWER_DIR)/%/activity.saif: $(POWER_DIR)/%/bench.log
	@start=$$(sed -n 's/^FIGURE $(power_marker_$*) //p' $<); \
	period=$$(sed -n 's/.* clk period \([0-9.]*\) ns.*/\1/p;T;q' $<); \
	if [ -z "$$start" ] || [ -z "$$period" ]; then echo "power: $* bench printed no $(power_marker_$*) or clk period"; exit 1; fi; \
	from=$$(awk -v t=$$start 'BEGIN { printf "%d", t * 1000 + 0.5 }'); \
	period_ps=$$(awk -v p=$$period 'BEGIN { printf "%d", p * 1000 + 0.5 }'); \
	to=$$((from + $(POWER_CYCLES) * period_ps)); \
	echo "power: $* activity from $$from ps for $(POWER_CYCLES) cycles of $$period_ps ps"; \
	rm -f $@ $@.tmp $(@D)/window.status $(@D)/window.txt; \
	$(power_start); $(POWER_SIMULATE) -f $(POWER_DIR)/sources.f +test=$* --activity $@.tmp --activity-scope pcc_tb.dut \
	  --activity-from $$from -timeout $$to --status $(@D)/window.status --status-ended > $(@D)/window.log 2>&1; \
	$(call power_stop,$(@D)/window.seconds); \
	end=$$(sed -n 's/^timeout \([0-9]*\)$$/\1/p' $(@D)/window.status); \
	if [ -z "$$end" ] || [ $$((to - end)) -ge $$period_ps ]; then \
	  echo "power: $* window run ended before $$to ps, see $(@D)/window.log"; exit 1; fi; \
	printf 'from_ps %s\nwidth_ps %s\ncycles %s\nperiod_ps %s\n' $$from $$((end - from)) $(POWER_CYCLES) $$period_ps > $(@D)/window.txt; \
	mv $@.tmp $@

# Report the power of a run's window at one corner
# $(1) is the corner and $(2) the folder of the bench run whose activity is read.
define power_analysis
@echo "power: $(notdir $(@D)) analysis at $(1)"
@rm -f $(@D)/power.json $(@D)/power.rpt $(@D)/macros.rpt $(@D)/annotation.rpt $(@D)/breakdown.json
@mkdir -p $(@D)
@$(power_start); POWER_CORNER=$(1) POWER_LIBS="$(POWER_LIBS_$(1))" POWER_NETLIST=$(POWER_NETLIST) POWER_SDC=$(POWER_SDC) \
  POWER_SPEF=$(POWER_SPEF) POWER_ACTIVITY=$(2)/activity.saif POWER_SCOPE=pcc_tb/dut POWER_OUT=$(@D) \
  POWER_WINDOW_PS=$$(sed -n 's/^width_ps //p' $(2)/window.txt) \
  $(POWER_ANALYSIS) scripts/power.tcl > $(@D)/analysis.log 2>&1 || { tail -n 5 $(@D)/analysis.log; exit 1; }; \
  $(call power_stop,$(@D)/analysis.seconds)
endef

$(POWER_DIR)/%/power.json: $(POWER_DIR)/%/activity.saif scripts/power.tcl $(POWER_SPEF) $(POWER_SDC)
	$(call power_analysis,TT,$(@D))

$(POWER_CORNER_FILES): $(POWER_DIR)/$(POWER_FULL)_%/power.json: $(POWER_DIR)/$(POWER_FULL)/activity.saif scripts/power.tcl \
  $(POWER_SPEF) $(POWER_SDC)
	$(call power_analysis,$*,$(POWER_DIR)/$(POWER_FULL))

# Compare the runs against the targets
power: $(foreach run,$(POWER_RUNS),$(POWER_DIR)/$(run)/power.json) $(POWER_CORNER_FILES)
	@python3 scripts/power_report.py $(POWER_DIR) --full $(POWER_FULL) --corners $(POWER_CORNERS)

# Plant a fault in copies of the results, each of which must fail for its own reason
# empty: no content in the full-load activity. cut: its second half gone. short: a window of half the
# length. sparse: every other numbered net left out, with the brackets still closed. corner: a typical
# library among the slow corner's. clocks: the tree of reg_clk cut at its root. stale: the idle run's
# classes taken from the partial run.
POWER_FAULTS = empty cut short sparse corner clocks stale
POWER_FAULT_LIBS_SS = $(subst SEQ_RVT_SS,SEQ_RVT_TT,$(POWER_LIBS_SS))
POWER_FAULT_CUT = set_disable_timing [get_cells -of_objects [get_pins -of_objects [get_nets reg_clk] -filter "direction == input"]]

power-faults: power
	@passed=0; failed=0; \
	for fault in $(POWER_FAULTS); do \
	  copy=$(POWER_DIR)/faults/$$fault; activity=$$copy/$(POWER_FULL)/activity.saif; settings=; \
	  rm -rf $$copy; mkdir -p $$copy; \
	  cp -p $(POWER_DIR)/cells.v $(POWER_DIR)/sources.f $$copy/; \
	  cp -rp $(foreach run,$(POWER_RUNS),$(POWER_DIR)/$(run)) $(dir $(POWER_CORNER_FILES)) $$copy/; \
	  case $$fault in \
	    empty) : > $$activity; touch $$activity; expected='missing or empty' ;; \
	    cut) head -c $$(( $$(stat -c %s $$activity) / 2 )) $$activity > $$activity.cut; mv $$activity.cut $$activity; \
	      expected='cut short' ;; \
	    short) awk '/^\(DURATION / { sub(/[0-9]+/, int($$2 / 2)) } 1' $$activity > $$activity.short; \
	      mv $$activity.short $$activity; expected='covers' ;; \
	    sparse) sed -i '/^(_[0-9]*[02468]_ /d' $$activity; touch $$activity; expected='annotation' ;; \
	    corner) rm $$copy/$(POWER_FULL)_SS/power.json; settings='POWER_LIBS_SS=$(POWER_FAULT_LIBS_SS)'; \
	      expected='another corner' ;; \
	    clocks) { cat $(POWER_SDC); echo '$(POWER_FAULT_CUT)'; } > $$copy/func.sdc; settings="POWER_SDC=$$copy/func.sdc"; \
	      expected='reached by no clock' ;; \
	    stale) cp -p $$copy/partial/breakdown.json $$copy/idle/breakdown.json; expected='add up' ;; \
	  esac; \
	  if $(MAKE) --no-print-directory -f tools/power.mk POWER_DIR=$$copy $${settings:+"$$settings"} power > $$copy/power.log 2>&1; then \
	    echo "FAIL power-faults $$fault: the measurement passed, see $$copy/power.log"; failed=$$((failed + 1)); \
	  elif reason=$$(grep -h -s -m 1 -E "^(Error|FAIL).*$$expected" $$copy/power.log $$copy/*/analysis.log | sed -n 1p); \
	    [ -n "$$reason" ]; then \
	    echo "PASS power-faults $$fault: refused, $$reason"; passed=$$((passed + 1)); \
	  else \
	    echo "FAIL power-faults $$fault: refused without '$$expected', see $$copy/power.log"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; [ $$failed -eq 0 ]

power-clean:
	rm -rf $(POWER_DIR)

.DEFAULT_GOAL := $(power_default_goal)
