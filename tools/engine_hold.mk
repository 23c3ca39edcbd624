# Engine gate hold, checked in the RTL by a bound monitor

# Keep the including Makefile's default goal
engine_hold_default_goal := $(.DEFAULT_GOAL)

ENGINE_HOLD_DIR ?= build/engine_hold
ENGINE_HOLD_RUNS = idle partial workload reset_core reset_reg reset_both
ENGINE_HOLD_JOBS ?= 4
ENGINE_HOLD_TIMEOUT_S ?= 120
ENGINE_HOLD_MONITOR = tb/pcc_engine_hold_monitor.sv
CELL_MODELS ?= $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v)

# Sources, defines and clock of each build and release
# Releases 2.0 and 3.0 share the block's RTL and differ only in the clock, so they share one build.
# no_hold is release 6.0 with the hold count planted to zero.
engine_hold_builds = block l4 m5 a6 no_hold
engine_hold_releases = 2.0 3.0 4.0 5.0 6.0
engine_hold_build_2.0 = block
engine_hold_build_3.0 = block
engine_hold_build_4.0 = l4
engine_hold_build_5.0 = m5
engine_hold_build_6.0 = a6

# Read every field in one call, since this file is read by every make run
# Each word is one assignment, with the spaces of its value written as ^.
define engine_hold_read_fields
import json
import os

designs = {"block": "design.json", "l4": "design_l4.json", "m5": "design_m5.json", "a6": "design_a6.json",
           "no_hold": "design_a6.json"}
clocks = {"2.0": "release_2_0/design.json", "3.0": "design.json", "4.0": "design_l4.json", "5.0": "design_m5.json",
          "6.0": "design_a6.json"}
fields = []
for build, name in designs.items():
    if os.path.exists(name):
        design = json.load(open(name))
        rtl_defines = design.get("defines", [])
        bench_defines = design["bench"].get("defines", [])
        fields += [("design", build, [name]), ("rtl", build, design["files"]), ("bench", build, design["bench"]["files"]),
                   ("rtl_defines", build, rtl_defines), ("defines", build, sorted(set(rtl_defines + bench_defines)))]
for release, name in clocks.items():
    if os.path.exists(name):
        fields.append(("period", release, [str(json.load(open(name))["clocks"][0]["period_ns"])]))
print(" ".join("engine_hold_" + kind + "_" + key + ":=" + "^".join(values) for kind, key, values in fields))
endef
$(foreach field,$(shell python3 -c '$(engine_hold_read_fields)'),$(eval $(subst ^, ,$(field))))
engine_hold_rtl_no_hold := $(addprefix $(ENGINE_HOLD_DIR)/no_hold/,$(engine_hold_rtl_a6))

# Bench in the simulator's Verilator form
ENGINE_HOLD_VERILATE = poppy verilate --binary --timing -j 4 --timescale 1ns/1ps --x-initial unique --x-assign unique \
  -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN --output-groups 4 --output-split-cfuncs 1000 \
  -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" --top-module pcc_tb -o bench $(addprefix -v ,$(CELL_MODELS))

# Clock structure from the elaborated RTL
# Yosys elaborates the RTL and the macro models with each kit cell that the RTL instantiates as a black
# box, its pins taken from the kit's model, and the flattened netlist is traced from each gate's clock pin
# back to a port or to the output of another gate.
ENGINE_HOLD_ELABORATE = yosys -q
ENGINE_HOLD_GATE_CELL = ICGx1_ASAP7_75t_R

# Black boxes of the kit cells in the RTL
define engine_hold_stubs
import re
import sys

