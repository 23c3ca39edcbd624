# Hand-off views

BUILD_DIR ?= build/pcc

VIEWS_DIR := $(BUILD_DIR)/views
VIEWS_WORK := $(VIEWS_DIR)/work
VIEW_MODES := func shift capture
VIEW_STEP := python3 scripts/views_step.py
VIEW_STA := sta -no_splash -exit
VIEW_OPENROAD := openroad -no_splash -exit

# Project constraints of a mode: the func mode's are the build's own, and a derivative may name its own
# shift and capture files (SDC_SHIFT, SDC_CAPTURE)
# The Makefile sets SDC_FUNC after this file is read, so a prerequisite list, expanded at once, takes
# the block's file when the command line names none.
view_mode_sdc = $(or $(if $(filter shift,$(1)),$(SDC_SHIFT)),$(if $(filter capture,$(1)),$(SDC_CAPTURE)),constraints/$(1).sdc)
view_project_sdc = $(if $(filter func,$(1)),$(or $(SDC_FUNC),constraints/func.sdc),$(call view_mode_sdc,$(1)))

# Die outline that the layout settings name, L or rectangle
VIEW_OUTLINE = $(if $(shell grep '^set outline_shape rectangle' $(or $(FLOW_SETTINGS),flow/settings.tcl)),rectangle,L)

.PHONY: views views-faults

