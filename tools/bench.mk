# Testbench builds and checks

# Keep the including Makefile's default goal
bench_default_goal := $(.DEFAULT_GOAL)

BENCH_DIR ?= build/bench
BENCH_JOBS ?= 4
BENCH_TIMEOUT_S ?= 60
CELL_MODELS ?= $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v)

# The design file whose RTL, bench files, bench defines and run list the bench takes (the block's by default)
BENCH_DESIGN ?= design.json
design_field = $(shell python3 -c 'import json; d = json.load(open("$(BENCH_DESIGN)")); print(" ".join($(1)))')
BENCH_RTL := $(call design_field,d["files"])
BENCH_DEFINES := $(call design_field,d["bench"].get("defines", []))
BENCH_SOURCES := $(call design_field,d["bench"]["files"])
BENCH_PERIOD_NS := $(call design_field,[str(d["clocks"][0]["period_ns"])])
BENCH_PLUSARGS = python3 -c 'import json; print("\n".join(json.load(open("$(BENCH_DESIGN)"))["bench"]["plusargs"]))'

# Bench compiled by the simulator in its Verilator form, with the lane count of the target's name (bench-lanes4, bench-lanes8)
VERILATE = poppy verilate --binary --timing -j $(BENCH_JOBS) --timescale 1ns/1ps --x-initial unique --x-assign unique \
  -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN --output-groups 4 --output-split-cfuncs 1000 \
  -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" --top-module pcc_tb -o bench $(addprefix -v ,$(CELL_MODELS)) \
  $(addprefix -D,$(BENCH_DEFINES))

.PHONY: bench-lanes4 bench-lanes8 fourstate fourstate-fault
.PRECIOUS: $(BENCH_DIR)/lanes%/obj/bench

$(BENCH_DIR)/lanes%/obj/bench: $(BENCH_RTL) $(BENCH_SOURCES) tools/bench.mk
	@mkdir -p $(BENCH_DIR)/lanes$*
	@echo "bench-lanes$*: building the bench with $* lanes"
	@$(VERILATE) -DPCC_LANES=$* --Mdir $(BENCH_DIR)/lanes$*/obj $(BENCH_RTL) $(BENCH_SOURCES) \
	  > $(BENCH_DIR)/lanes$*/build.log 2>&1 || { tail -n 20 $(BENCH_DIR)/lanes$*/build.log; exit 1; }

bench-lanes4 bench-lanes8: bench-lanes%: $(BENCH_DIR)/lanes%/obj/bench tests/run_bench.sh $(BENCH_DESIGN)
	@$(BENCH_PLUSARGS) | tests/run_bench.sh $< $(BENCH_DIR)/lanes$*/runs $(BENCH_JOBS) $(BENCH_PERIOD_NS) $(BENCH_TIMEOUT_S)

# Four-state reset check on the RTL, with the kit's cell models
FOURSTATE_DIR = $(BENCH_DIR)/fourstate
FOURSTATE_SIMULATE = $(SIMULATE) -nospecify --threads 4 --build-threads 4 --seed 1 --top pcc_fourstate_tb \
  $(addprefix -v ,$(CELL_MODELS)) rtl/macros/*.sv tb/pcc_fourstate_tb.sv

fourstate: tb/pcc_fourstate_tb.sv $(BENCH_RTL)
	@mkdir -p $(FOURSTATE_DIR)
	@$(FOURSTATE_SIMULATE) $(BENCH_RTL) > $(FOURSTATE_DIR)/design.log 2>&1; status=$$?; \
	grep '^fourstate:' $(FOURSTATE_DIR)/design.log; \
	if [ $$status -eq 0 ] && grep -q '^FOURSTATE PASS' $(FOURSTATE_DIR)/design.log; then \
	  echo "PASS fourstate: no control output unknown after each reset"; echo "1 passed, 0 failed"; \
	else \
	  grep -m 10 -E 'ERROR|error' $(FOURSTATE_DIR)/design.log; \
	  echo "FAIL fourstate: see $(FOURSTATE_DIR)/design.log"; echo "0 passed, 1 failed"; exit 1; \
	fi

# Planted faults, each a reset left out of one control register in a copy of its source
FOURSTATE_FAULTS = pcc_ingress:ready_register pcc_regfile:ack_register

fourstate-fault: tb/pcc_fourstate_tb.sv $(BENCH_RTL)
	@mkdir -p $(FOURSTATE_DIR)/fault
	@passed=0; failed=0; \
	for fault in $(FOURSTATE_FAULTS); do \
	  module=$${fault%%:*}; register=$${fault##*:}; \
	  copy=$(FOURSTATE_DIR)/fault/$$module.sv; log=$(FOURSTATE_DIR)/fault/$$register.log; \
	  sed -e "/^ *$$register <= 1.b0;/i \`ifndef PLANTED_FAULT" -e "/^ *$$register <= 1.b0;/a \`endif" \
	    rtl/$$module.sv > $$copy; \
	  if [ $$(grep -c PLANTED_FAULT $$copy) -ne 1 ]; then \
	    echo "FAIL fourstate-fault $$module.$$register: reset line not found"; failed=$$((failed + 1)); continue; \
	  fi; \
	  sources=$$(for f in $(BENCH_RTL); do [ "$$f" = rtl/$$module.sv ] && echo $$copy || echo $$f; done); \
	  $(FOURSTATE_SIMULATE) +define+PLANTED_FAULT $$sources > $$log 2>&1; status=$$?; \
	  if [ $$status -eq 0 ] && grep -q '^FOURSTATE PASS' $$log; then \
	    echo "FAIL fourstate-fault $$module.$$register: the check passed on the planted fault"; failed=$$((failed + 1)); \
	  elif grep -q '^FOURSTATE FAIL' $$log && grep -q 'ERROR: .* at .* after reset' $$log; then \
	    echo "PASS fourstate-fault $$module.$$register: the check failed as it should, $$(grep -m 1 'ERROR:' $$log | sed 's/^ERROR: [^ ]* //')"; \
	    passed=$$((passed + 1)); \
	  else \
	    echo "FAIL fourstate-fault $$module.$$register: the run ended without a verdict, see $$log"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; [ $$failed -eq 0 ]

.DEFAULT_GOAL := $(bench_default_goal)
