# Layout metrics

BUILD_DIR ?= build/pcc
METRICS_DIR ?= build/metrics
METRICS_DEF ?= $(BUILD_DIR)/9_final.def
METRICS_SPEF ?= $(BUILD_DIR)/9_final.spef
METRICS_SDCS ?= constraints/func.sdc constraints/shift.sdc constraints/capture.sdc
TYPICAL_LIBS ?= $(call corner_libs,TT)
export TYPICAL_LIBS METRICS_SPEF METRICS_SDCS

# One session per corner and mode, two at a time with two threads each
# Corners are never mixed in one session, since the timer then mixes their clock latencies.
METRICS_SESSIONS := layout $(foreach corner,SS TT FF,$(foreach mode,func shift capture,$(corner)-$(mode)))
METRICS_LOGS := $(foreach session,$(METRICS_SESSIONS),$(METRICS_DIR)/$(session).log)
METRICS_RUN = METRICS_THREADS=2 openroad -no_splash -exit scripts/metrics.tcl

.PHONY: metrics metrics-fault

# Measure the final layout, then count the verdicts of every session
metrics:
	@mkdir -p $(METRICS_DIR)
	@rm -f $(METRICS_LOGS)
	@$(MAKE) --no-print-directory -j2 $(METRICS_LOGS)
	@passed=$$(cat $(METRICS_LOGS) 2>/dev/null | grep -c '^PASS' || true); \
	  failed=$$(cat $(METRICS_LOGS) 2>/dev/null | grep -c '^FAIL' || true); \
	  grep -h '^FAIL' $(METRICS_LOGS) /dev/null 2>/dev/null || true; \
	  for log in $(METRICS_LOGS); do \
	    if ! grep -q '^[0-9]* passed, [0-9]* failed$$' $$log 2>/dev/null; then \
	      echo "FAIL $$(basename $$log .log): the session stopped before its verdicts"; failed=$$((failed + 1)); \
	    fi; \
	  done; \
	  echo "$$passed passed, $$failed failed"; \
	  test $$failed -eq 0

# Run one session, and print its verdicts when it ends
# A session exits 1 on a failed check, which must not stop the others, so the verdicts are counted above.
$(METRICS_DIR)/layout.log:
	@echo "Measuring utilization, threshold flavours and clock gating of $(METRICS_DEF)"
	@METRICS_CHECKS=layout METRICS_CORNER=SS METRICS_DEF=$(METRICS_DEF) $(METRICS_RUN) > $@ 2>&1 || true
	@grep -E '^(PASS|FAIL|  )' $@ || echo "layout: no verdicts, see $@"

$(METRICS_DIR)/%.log:
	@echo "Measuring the clock trees at $(firstword $(subst -, ,$*)) in $(lastword $(subst -, ,$*)) mode"
	@METRICS_CHECKS=clock METRICS_CORNER=$(firstword $(subst -, ,$*)) METRICS_MODE=$(lastword $(subst -, ,$*)) \
	  METRICS_DEF=$(METRICS_DEF) $(METRICS_RUN) > $@ 2>&1 || true
	@grep -E '^(PASS|FAIL|slack|  )' $@ || echo "$*: no verdicts, see $@"

# Plant faults in copies of the inputs, each of which the metrics must fail
# The slew limit of 5 ps lies far below any clock edge of the kit, so the clock-slew check must trip on it.
METRICS_FAULT_DIR := $(METRICS_DIR)/fault
metrics-fault:
	@mkdir -p $(METRICS_FAULT_DIR)
	@echo "Swapping every RVT and LVT cell for its SLVT twin in a copy of $(METRICS_DEF)"
	@sed -E 's/(_ASAP7_75t_)(R|L) /\1SL /' $(METRICS_DEF) > $(METRICS_FAULT_DIR)/slvt.def
	@echo "Adding a 5 ps clock-path slew limit to copies of $(METRICS_SDCS)"
	@for sdc in $(METRICS_SDCS); do \
	  { cat $$sdc; echo "set_max_transition 5 -clock_path [all_clocks]"; } > $(METRICS_FAULT_DIR)/$$(basename $$sdc); \
	done
	@(METRICS_CHECKS=layout METRICS_CORNER=SS METRICS_DEF=$(METRICS_FAULT_DIR)/slvt.def $(METRICS_RUN) \
	    > $(METRICS_FAULT_DIR)/slvt.log 2>&1; echo $$? > $(METRICS_FAULT_DIR)/slvt.status) & \
	  (METRICS_CHECKS=clock METRICS_CORNER=FF METRICS_MODE=func METRICS_DEF=$(METRICS_DEF) \
	    METRICS_SDCS="$(addprefix $(METRICS_FAULT_DIR)/,$(notdir $(METRICS_SDCS)))" $(METRICS_RUN) \
	    > $(METRICS_FAULT_DIR)/slew.log 2>&1; echo $$? > $(METRICS_FAULT_DIR)/slew.status); \
	  wait
	@missed=0; \
	  for fault in slvt:slvt-share slew:clock-slew; do \
	    name=$${fault%%:*}; check=$${fault#*:}; \
	    grep -E '^(PASS|FAIL) ' $(METRICS_FAULT_DIR)/$$name.log; \
	    if [ "$$(cat $(METRICS_FAULT_DIR)/$$name.status)" != 0 ] && grep -q "^FAIL $$check" $(METRICS_FAULT_DIR)/$$name.log; then \
	      echo "metrics-fault: $$check failed the $$name copy, as it must"; \
	    else \
	      echo "metrics-fault: $$check passed the $$name copy"; missed=$$((missed + 1)); \
	    fi; \
	  done; \
	  test $$missed -eq 0
