# Area recovery in the lanes: plants through the locked bench, and the lane proof against release 2.0

A6_VERIFY_DIR ?= build/a6_verify
A6_PROOF_TIMEOUT ?= 600
A6_PROOF_ENV = PROOF_DIR=$(A6_VERIFY_DIR) PROOF_LANES=8 PROOF_TIMEOUT=$(A6_PROOF_TIMEOUT)

# Plants of the shared copies and the operand isolation, run through the locked bench with the level's define
A6_PLANTS := a6_open_isolation a6_isolation_next_entry a6_live_unregistered a6_copy_parity a6_shared_from_next \
  a6_shared_next_entry

# Plants that the bench passes. An open isolation changes only the power, which proof-a6-open-isolation
# shows.
A6_PLANT_MISSES := a6_open_isolation

.PHONY: a6-plants proof-a6-lanes proof-a6-lanes-fault proof-a6-open-isolation
a6-plants:
	$(MAKE) --no-print-directory bench-plants BENCH_DESIGN=$(A6_DESIGN) PLANTS_DIR=$(A6_VERIFY_DIR)/plants \
	  RTL_PLANTS="$(A6_PLANTS)" RTL_PLANT_MISSES="$(A6_PLANT_MISSES)"

# A copy group of the area define must match release 2.0's lanes on every output the engine reads
proof-a6-lanes:
	mkdir -p $(A6_VERIFY_DIR)
	$(A6_PROOF_ENV) tests/formal/prove_a6_lanes.sh lanes proved 2>&1 | tee $(A6_VERIFY_DIR)/lanes.log

# The same proof on plants, each of which must end in a counterexample: two in the changed lane logic, one in
# the argmin behind the lanes' outputs, one in the scheduler's enables and one in the distance logic, which
# the lane tasks cut and the function task covers
A6_PROOF_FAULTS := a6_live_unregistered a6_shared_next_entry a6_argmin_ties a6_distance_from_source \
  a6_distance_carry

proof-a6-lanes-fault:
	mkdir -p $(A6_VERIFY_DIR)
	for plant in $(A6_PROOF_FAULTS); do \
	  $(A6_PROOF_ENV) tests/formal/prove_a6_lanes.sh $${plant#a6_} refuted $$plant 2>&1 \
	    | tee $(A6_VERIFY_DIR)/$${plant#a6_}.log || exit 1; \
	done

# The bench's listed miss, proved to leave the lanes' outputs as they are
proof-a6-open-isolation:
	mkdir -p $(A6_VERIFY_DIR)
	$(A6_PROOF_ENV) tests/formal/prove_a6_lanes.sh open_isolation proved a6_open_isolation 2>&1 \
	  | tee $(A6_VERIFY_DIR)/open_isolation.log
