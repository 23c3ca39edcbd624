# Planted faults of the clock gating, each of which the bench must catch

PLANTS_DIR ?= build/plants
RTL_PLANTS := no_hold no_reset_term no_beat_term dropped_no_reset sram_write_only

# Plants that the bench is known to pass, listed in the README as its weakness. The target fails if one
# of them is caught after all, so that the list stays true.
RTL_PLANT_MISSES :=

# Plants that the bench passes and another check catches, each as PLANT:CHECK. The target runs the check
# and fails unless it passes, and fails too if the bench catches the plant after all.
RTL_PLANT_CHECKS := no_hold:engine-hold-fault
plants_checked = $(foreach entry,$(RTL_PLANT_CHECKS),$(if $(filter $(firstword $(subst :, ,$(entry))),$(RTL_PLANTS)),\
  $(firstword $(subst :, ,$(entry))) ($(lastword $(subst :, ,$(entry))))))

.PHONY: bench-plants
bench-plants:
	@caught=0; missed=0; \
	for plant in $(RTL_PLANTS); do \
	  folder=$(PLANTS_DIR)/$$plant; \
	  python3 tests/plants/plant.py $$plant $$folder || exit 1; \
	  rtl="$(foreach file,$(BENCH_RTL),$$folder/$(file))"; \
	  listed=$$(echo " $(RTL_PLANT_MISSES) " | grep -c " $$plant "); \
	  check=$$(echo " $(RTL_PLANT_CHECKS) " | sed -n "s/.* $$plant:\([^ ]*\) .*/\1/p"); \
	  if $(MAKE) --no-print-directory bench-lanes8 BENCH_DIR=$$folder/bench BENCH_RTL="$$rtl" > $$folder/bench.log 2>&1; then \
	    if [ $$listed -eq 1 ]; then echo "MISS bench-plants $$plant: the bench passed with the fault, a listed miss"; \
	    elif [ -n "$$check" ] && $(MAKE) --no-print-directory $$check > $$folder/check.log 2>&1; then \
	      echo "PASS bench-plants $$plant: the bench passes it, caught by $$check"; caught=$$((caught + 1)); \
	    elif [ -n "$$check" ]; then \
	      echo "FAIL bench-plants $$plant: the bench passes it and $$check failed, see $$folder/check.log"; missed=$$((missed + 1)); \
	    else echo "FAIL bench-plants $$plant: the bench passed with the fault, see $$folder/bench.log"; missed=$$((missed + 1)); fi; \
	  elif [ $$listed -eq 1 ]; then \
	    echo "FAIL bench-plants $$plant: caught, but listed as a miss"; missed=$$((missed + 1)); \
	  elif [ -n "$$check" ]; then \
	    echo "FAIL bench-plants $$plant: caught by the bench, but listed as caught by $$check"; missed=$$((missed + 1)); \
	  elif grep -q '^FAIL test=' $$folder/bench.log; then \
	    echo "PASS bench-plants $$plant: caught by $$(sed -n 's/^FAIL test=\([a-z_]*\).*/\1/p' $$folder/bench.log | tr '\n' ' ')"; \
	    caught=$$((caught + 1)); \
	  else \
	    echo "FAIL bench-plants $$plant: the bench did not run, see $$folder/bench.log"; missed=$$((missed + 1)); \
	  fi; \
	done; \
	echo "$$caught caught, $$missed unexpected, listed misses: $(or $(RTL_PLANT_MISSES),none)$(if $(plants_checked),; left to other checks: $(strip $(plants_checked)))"; \
	[ $$missed -eq 0 ]
