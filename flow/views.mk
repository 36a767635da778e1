# ----------------------------------------------------------------------------
# views.mk: hand-off views of the routed block
# ----------------------------------------------------------------------------

# The rules here must not become the default goal of the including Makefile.
views_including_goal := $(.DEFAULT_GOAL)

VIEWS_DIR      ?= build/views
VIEWS_WORK     ?= $(VIEWS_DIR)/work
VIEWS_LOG_DIR  ?= $(VIEWS_WORK)/logs
VIEW_CORNERS   ?= slow typical fast
VIEW_MODES     := func mbist shift
VIEW_TOP       := rpe_top

# A layout with router violations gives a SPEF only while they stand in
# signoff/pending as an open item.
VIEWS_ALLOW_FAULTS ?= $(if $(shell grep -s '^route_drc[[:space:]]' signoff/pending),1,0)

.PHONY: views lef liberty spef netlist sdc views-gds

# ----------------------------------------------------------------------------
# Input stamps
# ----------------------------------------------------------------------------

# Every view is taken from the final stage, so its stamp takes in the
# finish stamp, as the layout stages take in the stage before.
VIEW_INPUTS    = $(COMMON_INPUTS) flow/views.tcl flow/timing_scenes.tcl $(PNR_DIR)/finish.stamp
LEF_INPUTS     = $(VIEW_INPUTS) scripts/check_lef_pins.py
LIBERTY_INPUTS = $(VIEW_INPUTS) $(VIEWS_WORK)/rpe_func_model.sdc $(SDC_HELPER_DIR)/sdc.tcl
SPEF_INPUTS    = $(VIEW_INPUTS)
SDC_INPUTS     = $(VIEW_INPUTS) $(SDCS) $(SDC_HELPER_DIR)/sdc.tcl

$(VIEWS_WORK)/lef.stamp: $(LEF_INPUTS) FORCE
	$(update_stamp)

$(VIEWS_WORK)/liberty.stamp: $(LIBERTY_INPUTS) FORCE
	$(update_stamp)

$(VIEWS_WORK)/spef.stamp: $(SPEF_INPUTS) FORCE
	$(update_stamp)

$(VIEWS_WORK)/sdc.stamp: $(SDC_INPUTS) FORCE
	$(update_stamp)

# One view of the layout tool, run in a session of its own
view_log = $(1)$(if $(2),_$(2)).log

define run_view
	@test -n '$(LAYOUT_TOOL)' || { echo "LAYOUT_TOOL is not set (tools/tools.mk)"; exit 1; }
	@mkdir -p $(VIEWS_DIR) $(VIEWS_LOG_DIR)
	@echo "view: $(strip $(1) $(2))"
	@start=$$(date +%s); \
	VIEW=$(1) VIEW_CORNER=$(2) VIEWS_DIR=$(VIEWS_DIR) VIEW_SDC=$(VIEWS_WORK)/rpe_func_model.sdc \
	  VIEWS_ALLOW_FAULTS=$(VIEWS_ALLOW_FAULTS) LIB_TYPICAL='$(LIB_TYPICAL)' \
	  $(LAYOUT_TOOL) flow/views.tcl > $(VIEWS_LOG_DIR)/$(view_log) 2>&1 \
	  || { tail -n 30 $(VIEWS_LOG_DIR)/$(view_log); exit 1; }; \
	echo "view: $(strip $(1) $(2)) took $$(( $$(date +%s) - start )) s"
endef

# ----------------------------------------------------------------------------
# LEF abstract
# ----------------------------------------------------------------------------

lef: $(VIEWS_DIR)/$(VIEW_TOP).lef

# The abstract must list the south pins west to east as the DEF has them.
$(VIEWS_DIR)/$(VIEW_TOP).lef: $(VIEWS_WORK)/lef.stamp | $(RESULTS_DIR)/6_final.odb
	$(call run_view,lef)
	$(PYTHON) scripts/check_lef_pins.py --def $(RESULTS_DIR)/6_final.def --lef $@ \
	  --report $(VIEWS_WORK)/lef_pins.rpt

