# Equivalence of the netlist with the RTL

BUILD_DIR ?= build/pcc
SYNTH_DIR ?= $(BUILD_DIR)/synth
EQUIV_NETLIST ?= $(BUILD_DIR)/9_final.v
EQUIV_STAGES ?= $(SYNTH_DIR)/stages
EQUIV_DIR ?= build/equiv/$(notdir $(BUILD_DIR))
EQUIV_FAULT_PORT ?= syn_valid
EQUIV_WALL ?= 1800

REFERENCE = gatesyn ref
EQUIV_NAME = $(basename $(notdir $(EQUIV_NETLIST)))
EQUIV_LIBS = $(realpath $(SLOW_LIBS) $(MACRO_LIBS))
equiv_comma := ,
EQUIV_LIB_LIST = $(subst ' ','$(equiv_comma) ',$(patsubst %,'%',$(EQUIV_LIBS)))

.PHONY: equiv equiv-fault

# Final netlist, written with the final database
$(BUILD_DIR)/9_final.v: $(BUILD_DIR)/9_final.odb

# Gather the inputs of one proof in $(1), with extra options $(2) for the netlist copy
# The reference comes from the RTL, read with the design file's defines (RTL_DEFINES), with the macros as
# black boxes. The scan outputs are tied low in the RTL and carry the chains in the netlist, so both lose
# them. Without the synthesis stages the checker cannot pair the registers and ends with no answer.
define equiv_inputs
	@echo "Equivalence: gathering the inputs in $(1)"
	@test -f $(EQUIV_STAGES)/hints.lec || { echo "Equivalence: no stages in $(EQUIV_STAGES), run the synthesis again"; exit 1; }
	rm -rf $(1)
	mkdir -p $(1)/in $(1)/out
	$(REFERENCE) --top $(TOP) --threads $(THREADS) $(addprefix -D ,$(RTL_DEFINES)) $(addprefix --lib ,$(EQUIV_LIBS)) \
	  $(addprefix --blackbox ,$(MACROS)) --remove-port scan_out \
	  --findings $(1)/in/ref.findings -o $(1)/in/ref.v $(RTL_FILES) > $(1)/out/ref.log 2>&1
	cp -r $(EQUIV_STAGES) $(1)/in/stages
	python3 scripts/netlist_copy.py $(EQUIV_NETLIST) $(1)/in/$(EQUIV_NAME).v --drop-output scan_out $(2)
	sed -e 's|@NAME@|$(EQUIV_NAME)|g' -e 's|@TOP@|$(TOP)|g' -e "s|@LIBS@|$(EQUIV_LIB_LIST)|" \
	  -e 's|@THREADS@|$(THREADS)|' -e 's|@WALL@|$(EQUIV_WALL)|' tools/equiv_job.yaml > $(1)/job.yaml
endef

# Prove the netlist
# The checker refuses a path through a symbolic link and inputs in its own folder, so it runs in the
# real path of the folder, with the inputs one folder below.
equiv: $(EQUIV_NETLIST)
	$(call equiv_inputs,$(EQUIV_DIR)/$(EQUIV_NAME)-equiv)
	@echo "Equivalence: proving $(EQUIV_NETLIST) against the RTL"
	cd "$$(realpath $(EQUIV_DIR)/$(EQUIV_NAME)-equiv)" && $(EQUIVALENCE) job.yaml 2>&1 | tee out/eqcheck.txt
	@echo "Equivalence: $(EQUIV_NETLIST) passed, report in $(EQUIV_DIR)/$(EQUIV_NAME)-equiv/out"

# Prove a copy with a fault behind one output, which must fail
# The fault is put in the last gate before an output, because a fault deep in the datapath ended with
# no answer (exit 2) after 15 to 30 minutes. Only a difference (exit 1) counts as found.
equiv-fault: $(EQUIV_NETLIST)
	$(call equiv_inputs,$(EQUIV_DIR)/$(EQUIV_NAME)-fault,--swap-behind $(EQUIV_FAULT_PORT))
	@echo "Equivalence: proving the copy with the fault, which must fail"
	@cd "$$(realpath $(EQUIV_DIR)/$(EQUIV_NAME)-fault)" || exit 1; \
	status=0; \
	$(EQUIVALENCE) job.yaml 2>&1 | tee out/eqcheck.txt || status=$$?; \
	if [ $$status -eq 1 ] && grep -q 'Verdict: NOT-EQUIVALENT' out/eqcheck.txt; then \
	  echo "Equivalence: the planted fault was found"; \
	else \
	  echo "Equivalence: the planted fault was not found (exit $$status)"; \
	  exit 1; \
	fi

