# Sequential proofs of scheduler mutants

PROOF_DIR ?= build/proofs
PROOF_LANES ?= 8
PROOF_TIMEOUT ?= 600
PROOF_ENV = PROOF_DIR=$(PROOF_DIR) PROOF_LANES=$(PROOF_LANES) PROOF_TIMEOUT=$(PROOF_TIMEOUT)

.PHONY: proof-mutant105 proof-mutant105-fault

# Mutant 105 must not change any output of the scheduler
# The mutant's flip-flop holds the complement of what its readers see, so it takes the original's start
# value inverted.
proof-mutant105:
	mkdir -p $(PROOF_DIR)
	$(PROOF_ENV) tests/formal/prove_mutant.sh mutant105 equivalent \
	  --complement scheduler.candidate_clear_stored=scheduler.candidate_clear 2>&1 | tee $(PROOF_DIR)/mutant105.log

# The same job on a fault that must give a counterexample
proof-mutant105-fault:
	mkdir -p $(PROOF_DIR)
	$(PROOF_ENV) tests/formal/prove_mutant.sh mutant105_fault different 2>&1 | tee $(PROOF_DIR)/mutant105_fault.log

# Sequential proofs of the wide cache's plants (tests/plants/plant.py), escape coder against its planted copy

MERGE_PROOF_DIR ?= $(PROOF_DIR)/merge
MERGE_PROOF_ENV = PROOF_DIR=$(MERGE_PROOF_DIR) PROOF_TIMEOUT=$(PROOF_TIMEOUT)

.PHONY: proof-merge-from-hit proof-merge-from-hit-fault

# The merge from a hit must not change any output of the escape coder
proof-merge-from-hit:
	mkdir -p $(MERGE_PROOF_DIR)
	$(MERGE_PROOF_ENV) tests/formal/prove_cache_plant.sh merge_from_hit equivalent 2>&1 \
	  | tee $(MERGE_PROOF_DIR)/merge_from_hit.log

# The same harness on a stale other half-word, which must give a counterexample
proof-merge-from-hit-fault:
	mkdir -p $(MERGE_PROOF_DIR)
	$(MERGE_PROOF_ENV) tests/formal/prove_cache_plant.sh stale_half_word different 2>&1 \
	  | tee $(MERGE_PROOF_DIR)/stale_half_word.log