# ----------------------------------------------------------------------------
# Liberty timing models
# ----------------------------------------------------------------------------

LIBERTY_FILES = $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(VIEW_TOP)_$(corner).lib)

liberty: $(LIBERTY_FILES)

# Functional constraints without set_driving_cell. The mode file sources the
# common file from its own folder, so both are copied.
$(VIEWS_WORK)/rpe_func_model.sdc: $(SDC_FUNC) $(SDC_COMMON)
	@mkdir -p $(@D)
	grep -v '^[[:space:]]*set_driving_cell' $(SDC_COMMON) > $(@D)/$(notdir $(SDC_COMMON))
	grep -v '^[[:space:]]*set_driving_cell' $(SDC_FUNC) > $@
	@! grep -q 'set_driving_cell' $@ $(@D)/$(notdir $(SDC_COMMON)) \
	  || { echo "set_driving_cell left in the model constraints"; exit 1; }

# Each corner is written in a session of its own. With several corners
# loaded, the fast model took the slow clock-to-output delays.
$(VIEWS_DIR)/$(VIEW_TOP)_%.lib: $(VIEWS_WORK)/liberty.stamp | $(RESULTS_DIR)/6_final.odb
	$(call run_view,liberty,$*)
	@test -s $@ || { echo "no timing model written for $*"; exit 1; }

# ----------------------------------------------------------------------------
# SPEF
# ----------------------------------------------------------------------------

SPEF_FILES = $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(VIEW_TOP)_$(corner).spef)

spef: $(SPEF_FILES)

$(VIEWS_DIR)/$(VIEW_TOP)_%.spef: $(VIEWS_WORK)/spef.stamp | $(RESULTS_DIR)/6_final.odb
	$(call run_view,spef,$*)
	@test -s $@ || { echo "no SPEF written for $*"; exit 1; }

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

netlist: $(VIEWS_DIR)/$(VIEW_TOP).v

# The final stage leaves fillers and taps out of its netlist. The copy is
# refused if any came back.
$(VIEWS_DIR)/$(VIEW_TOP).v: $(PNR_DIR)/finish.stamp | $(RESULTS_DIR)/6_final.odb
	@mkdir -p $(@D)
	@! grep -q -E '^[[:space:]]*(FILLER|TAPCELL)' $(RESULTS_DIR)/6_final.v \
	  || { echo "$(RESULTS_DIR)/6_final.v holds fill or tap cells"; exit 1; }
	cp $(RESULTS_DIR)/6_final.v $@

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

SDC_FILES = $(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/$(VIEW_TOP)_$(mode).sdc)

sdc: $(SDC_FILES)

# The mode files are read on the routed block and written back by the
# tool, with the common file and the port references resolved.
$(SDC_FILES) &: $(VIEWS_WORK)/sdc.stamp | $(RESULTS_DIR)/6_final.odb
	$(call run_view,sdc)
	@for file in $(SDC_FILES); do \
	  grep -q '^set_units -time ps' $$file && grep -q '^create_clock -name clk ' $$file \
	    || { echo "$$file lacks its units or the core clock"; exit 1; }; \
	done

# ----------------------------------------------------------------------------
# GDS and every view
# ----------------------------------------------------------------------------

views-gds: $(VIEWS_DIR)/$(VIEW_TOP).gds

$(VIEWS_DIR)/$(VIEW_TOP).gds: $(PNR_DIR)/gds.stamp | $(RESULTS_DIR)/6_final.gds
	@mkdir -p $(@D)
	cp $(RESULTS_DIR)/6_final.gds $@

views: lef liberty spef netlist sdc views-gds
	@ls -l $(VIEWS_DIR)

.DEFAULT_GOAL := $(views_including_goal)
