# Planted faults of the clock gating, each of which the bench must catch

PLANTS_DIR ?= build/plants
RTL_PLANTS := no_hold no_reset_term no_beat_term dropped_no_reset sram_write_only

# Plants that the bench is known to pass, listed in the README as its weakness. The target fails if one
# of them is caught after all, so that the list stays true.
RTL_PLANT_MISSES := no_hold

.PHONY: bench-plants
bench-plants:
	@caught=0; missed=0; \
	for plant in $(RTL_PLANTS); do \
	  folder=$(PLANTS_DIR)/$$plant; \
	  python3 tests/plants/plant.py $$plant $$folder || exit 1; \
	  rtl="$(foreach file,$(BENCH_RTL),$$folder/$(file))"; \
	  listed=$$(echo " $(RTL_PLANT_MISSES) " | grep -c " $$plant "); \
	  if $(MAKE) --no-print-directory bench-lanes8 BENCH_DIR=$$folder/bench BENCH_RTL="$$rtl" > $$folder/bench.log 2>&1; then \
	    if [ $$listed -eq 1 ]; then echo "MISS bench-plants $$plant: the bench passed with the fault, a listed miss"; \
	    else echo "FAIL bench-plants $$plant: the bench passed with the fault, see $$folder/bench.log"; missed=$$((missed + 1)); fi; \
	  elif [ $$listed -eq 1 ]; then \
	    echo "FAIL bench-plants $$plant: caught, but listed as a miss"; missed=$$((missed + 1)); \
	  elif grep -q '^FAIL test=' $$folder/bench.log; then \
	    echo "PASS bench-plants $$plant: caught by $$(sed -n 's/^FAIL test=\([a-z_]*\).*/\1/p' $$folder/bench.log | tr '\n' ' ')"; \
	    caught=$$((caught + 1)); \
	  else \
	    echo "FAIL bench-plants $$plant: the bench did not run, see $$folder/bench.log"; missed=$$((missed + 1)); \
	  fi; \
	done; \
	echo "$$caught caught, $$missed unexpected, listed misses: $(RTL_PLANT_MISSES)"; [ $$missed -eq 0 ]