# Every view, each read back once by the tool that takes it
VIEW_CHECKS := gds lef netlist liberty $(foreach mode,$(VIEW_MODES),sdc_$(mode)_SS sdc_$(mode)_FF)
views: $(foreach check,$(VIEW_CHECKS),$(VIEWS_WORK)/check_$(check).txt) scripts/views_manifest.py
	@cat $(filter %.txt,$^)
	python3 scripts/views_manifest.py $(VIEWS_DIR) $(VIEW_OUTLINE)
	@echo "views: step times"; cat $(VIEWS_WORK)/*.time
	@echo "views: every read-back passed; the views are in $(VIEWS_DIR)"

# Timing views, abstract, netlist and SPEF from the final database
# The two corners run side by side at two threads each.
VIEW_LAYOUT_FILES := $(VIEWS_DIR)/pcc_SS.lib $(VIEWS_DIR)/pcc_FF.lib $(VIEWS_DIR)/pcc.v \
  $(VIEWS_WORK)/pcc_abstract.lef $(VIEWS_WORK)/ports.txt $(VIEWS_WORK)/spares.txt $(VIEWS_WORK)/renamed_nets.txt
$(VIEW_LAYOUT_FILES): THREADS = 2
$(VIEW_LAYOUT_FILES) &: $(BUILD_DIR)/9_final.odb flow/views.tcl flow/settings.tcl $(FLOW_SETTINGS) \
  $(call view_project_sdc,func)
	mkdir -p $(VIEWS_WORK)
	VIEW_CORNER=SS $(VIEW_STEP) layout_SS $(VIEWS_WORK)/layout_SS.log --tool layout -- $(LAYOUT) flow/views.tcl & slow=$$!; \
	VIEW_CORNER=FF $(VIEW_STEP) layout_FF $(VIEWS_WORK)/layout_FF.log --tool layout -- $(LAYOUT) flow/views.tcl & fast=$$!; \
	status=0; wait $$slow || status=1; wait $$fast || status=1; exit $$status

# Wires of the final stage, under the hand-off netlist's names
$(VIEWS_DIR)/pcc_SS.spef $(VIEWS_DIR)/pcc_FF.spef &: $(BUILD_DIR)/9_final.spef $(VIEWS_WORK)/renamed_nets.txt \
  scripts/views_spef.py
	$(VIEW_STEP) spef $(VIEWS_WORK)/spef.log --tool python -- python3 scripts/views_spef.py $(BUILD_DIR)/9_final.spef \
	  $(VIEWS_WORK)/renamed_nets.txt $(VIEWS_DIR)/pcc_SS.spef $(VIEWS_DIR)/pcc_FF.spef

# Abstract cut to the outline (an L loses its notch, a rectangle keeps all), and the technology view that
# carries its OVERLAP layer
$(VIEWS_DIR)/pcc.lef $(VIEWS_DIR)/asap7_tech_overlap.lef &: $(VIEWS_WORK)/pcc_abstract.lef scripts/lef_outline.py
	$(VIEW_STEP) lef_outline $(VIEWS_WORK)/lef_outline.log --tool python -- python3 scripts/lef_outline.py \
	  $(VIEWS_WORK)/pcc_abstract.lef $(BUILD_DIR)/9_final.def $(TECH_LEF) $(VIEWS_DIR)/pcc.lef $(VIEWS_DIR)/asap7_tech_overlap.lef

# Merged stream, as the gds stage wrote it
$(VIEWS_DIR)/pcc.gds: $(BUILD_DIR)/9_final.gds
	mkdir -p $(VIEWS_DIR)
	cp $< $@

# Read-backs
VIEW_GDS_CHECK = env VIEWS_GDS=$(1) VIEWS_DEF=$(BUILD_DIR)/9_final.def $(KLAYOUT) -zz -r scripts/views_gds_check.py
$(VIEWS_WORK)/check_gds.txt: $(VIEWS_DIR)/pcc.gds scripts/views_gds_check.py
	$(VIEW_STEP) check_gds $(VIEWS_WORK)/check_gds.log --tool klayout --pass-file $@ -- \
	  $(call VIEW_GDS_CHECK,$(VIEWS_DIR)/pcc.gds)

VIEW_LEF_CHECK = env VIEWS_TECH_LEF=$(VIEWS_DIR)/asap7_tech_overlap.lef VIEWS_LEF=$(1) VIEWS_DEF=$(BUILD_DIR)/9_final.def \
  VIEWS_PORTS=$(VIEWS_WORK)/ports.txt VIEWS_PINS=$(2) $(VIEW_OPENROAD) scripts/views_lef_check.tcl
$(VIEWS_WORK)/check_lef.txt: $(VIEWS_DIR)/pcc.lef $(VIEWS_DIR)/asap7_tech_overlap.lef $(VIEWS_WORK)/ports.txt \
  scripts/views_lef_check.tcl
	$(VIEW_STEP) check_lef $(VIEWS_WORK)/check_lef.log --tool openroad --pass-file $@ -- \
	  $(call VIEW_LEF_CHECK,$(VIEWS_DIR)/pcc.lef,$(VIEWS_DIR)/pcc_pins.txt)

VIEW_NETLIST_CHECK = env VIEWS_NETLIST=$(1) VIEWS_SPEFS="$(2)" \
  VIEWS_PORTS=$(VIEWS_WORK)/ports.txt VIEWS_SPARES=$(VIEWS_WORK)/spares.txt $(VIEW_STA) scripts/views_netlist_check.tcl
$(VIEWS_WORK)/check_netlist.txt: $(VIEWS_DIR)/pcc.v $(VIEWS_DIR)/pcc_SS.spef $(VIEWS_DIR)/pcc_FF.spef \
  $(VIEWS_WORK)/ports.txt $(VIEWS_WORK)/spares.txt scripts/views_netlist_check.tcl
	$(VIEW_STEP) check_netlist $(VIEWS_WORK)/check_netlist.log --tool sta --pass-file $@ -- \
	  $(call VIEW_NETLIST_CHECK,$(VIEWS_DIR)/pcc.v,$(VIEWS_DIR)/pcc_SS.spef $(VIEWS_DIR)/pcc_FF.spef)

VIEW_LIBERTY_CHECK = env VIEWS_LIBERTY="$(1)" VIEWS_PORTS=$(VIEWS_WORK)/ports.txt \
  VIEWS_REFERENCES="$(VIEWS_WORK)/func_SS_reference.txt $(VIEWS_WORK)/func_FF_reference.txt" \
  $(VIEW_STA) scripts/views_liberty_check.tcl
$(VIEWS_WORK)/check_liberty.txt: $(VIEWS_DIR)/pcc_SS.lib $(VIEWS_DIR)/pcc_FF.lib $(VIEWS_WORK)/ports.txt \
  $(VIEWS_WORK)/func_SS_reference.txt $(VIEWS_WORK)/func_FF_reference.txt scripts/views_liberty_check.tcl
	$(VIEW_STEP) check_liberty $(VIEWS_WORK)/check_liberty.log --tool sta --pass-file $@ -- \
	  $(call VIEW_LIBERTY_CHECK,$(VIEWS_DIR)/pcc_SS.lib $(VIEWS_DIR)/pcc_FF.lib)

# Stand-alone constraints, one a mode and corner
# Each is written in a timer session on the final netlist and wires with the project's constraints, and
# read back in a fresh one that must give the same slacks. The two corners of a mode run side by side.
view_sdc_session = env VIEWS_ROLE=$(1) VIEWS_MODE=$(2) VIEWS_CORNER=$(3) VIEWS_NETLIST=$(VIEWS_DIR)/pcc.v \
  VIEWS_SPEF=$(VIEWS_DIR)/pcc_$(3).spef VIEWS_PROJECT_SDC=$(call view_project_sdc,$(2)) \
  VIEWS_SDC=$(if $(4),$(4),$(VIEWS_DIR)/pcc_$(2)_$(3).sdc) VIEWS_REFERENCE=$(VIEWS_WORK)/$(2)_$(3)_reference.txt \
  VIEWS_SRAM_ARCS=$(if $(filter func_SS,$(2)_$(3)),$(VIEWS_DIR)/pcc_sram_arcs.txt) \
  $(VIEW_STA) scripts/handoff_sdc.tcl

define view_sdc_rules
$(VIEWS_DIR)/pcc_$(1)_SS.sdc $(VIEWS_DIR)/pcc_$(1)_FF.sdc $(VIEWS_WORK)/$(1)_SS_reference.txt \
  $(VIEWS_WORK)/$(1)_FF_reference.txt $(if $(filter func,$(1)),$(VIEWS_DIR)/pcc_sram_arcs.txt) &: \
  $(call view_project_sdc,$(1)) $(VIEWS_DIR)/pcc.v $(VIEWS_DIR)/pcc_SS.spef $(VIEWS_DIR)/pcc_FF.spef scripts/handoff_sdc.tcl
	$(VIEW_STEP) handoff_$(1)_SS $(VIEWS_WORK)/handoff_$(1)_SS.log --tool sta -- \
	  $$(call view_sdc_session,write,$(1),SS) & slow=$$$$!; \
	$(VIEW_STEP) handoff_$(1)_FF $(VIEWS_WORK)/handoff_$(1)_FF.log --tool sta -- \
	  $$(call view_sdc_session,write,$(1),FF) & fast=$$$$!; \
	status=0; wait $$$$slow || status=1; wait $$$$fast || status=1; exit $$$$status

$(VIEWS_WORK)/check_sdc_$(1)_SS.txt $(VIEWS_WORK)/check_sdc_$(1)_FF.txt &: $(VIEWS_DIR)/pcc_$(1)_SS.sdc \
  $(VIEWS_DIR)/pcc_$(1)_FF.sdc $(VIEWS_WORK)/$(1)_SS_reference.txt $(VIEWS_WORK)/$(1)_FF_reference.txt \
  scripts/handoff_sdc.tcl
	$(VIEW_STEP) check_sdc_$(1)_SS $(VIEWS_WORK)/check_sdc_$(1)_SS.log --tool sta \
	  --pass-file $(VIEWS_WORK)/check_sdc_$(1)_SS.txt -- $$(call view_sdc_session,check,$(1),SS) & slow=$$$$!; \
	$(VIEW_STEP) check_sdc_$(1)_FF $(VIEWS_WORK)/check_sdc_$(1)_FF.log --tool sta \
	  --pass-file $(VIEWS_WORK)/check_sdc_$(1)_FF.txt -- $$(call view_sdc_session,check,$(1),FF) & fast=$$$$!; \
	status=0; wait $$$$slow || status=1; wait $$$$fast || status=1; exit $$$$status
endef
$(foreach mode,$(VIEW_MODES),$(eval $(call view_sdc_rules,$(mode))))

# Planted faults, each of which its read-back must catch
VIEW_FAULTS := $(VIEWS_WORK)/faults

# Outline faults
# An L's abstract gets a pin in its notch, and the uncut abstract is its obstruction fault. A rectangle
# has nothing to cut, so its abstract gets a pin and a stretched obstruction beyond the die instead.
define view_lef_faults_L
	python3 scripts/views_plant.py lef-pin $(VIEWS_DIR)/pcc.lef $(BUILD_DIR)/9_final.def $(VIEW_FAULTS)/pin_in_notch.lef
	$(VIEW_STEP) fault_lef_pin $(VIEW_FAULTS)/lef_pin.log --tool openroad --expect-fail "FAIL pin .* in the notch" -- \
	  $(call VIEW_LEF_CHECK,$(VIEW_FAULTS)/pin_in_notch.lef,$(VIEW_FAULTS)/pins.txt)
	$(VIEW_STEP) fault_lef_obstruction $(VIEW_FAULTS)/lef_obstruction.log --tool openroad \
	  --expect-fail "FAIL obstruction .* into the notch" -- $(call VIEW_LEF_CHECK,$(VIEWS_WORK)/pcc_abstract.lef,$(VIEW_FAULTS)/pins.txt)
endef
define view_lef_faults_rectangle
	python3 scripts/views_plant.py lef-pin $(VIEWS_DIR)/pcc.lef $(BUILD_DIR)/9_final.def $(VIEW_FAULTS)/pin_outside_die.lef
	$(VIEW_STEP) fault_lef_pin $(VIEW_FAULTS)/lef_pin.log --tool openroad --expect-fail "FAIL pin .* outside the die" -- \
	  $(call VIEW_LEF_CHECK,$(VIEW_FAULTS)/pin_outside_die.lef,$(VIEW_FAULTS)/pins.txt)
	python3 scripts/views_plant.py lef-obstruction $(VIEWS_DIR)/pcc.lef $(BUILD_DIR)/9_final.def \
	  $(VIEW_FAULTS)/obstruction_outside_die.lef
	$(VIEW_STEP) fault_lef_obstruction $(VIEW_FAULTS)/lef_obstruction.log --tool openroad \
	  --expect-fail "FAIL obstruction .* beyond the die" -- \
	  $(call VIEW_LEF_CHECK,$(VIEW_FAULTS)/obstruction_outside_die.lef,$(VIEW_FAULTS)/pins.txt)
endef
VIEW_GDS_FAULT_L := FAIL [1-9]\d* shapes inside the notch
VIEW_GDS_FAULT_rectangle := FAIL [1-9]\d* shapes outside the die

views-faults: $(foreach check,$(VIEW_CHECKS),$(VIEWS_WORK)/check_$(check).txt)
	mkdir -p $(VIEW_FAULTS)
	@echo "views-faults: outline faults of $(if $(filter L,$(VIEW_OUTLINE)),an L,a rectangle)"
	$(view_lef_faults_$(VIEW_OUTLINE))
	python3 scripts/views_plant.py sdc-delay $(VIEWS_DIR)/pcc_func_SS.sdc syn_ready 100 $(VIEW_FAULTS)/pcc_func_SS.sdc
	$(VIEW_STEP) fault_sdc_delay $(VIEW_FAULTS)/sdc_delay.log --tool sta --expect-fail "FAIL port syn_ready setup" -- \
	  $(call view_sdc_session,check,func,SS,$(VIEW_FAULTS)/pcc_func_SS.sdc)
	python3 scripts/views_plant.py liberty-check $(VIEWS_DIR)/pcc_SS.lib pix_valid setup_rising $(VIEW_FAULTS)/pcc_SS.lib
	$(VIEW_STEP) fault_liberty $(VIEW_FAULTS)/liberty.log --tool sta --expect-fail "FAIL pcc_SS: pix_valid" -- \
	  $(call VIEW_LIBERTY_CHECK,$(VIEW_FAULTS)/pcc_SS.lib)
	python3 scripts/views_plant.py netlist $(VIEWS_DIR)/pcc.v $(VIEWS_DIR)/pcc_SS.spef $(VIEW_FAULTS)/pcc.v $(VIEW_FAULTS)/pcc.spef
	$(VIEW_STEP) fault_netlist $(VIEW_FAULTS)/netlist.log --tool sta --expect-fail "FAIL \d+ spare cells" \
	  --expect-fail "FAIL pcc.spef: .* [1-9]\d* drivers with loads lack one" -- \
	  $(call VIEW_NETLIST_CHECK,$(VIEW_FAULTS)/pcc.v,$(VIEW_FAULTS)/pcc.spef)
	python3 scripts/views_plant.py gds $(VIEWS_DIR)/pcc.gds $(BUILD_DIR)/9_final.def $(VIEW_FAULTS)/pcc.gds
	$(VIEW_STEP) fault_gds $(VIEW_FAULTS)/gds.log --tool klayout --expect-fail "$(VIEW_GDS_FAULT_$(VIEW_OUTLINE))" -- \
	  $(call VIEW_GDS_CHECK,$(VIEW_FAULTS)/pcc.gds)
	@echo "views-faults: every planted fault failed its read-back"

# Copies of the text views that a parent integrates
# The tools' stamp lines go, and a first line marks each copy as generated. Each release commits all of
# them but the netlist, which a parent takes from the release folder. GDS and SPEF stay build outputs.
VIEWS_RELEASE := $(VIEWS_DIR)/release
VIEW_RELEASE_FILES := pcc.lef pcc_SS.lib pcc_FF.lib pcc.v $(foreach mode,$(VIEW_MODES),pcc_$(mode)_SS.sdc pcc_$(mode)_FF.sdc)
VIEW_COMMITTED_FILES := $(filter-out pcc.v,$(VIEW_RELEASE_FILES))
VIEW_MARK := Generated by make views from the final layout; edit the sources, not this file
.PHONY: views-release views-commit
views-release: views
	rm -rf $(VIEWS_RELEASE)
	mkdir -p $(VIEWS_RELEASE)
	@for file in $(VIEW_RELEASE_FILES); do \
	  case $$file in \
	    *.lib) mark="/* $(VIEW_MARK) */" ;; \
	    *.v) mark="// $(VIEW_MARK)" ;; \
	    *) mark="# $(VIEW_MARK)" ;; \
	  esac; \
	  { echo "$$mark"; grep -v 'generated-by:' $(VIEWS_DIR)/$$file; } > $(VIEWS_RELEASE)/$$file || exit 1; \
	  echo "views-release: $(VIEWS_RELEASE)/$$file"; \
	done

VIEWS_COMMITTED ?= views
views-commit: views-release
	mkdir -p $(VIEWS_COMMITTED)
	cp $(addprefix $(VIEWS_RELEASE)/,$(VIEW_COMMITTED_FILES)) $(VIEWS_COMMITTED)/
