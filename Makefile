# ----------------------------------------------------------------------------
# Makefile: synthesis and layout of the evaluator
# ----------------------------------------------------------------------------

# Tool commands, libraries, constraints and the synthesis rule
include tools/tools.mk

NETLIST     ?= $(SYNTH_NETLIST)
PNR_DIR     ?= build/pnr
RESULTS_DIR ?= $(PNR_DIR)
REPORTS_DIR ?= $(PNR_DIR)/reports
LOG_DIR     ?= $(PNR_DIR)/logs
PYTHON      ?= python3
SDC_COMMON  ?= constraints/rpe_common.sdc

export PLATFORM_DIR TECH_LEF SC_LEFS MACRO_LEFS LIB_SLOW LIB_FAST
export NETLIST SDC_FUNC SDC_MBIST RESULTS_DIR REPORTS_DIR

.PHONY: all floorplan place check-floorplan picture clean FORCE
.DELETE_ON_ERROR:
all: place

# ----------------------------------------------------------------------------
# Input stamps
# ----------------------------------------------------------------------------

# A stamp holds the hash of a stage's inputs and is rewritten only when that
# hash changes, so stages run again on new content, never on new dates.
# A stage's hash takes in the previous stage's stamp.
define update_stamp
	@mkdir -p $(@D)
	@{ echo '$(LAYOUT_TOOL)'; cat $(filter-out FORCE,$^); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $(@F) changed"; fi
endef

define run_layout
	@test -n '$(LAYOUT_TOOL)' || { echo "LAYOUT_TOOL is not set (tools/tools.mk)"; exit 1; }
	@mkdir -p $(RESULTS_DIR) $(REPORTS_DIR) $(LOG_DIR)
	@echo "layout: $(1)"
	@$(2) $(LAYOUT_TOOL) flow/$(1).tcl > $(LOG_DIR)/$(3).log 2>&1 \
	  || { tail -n 30 $(LOG_DIR)/$(3).log; exit 1; }
endef

COMMON_INPUTS    = flow/common.tcl flow/settings.tcl
FLOORPLAN_INPUTS = $(COMMON_INPUTS) flow/floorplan.tcl flow/scan_swap.tcl flow/pdn.tcl $(NETLIST)
PLACE_INPUTS     = $(COMMON_INPUTS) flow/place.tcl flow/scan_stitch.tcl flow/report_timing.tcl \
                   $(SDC_FUNC) $(SDC_MBIST) $(SDC_COMMON) $(PNR_DIR)/floorplan.stamp
PICTURE_INPUTS   = $(COMMON_INPUTS) flow/picture.tcl $(PNR_DIR)/place.stamp

$(PNR_DIR)/floorplan.stamp: $(FLOORPLAN_INPUTS) FORCE
	$(update_stamp)

$(PNR_DIR)/place.stamp: $(PLACE_INPUTS) FORCE
	$(update_stamp)

$(PNR_DIR)/picture.stamp: $(PICTURE_INPUTS) FORCE
	$(update_stamp)

FORCE:

# ----------------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------------

floorplan: $(RESULTS_DIR)/1_floorplan.odb

$(RESULTS_DIR)/1_floorplan.odb: $(PNR_DIR)/floorplan.stamp
	$(call run_layout,floorplan,,floorplan)

place: $(RESULTS_DIR)/2_place.odb

$(RESULTS_DIR)/2_place.odb: $(PNR_DIR)/place.stamp | $(RESULTS_DIR)/1_floorplan.odb
	$(call run_layout,place,,place)
	$(call run_layout,report_timing,TIMING_STAGE=2_place TIMING_MODE=func,2_place_timing_func)
	$(call run_layout,report_timing,TIMING_STAGE=2_place TIMING_MODE=mbist,2_place_timing_mbist)

# ----------------------------------------------------------------------------
# Checks and pictures
# ----------------------------------------------------------------------------

check-floorplan: $(RESULTS_DIR)/2_place.odb
	$(PYTHON) scripts/check_floorplan.py \
	  --floorplan $(RESULTS_DIR)/1_floorplan.def \
	  --placed    $(RESULTS_DIR)/2_place.def \
	  --settings  flow/settings.tcl \
	  --lef       $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS)

# The picture script opens the viewer itself, since a viewer started with
# -gui writes no image of a layout this large.
PICTURE_TOOL = $(filter-out -gui,$(GUI_TOOL))

picture: $(PNR_DIR)/place.png

$(PNR_DIR)/place.png: $(PNR_DIR)/picture.stamp | $(RESULTS_DIR)/2_place.odb
	@test -n '$(PICTURE_TOOL)' || { echo "GUI_TOOL is not set (tools/tools.mk)"; exit 1; }
	@mkdir -p $(LOG_DIR)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(RESULTS_DIR)/2_place.def PICTURE_FILE=$@ \
	  PICTURE_RESOLUTION=0.2 $(PICTURE_TOOL) flow/picture.tcl > $(LOG_DIR)/picture.log 2>&1 \
	  || { tail -n 30 $(LOG_DIR)/picture.log; exit 1; }
	@test -s $@ || { echo "no picture written"; exit 1; }

clean:
	rm -rf $(PNR_DIR)