split = sys.argv.index("--")
sources, models = sys.argv[1:split], sys.argv[split + 1:]
wanted = set()
for source in sources:
    wanted |= set(re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s+\w+\s*\(", open(source).read(), re.M))

# Keep the module line and the pin declarations of each cell
stubs = {}
for model in models:
    lines = open(model).read().splitlines()
    for index, line in enumerate(lines):
        words = line.replace("(", " (").split()
        if len(words) > 1 and words[0] == "module" and words[1] in wanted:
            body = [line]
            for following in lines[index + 1:]:
                if following.split()[:1] not in (["input"], ["output"]):
                    break
                body.append(following)
            stubs[words[1]] = "(* blackbox *)\n" + "\n".join(body) + "\nendmodule\n"
if wanted - set(stubs):
    sys.exit("engine hold: no model of " + " ".join(sorted(wanted - set(stubs))))
print("".join(stubs[name] for name in sorted(stubs)), end="")
endef

# Gates by the clock that feeds them, and the registers on the engine gate's own clock
define engine_hold_trace
import json
import sys

module = json.load(open(sys.argv[1]))["modules"]["pcc"]
drivers = {}
for name, port in module["ports"].items():
    if port["direction"] == "input":
        for bit in port["bits"]:
            drivers[bit] = ("port", name)
for name, cell in module["cells"].items():
    for pin, bits in cell["connections"].items():
        if cell.get("port_directions", {}).get(pin) == "output":
            for bit in bits:
                drivers[bit] = (cell["type"], name)

# Name each gate by its instance, the parent of the kit cell
gates = {}
for name, cell in module["cells"].items():
    if cell["type"] == sys.argv[2]:
        gates[name] = name.rsplit(".", 1)[0]
top = [cell for cell, gate in gates.items() if gate == "u_engine_gate"]
if len(top) != 1:
    sys.exit("engine hold: u_engine_gate not found in the elaborated top")

# Follow each clock pin to a port or to another gate's output
parent = {}
for cell in gates:
    kind, source = drivers.get(module["cells"][cell]["connections"]["CLK"][0], ("nothing", "-"))
    if kind == "port" or (kind == sys.argv[2] and source in gates):
        parent[cell] = (kind, source)
    else:
        sys.exit(f"engine hold: the clock of {gates[cell]} comes from {kind} {source}, not from a port or a gate")

lines = []
counts = {}
for cell in sorted(gates, key=lambda name: gates[name]):
    chain = [cell]
    while parent[chain[-1]][0] != "port" and chain[-1] != top[0]:
        chain.append(parent[chain[-1]][1])
        if len(chain) > len(gates):
            sys.exit(f"engine hold: the clock of {gates[cell]} runs in a loop")
    source = parent[cell][1] if parent[cell][0] == "port" else gates[parent[cell][1]]
    if cell == top[0]:
        kind = "top"
    elif chain[-1] == top[0]:
        kind = "below"
    else:
        kind = "free"
    lines.append(f"{kind} {gates[cell]} {source}")
    root = "" if kind == "below" else " " + parent[chain[-1]][1]
    counts[kind + root] = counts.get(kind + root, 0) + 1
print("\n".join(lines))
print(f"engine hold: {len(gates)} gates, " + ", ".join(f"{counts[kind]} {kind}" for kind in sorted(counts)), file=sys.stderr)

# List the registers and memories on the engine gate's own output, named after the variable they drive
engine_clock = module["cells"][top[0]]["connections"]["GCLK"][0]
with open(sys.argv[3], "w") as registers:
    for name, cell in sorted(module["cells"].items()):
        if cell["type"].startswith("$$") and engine_clock in cell["connections"].get("CLK", []):
            width = len(cell["connections"].get("Q", cell["connections"].get("DATA", [])))
            variable = name.replace("$$driver$$", "")
            registers.write(f"{cell['type'][1:]} {variable} {width}\n")
endef

# Bound module that counts the value changes of those registers at edges passed for the hold alone
define engine_hold_loads
import sys

registers = [line.split() for line in open(sys.argv[1]) if line.strip()]
width = max([int(bits) for _, _, bits in registers] + [1])
count = max(len(registers), 1)
total = sum(int(bits) for _, _, bits in registers)
names = ", ".join(f'"{name}"' for _, name, _ in registers) or '""'
values = ", ".join(f"{width}'(value_{index})" for index in range(len(registers))) or f"{width}'(0)"
ports = ",\n".join(["  input logic clk"] + [f"  input logic [{int(bits) - 1}:0] value_{index}"
                                            for index, (_, _, bits) in enumerate(registers)])
connections = ",\n".join(["  .clk(clk)"] + [f"  .value_{index}({name})" for index, (_, name, _) in enumerate(registers)])
text = """// Registers on the engine gate's own clock

module pcc_engine_hold_loads
  import pcc_engine_hold_pkg::*;
(
PORTS
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int COUNT = COUNT_VALUE;

  string           test_name = "workload";
  string           names[COUNT] = '{NAMES};
  int              changes[COUNT] = '{default: 0};
  logic [WIDTH:0] oldest[COUNT];
  logic [WIDTH:0] middle[COUNT];
  logic [WIDTH:0] current[COUNT];
  longint unsigned hold_cycles = 0;

  initial void'($$value$$plusargs("test=%s", test_name));

  // Judge the edge before the one just passed, from the samples on either side of it
  always @(negedge clk) begin
    current = '{VALUES};
    if (clk_edges >= 2 && hold_only_edge[(clk_edges - 1) % 4] == clk_edges - 1) begin
      hold_cycles++;
      for (int i = 0; i < COUNT; i++) if (middle[i] !== oldest[i]) changes[i]++;
    end
    oldest = middle;
    middle = current;
  end

  final begin
    $$write("ENGINE HOLD LOADS test=%s registers=REGISTERS bits=BITS hold_only=%0d", test_name, hold_cycles);
    for (int i = 0; i < COUNT; i++) if (changes[i] != 0) $$write(" %s=%0d", names[i], changes[i]);
    $$display("");
  end

endmodule

bind pcc pcc_engine_hold_loads engine_hold_loads (
CONNECTIONS
);
"""
for key, value in (("PORTS", ports), ("COUNT_VALUE", str(count)), ("NAMES", names), ("WIDTH", str(width - 1)),
                   ("VALUES", values), ("REGISTERS", str(len(registers))), ("BITS", str(total)),
                   ("CONNECTIONS", connections)):
    text = text.replace(key, value)
print(text, end="")
endef

# Seconds of a step, printed with its name
engine_hold_start = start=$$(date +%s.%N)
engine_hold_seconds = $$(awk -v from=$$start -v to=$$(date +%s.%N) 'BEGIN { printf "%.1f", to - from }')

.PHONY: engine-hold engine-hold-fault engine-hold-outputs
.PRECIOUS: $(ENGINE_HOLD_DIR)/%/obj/bench $(ENGINE_HOLD_DIR)/%/gates.txt

# Plant the zero hold count into a copy of the RTL
$(ENGINE_HOLD_DIR)/no_hold/rtl/pcc.sv: $(engine_hold_rtl_a6) tests/plants/plant.py
	@mkdir -p $(ENGINE_HOLD_DIR)/no_hold
	@python3 tests/plants/plant.py no_hold $(ENGINE_HOLD_DIR)/no_hold
	@touch $@

$(filter-out %/pcc.sv,$(engine_hold_rtl_no_hold)): $(ENGINE_HOLD_DIR)/no_hold/rtl/pcc.sv

# Trace the clock structure of each build
$(foreach build,$(engine_hold_builds),$(eval $(ENGINE_HOLD_DIR)/$(build)/gates.txt: $(engine_hold_rtl_$(build))))
$(foreach build,$(engine_hold_builds),$(eval $(ENGINE_HOLD_DIR)/$(build)/obj/bench: $(engine_hold_rtl_$(build)) $(engine_hold_bench_$(build))))

$(ENGINE_HOLD_DIR)/%/gates.txt: export ENGINE_HOLD_STUBS = $(engine_hold_stubs)
$(ENGINE_HOLD_DIR)/%/gates.txt: export ENGINE_HOLD_TRACE = $(engine_hold_trace)
$(ENGINE_HOLD_DIR)/%/gates.txt: export ENGINE_HOLD_LOADS = $(engine_hold_loads)
$(ENGINE_HOLD_DIR)/%/gates.txt: tools/engine_hold.mk
	@[ -n "$(CELL_MODELS)" ] || { echo "FAIL engine-hold: no cell models"; exit 1; }
	@mkdir -p $(@D)
	@$(engine_hold_start); \
	python3 -c "$$ENGINE_HOLD_STUBS" $(engine_hold_rtl_$*) -- $(CELL_MODELS) > $(@D)/cells.v || exit 1; \
	$(ENGINE_HOLD_ELABORATE) -l $(@D)/structure.log -p "read_verilog -lib $(@D)/cells.v; \
	  read_slang --ignore-assertions $(addprefix -D,$(engine_hold_rtl_defines_$*)) --top pcc \
	  $(engine_hold_rtl_$*) $(filter rtl/macros/%,$(engine_hold_bench_$*)); \
	  hierarchy -top pcc; flatten; opt_clean; write_json $(@D)/flat.json" \
	  > /dev/null 2>&1 || { echo "FAIL engine-hold: the $* RTL did not elaborate, see $(@D)/structure.log"; exit 1; }; \
	python3 -c "$$ENGINE_HOLD_TRACE" $(@D)/flat.json $(ENGINE_HOLD_GATE_CELL) $(@D)/registers.txt > $@.new 2> $(@D)/trace.log \
	  || { cat $(@D)/trace.log; rm -f $@.new; exit 1; }; \
	python3 -c "$$ENGINE_HOLD_LOADS" $(@D)/registers.txt > $(@D)/loads.sv || exit 1; \
	mv $@.new $@; rm -f $(@D)/flat.json; \
	echo "engine-hold: $* structure traced in $(engine_hold_seconds) s, $$(sed 's/^engine hold: //' $(@D)/trace.log)"

# Build each bench
$(ENGINE_HOLD_DIR)/%/obj/bench: $(ENGINE_HOLD_MONITOR) $(ENGINE_HOLD_DIR)/%/gates.txt tools/engine_hold.mk
	@[ -n "$(CELL_MODELS)" ] || { echo "FAIL engine-hold: no cell models"; exit 1; }
	@mkdir -p $(ENGINE_HOLD_DIR)/$*
	@echo "engine-hold: building the $* bench ($(engine_hold_design_$*)$(if $(engine_hold_defines_$*), with $(engine_hold_defines_$*)))"
	@$(engine_hold_start); \
	$(ENGINE_HOLD_VERILATE) $(addprefix -D,$(engine_hold_defines_$*)) --Mdir $(@D) \
	  $(engine_hold_rtl_$*) $(engine_hold_bench_$*) $(ENGINE_HOLD_MONITOR) $(ENGINE_HOLD_DIR)/$*/loads.sv \
	  > $(ENGINE_HOLD_DIR)/$*/build.log 2>&1 \
	  || { tail -n 20 $(ENGINE_HOLD_DIR)/$*/build.log; echo "FAIL engine-hold: the $* bench did not build"; exit 1; }; \
	echo "engine-hold: $* bench built in $(engine_hold_seconds) s"

# Run a list of plusargs lines on one build, JOBS at a time, each under the time-out
# $(1) names the runs in progress lines, $(2) is the build, $(3) the clock period, $(4) the folder of the
# runs and $(5) a command that prints the plusargs, one run a line. A run is named by its plusargs.
define engine_hold_runs
$(5) | { while read -r plusargs; do \
  name=$$(echo "$$plusargs" | sed 's/+test=//; s/+//g; s/ /,/g'); \
  folder=$(4)/$$name; rm -rf $$folder; mkdir -p $$folder; \
  while [ $$(jobs -rp | wc -l) -ge $(ENGINE_HOLD_JOBS) ]; do wait -n; done; \
  ( $(engine_hold_start); \
    timeout $(ENGINE_HOLD_TIMEOUT_S) $(ENGINE_HOLD_DIR)/$(2)/obj/bench +verilator+seed+1 $$plusargs \
      +period_ns=$(3) +engine_hold_gates=$(ENGINE_HOLD_DIR)/$(2)/gates.txt < /dev/null > $$folder/bench.log 2>&1; \
    echo $$? > $$folder/exit; \
    echo "engine-hold: $(1) $$name ended in $(engine_hold_seconds) s" ) & \
done; wait; }
endef

engine_hold_plain_runs = printf '+test=%s\n' $(ENGINE_HOLD_RUNS)

# Read one field of a run's summary
engine_hold_get = sed -n 's/^ENGINE HOLD SUMMARY .* $(1)=\([^ ]*\).*/\1/p' $$log | tail -n 1

# Judge one run, printing its line and setting verdict
# $(1) is the line's label; log, code and summary are set before.
define engine_hold_judge
bench=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -n 1); \
if [ "$$code" = 124 ]; then reason="timed out after $(ENGINE_HOLD_TIMEOUT_S) s"; \
elif [ -z "$$summary" ]; then reason="no monitor summary, exit code $${code:-missing}, see $$log"; \
else \
  cycles=$$($(call engine_hold_get,cycles)); required=$$($(call engine_hold_get,required)); \
  closed=$$($(call engine_hold_get,closed)); below=$$($(call engine_hold_get,gates_below)); \
  free=$$($(call engine_hold_get,gates_free)); confirmed=$$($(call engine_hold_get,free_confirmed)); \
  gate_cycles=$$($(call engine_hold_get,gate_cycles)); \
  violations=$$($(call engine_hold_get,violations)); gate_violations=$$($(call engine_hold_get,gate_violations)); \
  structure=$$($(call engine_hold_get,structure_violations)); first=$$($(call engine_hold_get,first_violation_ns)); \
  gate_first=$$($(call engine_hold_get,gate_first_violation_ns)); reason=; \
  if [ "$${violations:-x}" != 0 ]; then reason="property 1 violated $$violations times, first at $$first ns"; fi; \
  if [ "$${gate_violations:-x}" != 0 ]; then \
    reason="$${reason:+$$reason; }property 2 violated $$gate_violations times, first at $$gate_first ns"; fi; \
  if [ "$${structure:-x}" != 0 ]; then reason="$${reason:+$$reason; }$$structure structure violations"; fi; \
  if [ "$${cycles:-0}" -le 0 ] || [ "$${below:-0}" -le 0 ]; then \
    reason="$${reason:+$$reason; }judged $${cycles:-no} cycles and $${below:-no} gates below"; fi; \
  if [ "$$bench" != "BENCH PASS" ]; then reason="$${reason:+$$reason; }$${bench:-no bench verdict}"; \
  elif [ -z "$$reason" ] && [ "$$code" != 0 ]; then reason="exit code $$code"; fi; \
fi; \
if [ -z "$$reason" ]; then \
  echo "PASS $(1): $$cycles cycles judged, $$required of them held open by the rule, $$closed closed;" \
    "$$below gates below judged over $$gate_cycles gate cycles, $$free on free clocks ($$confirmed seen clocked while the engine gate was closed);" \
    "no violation"; \
  verdict=pass; \
else \
  echo "FAIL $(1): $$reason"; grep -m 3 '^ENGINE HOLD VIOLATION' $$log | sed 's/^/  /'; verdict=fail; \
fi
endef

# Every release from 2.0 on, each at its own clock
# Releases 1.0 and 1.1 have no engine gate at the top and are left out.
engine-hold: $(foreach build,block l4 m5 a6,$(ENGINE_HOLD_DIR)/$(build)/obj/bench $(ENGINE_HOLD_DIR)/$(build)/gates.txt)
	@$(engine_hold_start); whole=$$start; \
	$(foreach release,$(engine_hold_releases),\
	  $(call engine_hold_runs,$(release),$(engine_hold_build_$(release)),$(engine_hold_period_$(release)),$(ENGINE_HOLD_DIR)/runs/$(release),$(engine_hold_plain_runs)); )\
	passed=0; failed=0; \
	for release in $(engine_hold_releases); do \
	  for run in $(ENGINE_HOLD_RUNS); do \
	    log=$(ENGINE_HOLD_DIR)/runs/$$release/$$run/bench.log; \
	    code=$$(cat $(ENGINE_HOLD_DIR)/runs/$$release/$$run/exit 2> /dev/null); \
	    summary=$$(grep '^ENGINE HOLD SUMMARY ' $$log 2> /dev/null | tail -n 1); \
	    $(call engine_hold_judge,engine-hold $$release $$run); \
	    if [ $$verdict = pass ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	  done; \
	done; \
	start=$$whole; echo "engine-hold: $$((passed + failed)) runs of releases $(engine_hold_releases) in $(engine_hold_seconds) s"; \
	echo "$$passed passed, $$failed failed"; [ $$failed -eq 0 ] && [ $$passed -gt 0 ]

# The hold planted to zero in release 6.0, which must fail property 1
engine-hold-fault: $(ENGINE_HOLD_DIR)/no_hold/obj/bench $(ENGINE_HOLD_DIR)/no_hold/gates.txt
	@$(engine_hold_start); whole=$$start; \
	$(call engine_hold_runs,6.0 no_hold,no_hold,$(engine_hold_period_6.0),$(ENGINE_HOLD_DIR)/fault,$(engine_hold_plain_runs)); \
	caught=; second=; unjudged=; \
	for run in $(ENGINE_HOLD_RUNS); do \
	  log=$(ENGINE_HOLD_DIR)/fault/$$run/bench.log; \
	  code=$$(cat $(ENGINE_HOLD_DIR)/fault/$$run/exit 2> /dev/null); \
	  summary=$$(grep '^ENGINE HOLD SUMMARY ' $$log 2> /dev/null | tail -n 1); \
	  bench=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -n 1); \
	  if [ "$$code" = 124 ]; then \
	    echo "FAIL engine-hold-fault no_hold $$run: timed out after $(ENGINE_HOLD_TIMEOUT_S) s"; unjudged="$$unjudged $$run"; continue; \
	  elif [ -z "$$summary" ]; then \
	    echo "FAIL engine-hold-fault no_hold $$run: no monitor summary, exit code $${code:-missing}, see $$log"; \
	    unjudged="$$unjudged $$run"; continue; \
	  fi; \
	  violations=$$($(call engine_hold_get,violations)); gate_violations=$$($(call engine_hold_get,gate_violations)); \
	  structure=$$($(call engine_hold_get,structure_violations)); \
	  echo "engine-hold-fault no_hold $$run: property 1 violated $$violations times (first at $$($(call engine_hold_get,first_violation_ns)) ns)," \
	    "property 2 $$gate_violations times over $$($(call engine_hold_get,gate_cycles)) gate cycles, $${bench:-no bench verdict}"; \
	  if [ "$$structure" != 0 ]; then \
	    echo "FAIL engine-hold-fault no_hold $$run: $$structure structure violations"; unjudged="$$unjudged $$run"; fi; \
	  if [ "$$violations" != 0 ]; then caught="$$caught $$run"; fi; \
	  if [ "$$gate_violations" != 0 ]; then second="$$second $$run"; fi; \
	done; \
	start=$$whole; echo "engine-hold-fault: $(words $(ENGINE_HOLD_RUNS)) runs in $(engine_hold_seconds) s"; \
	if [ -n "$$unjudged" ]; then \
	  echo "FAIL engine-hold-fault: no verdict from$$unjudged"; echo "0 passed, 1 failed"; exit 1; \
	elif [ -z "$$caught" ]; then \
	  echo "FAIL engine-hold-fault: the check passed with the hold removed"; echo "0 passed, 1 failed"; exit 1; \
	fi; \
	echo "PASS engine-hold-fault: property 1 failed with the hold removed, in$$caught"; \
	if [ -n "$$second" ]; then echo "engine-hold-fault: property 2 failed too, in$$second"; \
	else echo "engine-hold-fault: property 2 held in every run"; fi; \
	echo "1 passed, 0 failed"

# Every output port of release 6.0 against the same with the hold removed, in each run of the design file
# Both builds fold every output port into digests at each falling edge of clk from the first core reset on.
# Equal digests show equal outputs in these runs only, not for every input.
engine_hold_design_runs = python3 -c 'import json; print("\n".join(json.load(open("design_a6.json"))["bench"]["plusargs"]))'

engine-hold-outputs: $(foreach build,a6 no_hold,$(ENGINE_HOLD_DIR)/$(build)/obj/bench $(ENGINE_HOLD_DIR)/$(build)/gates.txt)
	@$(engine_hold_start); whole=$$start; \
	echo "engine-hold-outputs: $$(wc -l < $(ENGINE_HOLD_DIR)/a6/registers.txt) registers of release 6.0 on the engine gate's own clock," \
	  "$$(awk '{ bits += $$3 } END { print bits }' $(ENGINE_HOLD_DIR)/a6/registers.txt) bits, listed in $(ENGINE_HOLD_DIR)/a6/registers.txt"; \
	$(call engine_hold_runs,6.0,a6,$(engine_hold_period_6.0),$(ENGINE_HOLD_DIR)/outputs/a6,$(engine_hold_design_runs)); \
	$(call engine_hold_runs,6.0 no_hold,no_hold,$(engine_hold_period_6.0),$(ENGINE_HOLD_DIR)/outputs/no_hold,$(engine_hold_design_runs)); \
	passed=0; failed=0; \
	while read -r plusargs; do \
	  name=$$(echo "$$plusargs" | sed 's/+test=//; s/+//g; s/ /,/g'); \
	  design=$(ENGINE_HOLD_DIR)/outputs/a6/$$name/bench.log; planted=$(ENGINE_HOLD_DIR)/outputs/no_hold/$$name/bench.log; \
	  ours=$$(grep '^ENGINE HOLD OUTPUTS ' $$design 2> /dev/null | tail -n 1); \
	  theirs=$$(grep '^ENGINE HOLD OUTPUTS ' $$planted 2> /dev/null | tail -n 1); \
	  verdicts="$$(grep -E '^BENCH (PASS|FAIL)' $$design | tail -n 1), $$(grep -E '^BENCH (PASS|FAIL)' $$planted | tail -n 1)"; \
	  [ "$$verdicts" = "BENCH PASS, BENCH PASS" ] && verdicts="BENCH PASS on both"; \
	  held=$$(sed -n 's/^ENGINE HOLD LOADS .* hold_only=\([0-9]*\).*/\1/p' $$design | tail -n 1); \
	  changed=$$(sed -n 's/^ENGINE HOLD LOADS .* hold_only=[0-9]* *//p' $$design | tail -n 1); \
	  missing=; [ -n "$$ours" ] || missing="the design"; [ -n "$$theirs" ] || missing="$${missing:+$$missing and }no_hold"; \
	  if [ -n "$$missing" ]; then \
	    echo "FAIL engine-hold-outputs $$name: no digest from $$missing"; failed=$$((failed + 1)); \
	  elif [ "$$ours" = "$$theirs" ]; then \
	    echo "PASS engine-hold-outputs $$name: every output equal over $$(echo "$$ours" | sed 's/.* samples=\([0-9]*\).*/\1/') cycles," \
	      "$$verdicts; the design passed $${held:-an unknown number of} edges for the hold alone, at which $${changed:-no register on its own clock changed}"; \
	    passed=$$((passed + 1)); \
	  else \
	    differ=; for group in samples pix syn reg scan; do \
	      [ "$$(echo "$$ours" | sed "s/.* $$group=\([^ ]*\).*/\1/")" = "$$(echo "$$theirs" | sed "s/.* $$group=\([^ ]*\).*/\1/")" ] || differ="$$differ $$group"; \
	    done; \
	    echo "FAIL engine-hold-outputs $$name: outputs differ in$$differ, $$verdicts"; failed=$$((failed + 1)); \
	  fi; \
	done < <($(engine_hold_design_runs)); \
	start=$$whole; echo "engine-hold-outputs: $$((passed + failed)) runs on both builds in $(engine_hold_seconds) s"; \
	echo "$$passed passed, $$failed failed"; [ $$failed -eq 0 ] && [ $$passed -gt 0 ]

.DEFAULT_GOAL := $(engine_hold_default_goal)
