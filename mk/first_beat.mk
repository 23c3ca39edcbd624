# Proofs of the first beat's entry flags

FIRST_BEAT_DIR ?= build/first_beat
FIRST_BEAT_TIMEOUT ?= 300
FIRST_BEAT_ENV = PROOF_DIR=$(FIRST_BEAT_DIR) PROOF_TIMEOUT=$(FIRST_BEAT_TIMEOUT)

# Proofs, each NAME:LANES:PLANT
# The distance plant reads the palette flags where the design reads the pass's entries, which the proof
# shows equal on every first beat. A drop one cycle late still lands before the chain's next first
# beat, and so does a drop with the new colors at four lanes, where a slot is 16 cycles.
FIRST_BEAT_PROOFS := first_beat_l8:8: first_beat_l4:4: \
  distance_from_source_l8:8:a6_distance_from_source distance_from_source_l4:4:a6_distance_from_source \
  drop_one_late_l8:8:first_beat_drop_one_late drop_one_late_l4:4:first_beat_drop_one_late \
  drop_with_colors_l4:4:first_beat_drop_with_colors

# Refutations, each of which must end in a counterexample
# A drop with the new colors reaches the chain's next first beat only at eight lanes, so the late seed
# stands in at four.
FIRST_BEAT_FAULTS := drop_with_colors_l8:8:first_beat_drop_with_colors seed_two_late_l8:8:first_beat_seed_two_late \
  seed_two_late_l4:4:first_beat_seed_two_late

define first_beat_run
	@mkdir -p $(FIRST_BEAT_DIR); start=$$SECONDS; passed=0; failed=0; \
	for entry in $(2); do \
	  IFS=: read -r name lanes plant <<< "$$entry"; \
	  if $(FIRST_BEAT_ENV) tests/formal/prove_first_beat.sh $$name $(3) $$lanes $$plant 2>&1 \
	    | tee $(FIRST_BEAT_DIR)/$$name.log; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	verdict=PASS; [ $$failed -eq 0 ] || verdict=FAIL; \
	echo "$$verdict $(1): $$passed of $$((passed + failed)) $(3) as expected, $$((SECONDS - start)) s"; \
	[ $$failed -eq 0 ]
endef

.PHONY: proof-first-beat proof-first-beat-fault
proof-first-beat:
	$(call first_beat_run,proof-first-beat,$(FIRST_BEAT_PROOFS),proved)

proof-first-beat-fault:
	$(call first_beat_run,proof-first-beat-fault,$(FIRST_BEAT_FAULTS),refuted)
