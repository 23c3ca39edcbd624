# Paired equivalence of every level's final netlist

EQUIV_PAIRED_LEVELS := eco1 r2 r3 l4 m5 a6

# Planted faults that the paired job leaves undecided on every level, listed in the README as open
# A fault breaks its register's pair, which the checker takes for a relation too weak rather than a
# difference, and its search from power-up does not reach an output through the two to six register
# stages behind these registers.
EQUIV_PAIRED_MISSES := distance divider escape

# Releases 1.1 and 2.0 from their design files in this checkout
# Their staged trees hold the make files of the day they were staged, and staging them again writes their
# sources anew, which would leave their layouts older than their RTL. These jobs therefore run here, on the
# release's RTL, defines and macros as its design file names them and on the netlist in its build folder.
paired_field = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(1)")).get("$(2)") or []))')
PAIRED_MAKE = env $(addprefix -u ,$(BUILD_VARIABLES)) $(MAKE) --no-print-directory
ECO1_PAIRED_VARS = BUILD_DIR=$(ECO_DIR) RTL_FILES="$(call paired_field,release_1_1/design.json,files)" \
  RTL_DEFINES="$(call paired_field,release_1_1/design.json,defines)" \
  MACROS="$(call paired_field,release_1_1/design.json,macros)" EQUIV_PAIRED_LEVEL=pcc_eco1
R2_PAIRED_VARS = BUILD_DIR=$(R2_DIR) RTL_FILES="$(call paired_field,release_2_0/design.json,files)" \
  RTL_DEFINES="$(call paired_field,release_2_0/design.json,defines)" \
  MACROS="$(call paired_field,release_2_0/design.json,macros)" EQUIV_PAIRED_LEVEL=pcc_r2
R3_PAIRED_VARS = BUILD_DIR=$(R3_DIR) EQUIV_PAIRED_LEVEL=pcc_r3

# The derivatives with their own variables
.PHONY: eco1-equiv-paired eco1-equiv-paired-faults r2-equiv-paired r2-equiv-paired-faults r3-equiv-paired \
  r3-equiv-paired-faults l4-equiv-paired l4-equiv-paired-faults m5-equiv-paired m5-equiv-paired-faults \
  a6-equiv-paired a6-equiv-paired-faults
eco1-equiv-paired% r2-equiv-paired% r3-equiv-paired%: MAKEOVERRIDES := $(L4_OVERRIDES)

eco1-equiv-paired eco1-equiv-paired-faults: eco1-%:
	$(PAIRED_MAKE) $(ECO1_PAIRED_VARS) $*

r2-equiv-paired r2-equiv-paired-faults: r2-%:
	$(PAIRED_MAKE) $(R2_PAIRED_VARS) $*

r3-equiv-paired r3-equiv-paired-faults: r3-%:
	$(PAIRED_MAKE) $(R3_PAIRED_VARS) $*

l4-equiv-paired l4-equiv-paired-faults: l4-%:
	$(L4_MAKE) EQUIV_PAIRED_LEVEL=pcc_l4 $*

m5-equiv-paired m5-equiv-paired-faults: m5-%:
	$(M5_MAKE) EQUIV_PAIRED_LEVEL=pcc_m5 $*

a6-equiv-paired a6-equiv-paired-faults: a6-%:
	$(A6_MAKE) EQUIV_PAIRED_LEVEL=pcc_a6 $*

# Every level, side by side under make -j
.PHONY: equiv-paired-all equiv-paired-faults-all
equiv-paired-all: $(EQUIV_PAIRED_LEVELS:%=%-equiv-paired)
	@echo "equiv-paired-all: PASS the clean final netlists of $(EQUIV_PAIRED_LEVELS:%=pcc_%)"

equiv-paired-faults-all: $(EQUIV_PAIRED_LEVELS:%=%-equiv-paired-faults)
	@echo "equiv-paired-faults-all: PASS every planted fault of $(EQUIV_PAIRED_LEVELS:%=pcc_%) found but the listed misses ($(EQUIV_PAIRED_MISSES))"

# Both, three jobs at a time, as CI and make signoff run them
EQUIV_PAIRED_JOBS ?= 3
.PHONY: equiv-paired-checks
equiv-paired-checks:
	$(MAKE) --no-print-directory -j$(EQUIV_PAIRED_JOBS) equiv-paired-all equiv-paired-faults-all