# Paired equivalence
# Registers pair by name between the RTL and the final netlist, and induction over the pairs proves a level
# in seconds. Each level runs in a folder of its own, one job to a folder: the clean netlist, then a copy
# for each planted fault.
# A fault breaks the pair of its register, and the checker reports a difference only with a trace from
# power-up to an output or a macro pin. Its paired search looks a few clock cycles deep, so a fault several
# register stages inside the datapath ends with no answer (exit 2), which fails the fault target.
EQUIV_PAIRED_LEVEL ?= pcc_r3
EQUIV_PAIRED_DIR ?= build/equiv_paired/$(EQUIV_PAIRED_LEVEL)
EQUIV_PAIRED_WALL ?= 300
EQUIV_PAIRED_THREADS ?= $(THREADS)

# Registers behind the planted faults: a distance unit, the divider and the escape coder's colour lookup
EQUIV_FAULT_DISTANCE ?= u_engine.g_lane[0].lane.g_unit[0].unit.distance[5]
EQUIV_FAULT_DIVIDER ?= u_engine.g_entry[0].divider.state[5]
EQUIV_FAULT_ESCAPE ?= u_coder.u_escape.lookup_color[3]

.PHONY: equiv-paired equiv-paired-faults

# Run job $(1) in its folder, with options $(2) for the netlist copy; $(3) is the verdict that passes,
# proof or fault
# The netlist is read as it lies and never built here: a level's layout is held to its release's digest.
# Each pair of the register map becomes a hint line, a complement where the kit's flip-flop keeps !D. A
# job passes only on the verdict asked for, within its wall budget; no answer (exit 2) fails.
define equiv_paired_job
	@job=$(1); expect=$(3); dir=$(EQUIV_PAIRED_DIR)/$(1); \
	result() { echo "$$1 $(EQUIV_PAIRED_LEVEL) $$job: $$2" | tee $$dir.result; }; \
	echo "Equivalence: $(EQUIV_PAIRED_LEVEL) $$job: gathering the inputs in $$dir"; \
	rm -rf $$dir $$dir.result; mkdir -p $$dir/in/pairs $$dir/out; \
	if [ ! -f $(EQUIV_NETLIST) ]; then result FAIL "no netlist $(EQUIV_NETLIST)"; \
	elif ! $(REFERENCE) --top $(TOP) --threads $(THREADS) $(addprefix -D ,$(RTL_DEFINES)) $(addprefix --lib ,$(EQUIV_LIBS)) \
	  $(addprefix --blackbox ,$(MACROS)) --remove-port scan_out --findings $$dir/in/ref.findings \
	  -o $$dir/in/ref.v $(RTL_FILES) > $$dir/out/ref.log 2>&1; then result FAIL "the reference was not written, see $$dir/out/ref.log"; \
	elif ! python3 scripts/netlist_copy.py $(EQUIV_NETLIST) $$dir/in/$(EQUIV_NAME).v --drop-output scan_out \
	  --drop-idle-gates $(2) | tee $$dir/out/copy.log; then result FAIL "the netlist copy failed"; \
	elif ! python3 scripts/register_map.py $$dir/in/ref.v $$dir/in/$(EQUIV_NAME).v --liberty $(EQUIV_LIBS) \
	  --map $$dir/out/registers.map | tee $$dir/out/map.log; then result FAIL "no register map"; \
	else \
	  awk -F'\t' '/^#/ { next } { n++; print "word g" n " = A:@q:" $$1; print "word c" n " = B:@q:" $$2; \
	    print "map g" n " = " ($$3 == "complement" ? "~" : "") "c" n }' $$dir/out/registers.map > $$dir/in/pairs/hints.lec; \
	  sed -e 's|@NAME@|$(EQUIV_NAME)|g' -e 's|@TOP@|$(TOP)|g' -e "s|@LIBS@|$(EQUIV_LIB_LIST)|" \
	    -e 's|@THREADS@|$(EQUIV_PAIRED_THREADS)|' -e 's|@WALL@|$(EQUIV_PAIRED_WALL)|' tools/equiv_paired_job.yaml > $$dir/job.yaml; \
	  echo "Equivalence: $(EQUIV_PAIRED_LEVEL) $$job: proving $(EQUIV_NETLIST) with registers paired, $(EQUIV_PAIRED_WALL) s budget"; \
	  (cd "$$(realpath $$dir)" && python3 $(CURDIR)/scripts/job_measure.py --record out/measure.txt --output out/eqcheck.txt \
	    --limit $$(( $(EQUIV_PAIRED_WALL) + 60 )) -- $(EQUIVALENCE) job.yaml); \
	  grep -h 'Verdict:' $$dir/out/eqcheck.txt; \
	  code=$$(awk '$$1 == "exit" { print $$2 }' $$dir/out/measure.txt); \
	  seconds=$$(awk '$$1 == "seconds" { print $$2 }' $$dir/out/measure.txt); \
	  usage="$$(awk '$$1 == "processor_seconds" { cpu = $$2 } $$1 == "rss_mb" { rss = $$2 } $$1 == "threads" { threads = $$2 } \
	    END { printf "%d MB, %d threads, %d s of processor time", rss, threads, cpu }' $$dir/out/measure.txt)"; \
	  if [ "$$expect" = proof ]; then verdict='Verdict: EQUIVALENT'; want=0; else verdict='Verdict: NOT-EQUIVALENT'; want=1; fi; \
	  if [ "$$code" = "$$want" ] && grep -q "$$verdict" $$dir/out/eqcheck.txt && [ "$$seconds" -le $(EQUIV_PAIRED_WALL) ]; then \
	    result PASS "exit $$code ($${verdict#Verdict: }) in $$seconds s, peak $$usage"; \
	  else \
	    result FAIL "exit $$code in $$seconds s, peak $$usage, where $${verdict#Verdict: } (exit $$want) within $(EQUIV_PAIRED_WALL) s passes"; \
	  fi; \
	fi
