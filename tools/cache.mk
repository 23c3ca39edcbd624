# Color-cache unit bench of release 5.0

# Keep the including Makefile's default goal
cache_default_goal := $(.DEFAULT_GOAL)

CACHE_DIR ?= build/m5_cache
CACHE_TIMEOUT_S ?= 300
CACHE_BENCH := tb/pcc_cache_tb.sv
CACHE_RTL := rtl/pcc_pkg.sv rtl/pcc_clock_gate.sv rtl/pcc_quantizer.sv rtl/pcc_cache_hash.sv \
  rtl/pcc_sram_256x64.sv rtl/macros/fakeram_256x64.sv rtl/pcc_escape_coder.sv

# Escape coder with the wide macros, from X, with the kit's cell models
CACHE_SIMULATE = timeout $(CACHE_TIMEOUT_S) $(SIMULATE) -nospecify --threads 1 --build-threads 4 --seed 1 \
  --top pcc_cache_tb +define+PCC_WIDE_SRAMS $(addprefix -v ,$(CELL_MODELS))

# Planted faults of the wide cache (tests/plants/plant.py), each of which the bench must catch
CACHE_PLANTS := stale_half_word own_lookup_half wrong_half_select macro_wrong_bit macro_write_bit merge_from_hit \
  sram_same_cycle_read sram_gate_write_only

# Plants that change no outcome, each with its argument beside it in plant.py. The target fails if one of
# them is caught after all, so that the list stays true.
CACHE_PLANT_MISSES := merge_from_hit

.PHONY: cache-cases cache-plants

cache-cases: $(CACHE_BENCH) $(CACHE_RTL)
	@mkdir -p $(CACHE_DIR)
	@echo "cache-cases: escape coder with PCC_WIDE_SRAMS against the bench's reference cache"
	@[ -n "$(CELL_MODELS)" ] || { echo "FAIL cache-cases: no cell models"; echo "0 passed, 1 failed"; exit 1; }
	@$(CACHE_SIMULATE) $(CACHE_RTL) $(CACHE_BENCH) 2>&1 | tee $(CACHE_DIR)/cases.log \
	  | grep --line-buffered -E '^case [0-9]+ .*: (PASS|FAIL)'; status=$${PIPESTATUS[0]}; \
	passed=$$(grep -cE '^case [0-9]+ .*: PASS' $(CACHE_DIR)/cases.log); \
	failed=$$(grep -cE '^case [0-9]+ .*: FAIL' $(CACHE_DIR)/cases.log); \
	if [ $$status -eq 0 ] && [ $$failed -eq 0 ] && [ $$passed -gt 0 ] && grep -q '^CACHE PASS' $(CACHE_DIR)/cases.log; then \
	  echo "PASS cache-cases: $$(grep -m 1 '^CACHE PASS' $(CACHE_DIR)/cases.log)"; \
	else \
	  grep -m 10 -E '^ERROR|^%Error|error:' $(CACHE_DIR)/cases.log; \
	  echo "FAIL cache-cases: exit $$status, see $(CACHE_DIR)/cases.log"; \
	  [ $$failed -gt 0 ] || failed=1; \
	fi; \
	echo "$$passed passed, $$failed failed"; [ $$failed -eq 0 ]

# Run the bench on a copy of the RTL with each plant, then show which case caught which plant
cache-plants: cache-cases tests/plants/plant.py
	@mkdir -p $(CACHE_DIR)/plants
	@cases=$$(sed -nE 's/^case ([0-9]+) .*: PASS.*/\1/p' $(CACHE_DIR)/cases.log); \
	caught=0; unexpected=0; rows=(); \
	for plant in $(CACHE_PLANTS); do \
	  folder=$(CACHE_DIR)/plants/$$plant; log=$$folder/cases.log; \
	  python3 tests/plants/plant.py $$plant $$folder > /dev/null || exit 1; \
	  listed=$$(echo " $(CACHE_PLANT_MISSES) " | grep -c " $$plant "); \
	  $(CACHE_SIMULATE) $(addprefix $$folder/,$(CACHE_RTL)) $(CACHE_BENCH) > $$log 2>&1; status=$$?; \
	  failing=$$(sed -nE 's/^case ([0-9]+) .*: FAIL.*/\1/p' $$log | tr '\n' ' ' | sed 's/ $$//'); \
	  row=$$(printf '%-22s' $$plant); \
	  for number in $$cases; do \
	    if grep -qE "^case $$number .*: FAIL" $$log; then row="$$row x"; \
	    elif grep -qE "^case $$number .*: PASS" $$log; then row="$$row ."; else row="$$row -"; fi; \
	  done; \
	  rows+=("$$row"); \
	  if [ $$status -eq 0 ] && grep -q '^CACHE PASS' $$log; then \
	    if [ $$listed -eq 1 ]; then echo "MISS cache-plants $$plant: the bench passed with the fault, a listed miss"; \
	    else echo "FAIL cache-plants $$plant: the bench passed with the fault, see $$log"; unexpected=$$((unexpected + 1)); fi; \
	  elif grep -q '^CACHE FAIL' $$log && [ -n "$$failing" ]; then \
	    if [ $$listed -eq 1 ]; then echo "FAIL cache-plants $$plant: caught by case $$failing, but listed as a miss"; \
	      unexpected=$$((unexpected + 1)); \
	    else echo "PASS cache-plants $$plant: caught by case $$failing"; caught=$$((caught + 1)); fi; \
	  else \
	    echo "FAIL cache-plants $$plant: the bench gave no verdict (exit $$status), see $$log"; unexpected=$$((unexpected + 1)); \
	  fi; \
	done; \
	echo "cache-plants: plant by case, x failed, . passed, - not run"; \
	printf '%-22s' plant; for number in $$cases; do printf ' %s' $$number; done; echo; \
	for row in "$${rows[@]}"; do echo "$$row"; done; \
	sed -nE 's/^case ([0-9]+) (.*): PASS.*/  case \1: \2/p' $(CACHE_DIR)/cases.log; \
	echo "$$caught caught, $$unexpected unexpected, listed misses: $(CACHE_PLANT_MISSES)"; [ $$unexpected -eq 0 ]

.DEFAULT_GOAL := $(cache_default_goal)