endef

# Fail the target on any job that did not pass, but for the listed misses
# A listed miss is a job that ends with no answer (exit 2). It prints MISS, and fails the target if it is
# decided after all, so that the list stays true.
EQUIV_PAIRED_MISSES ?=
define equiv_paired_verdict
	@status=0; for job in $(1); do \
	  file=$(EQUIV_PAIRED_DIR)/$$job.result; \
	  listed=$$(echo " $(EQUIV_PAIRED_MISSES) " | grep -c " $$job "); \
	  if [ $$listed -eq 0 ]; then grep -q '^PASS ' $$file 2>/dev/null || status=1; \
	  elif grep -q '^PASS ' $$file 2>/dev/null; then \
	    echo "FAIL $(EQUIV_PAIRED_LEVEL) $$job: decided, but listed as a miss"; status=1; \
	  elif grep -q '^FAIL [^ ]* [a-z]*: exit 2 ' $$file 2>/dev/null; then \
	    echo "MISS $(EQUIV_PAIRED_LEVEL) $$job: no answer (exit 2), a listed miss"; \
	  else status=1; fi; \
	done; \
	if [ $$status -ne 0 ]; then echo "Equivalence: $(EQUIV_PAIRED_LEVEL): a paired job failed"; fi; \
	exit $$status
endef

# Prove the clean netlist with registers paired
equiv-paired:
	$(call equiv_paired_job,clean,,proof)
	$(call equiv_paired_verdict,clean)

# Prove a copy for each planted fault, each of which must end in a counterexample
# The first is the free job's fault, the last gate before an output.
equiv-paired-faults:
	$(call equiv_paired_job,output,--swap-behind $(EQUIV_FAULT_PORT),fault)
	$(call equiv_paired_job,distance,--invert-before '$(EQUIV_FAULT_DISTANCE)',fault)
	$(call equiv_paired_job,divider,--invert-before '$(EQUIV_FAULT_DIVIDER)',fault)
	$(call equiv_paired_job,escape,--invert-before '$(EQUIV_FAULT_ESCAPE)',fault)
	$(call equiv_paired_verdict,output distance divider escape)
