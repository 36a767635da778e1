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
KLAYOUT     ?= klayout
SDC_COMMON  ?= constraints/rpe_common.sdc
SDCS         = $(SDC_FUNC) $(SDC_MBIST) $(SDC_SHIFT) $(SDC_COMMON)

# Cell layouts for the GDS merge. The SRAMs have none and are streamed as
# empty cells, which sign-off reads as black boxes from their LEF.
GDS_TECH     ?= $(PLATFORM_DIR)/KLayout/asap7.lyt
CELL_GDS     ?= $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_NO_CELLS ?= fakeram.*

export PLATFORM_DIR TECH_LEF SC_LEFS MACRO_LEFS LIB_SLOW LIB_FAST LIB_TYPICAL
export NETLIST SDC_FUNC SDC_MBIST SDC_SHIFT RESULTS_DIR REPORTS_DIR

.PHONY: all ci census signoff check-targets check-timing clock-slew power-estimate check-power-goal flow floorplan place cts route eco finish gds clock-check \
        clock-check-routed layout-script check-floorplan check-sram-stripes picture picture-routed \
        clean FORCE
.DELETE_ON_ERROR:
all: place

# Every stage to the GDS, then the clock checks after the tree and routing
flow: gds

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

COMMON_INPUTS    = flow/common.tcl flow/settings.tcl $(LAYOUT_HOOKS)
FLOORPLAN_INPUTS = $(COMMON_INPUTS) flow/floorplan.tcl flow/scan_swap.tcl flow/pdn.tcl $(NETLIST)
PLACE_INPUTS     = $(COMMON_INPUTS) flow/place.tcl flow/scan_stitch.tcl flow/report_timing.tcl \
                   $(SDC_FUNC) $(SDC_MBIST) $(SDC_COMMON) $(PNR_DIR)/floorplan.stamp
PICTURE_INPUTS   = $(COMMON_INPUTS) flow/picture.tcl $(PNR_DIR)/place.stamp
CTS_INPUTS       = $(COMMON_INPUTS) flow/cts.tcl flow/gate_copies.tcl flow/scan_restitch.tcl \
                   flow/timing_scenes.tcl $(SDCS) \
                   $(PNR_DIR)/place.stamp
GRT_INPUTS       = $(COMMON_INPUTS) flow/grt.tcl flow/timing_scenes.tcl $(SDCS) \
                   $(PNR_DIR)/cts.stamp
DRT_INPUTS       = $(COMMON_INPUTS) flow/drt.tcl flow/timing_scenes.tcl $(SDCS) \
                   $(PNR_DIR)/grt.stamp
ECO_INPUTS       = $(COMMON_INPUTS) flow/eco.tcl flow/timing_scenes.tcl $(SDCS) \
                   $(PNR_DIR)/drt.stamp
FINISH_INPUTS    = $(COMMON_INPUTS) flow/finish.tcl flow/pin_ends.tcl $(PNR_DIR)/eco.stamp
GDS_INPUTS       = flow/gds.py $(PNR_DIR)/finish.stamp
CLOCK_INPUTS     = $(COMMON_INPUTS) scripts/clock_report.tcl flow/timing_scenes.tcl $(SDCS)

$(PNR_DIR)/floorplan.stamp: $(FLOORPLAN_INPUTS) FORCE
	$(update_stamp)

$(PNR_DIR)/place.stamp: $(PLACE_INPUTS) FORCE
	$(update_stamp)

$(PNR_DIR)/picture.stamp: $(PICTURE_INPUTS) FORCE
	$(update_stamp)

$(PNR_DIR)/cts.stamp: $(CTS_INPUTS) FORCE
	$(update_stamp)

$(PNR_DIR)/grt.stamp: $(GRT_INPUTS) FORCE
	$(update_stamp)

$(PNR_DIR)/drt.stamp: $(DRT_INPUTS) FORCE
	$(update_stamp)

$(PNR_DIR)/eco.stamp: $(ECO_INPUTS) FORCE
	$(update_stamp)

$(PNR_DIR)/finish.stamp: $(FINISH_INPUTS) FORCE
	$(update_stamp)

$(PNR_DIR)/gds.stamp: $(GDS_INPUTS) FORCE
	$(update_stamp)

$(PNR_DIR)/clock_3_cts.stamp: $(CLOCK_INPUTS) $(PNR_DIR)/cts.stamp FORCE
	$(update_stamp)

$(PNR_DIR)/clock_5_eco.stamp: $(CLOCK_INPUTS) $(PNR_DIR)/eco.stamp FORCE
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

cts: $(RESULTS_DIR)/3_cts.odb

$(RESULTS_DIR)/3_cts.odb: $(PNR_DIR)/cts.stamp | $(RESULTS_DIR)/2_place.odb
	$(call run_layout,cts,,cts)

route: $(RESULTS_DIR)/5_route.odb

$(RESULTS_DIR)/4_groute.odb: $(PNR_DIR)/grt.stamp | $(RESULTS_DIR)/3_cts.odb
	$(call run_layout,grt,,grt)

$(RESULTS_DIR)/5_route.odb: $(PNR_DIR)/drt.stamp | $(RESULTS_DIR)/4_groute.odb
	$(call run_layout,drt,,drt)

eco: $(RESULTS_DIR)/5_eco.odb

$(RESULTS_DIR)/5_eco.odb: $(PNR_DIR)/eco.stamp | $(RESULTS_DIR)/5_route.odb
	$(call run_layout,eco,,eco)

finish: $(RESULTS_DIR)/6_final.odb

$(RESULTS_DIR)/6_final.odb: $(PNR_DIR)/finish.stamp | $(RESULTS_DIR)/5_eco.odb
	$(call run_layout,finish,,finish)

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

gds: $(RESULTS_DIR)/6_final.gds

$(RESULTS_DIR)/6_final.gds: $(PNR_DIR)/gds.stamp | $(RESULTS_DIR)/6_final.odb
	@echo "gds: merge"
	@$(KLAYOUT) -zz -r flow/gds.py \
	  -rd def_file=$(RESULTS_DIR)/6_final.def \
	  -rd gds_out=$@ \
	  -rd tech_file=$(GDS_TECH) \
	  -rd lef_files='$(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS)' \
	  -rd cell_gds='$(CELL_GDS)' \
	  -rd allow_empty='$(GDS_NO_CELLS)' \
	  > $(LOG_DIR)/gds.log 2>&1 || { tail -n 30 $(LOG_DIR)/gds.log; exit 1; }

# ----------------------------------------------------------------------------
# Checks and pictures
# ----------------------------------------------------------------------------

# Clock skew, insertion delay and port-register spread after the tree and
# after the ECO on the routed database. CLOCK_SPREAD_LIMIT overrides the
# limit in the settings. The report stays when the check fails; the .pass
# file marks a passed check.
clock-check: $(REPORTS_DIR)/3_cts_clock.pass $(REPORTS_DIR)/5_eco_clock.pass

$(REPORTS_DIR)/%_clock.pass: $(PNR_DIR)/clock_%.stamp | $(RESULTS_DIR)/%.odb
	@mkdir -p $(REPORTS_DIR) $(LOG_DIR)
	@echo "clock check: $*"
	@rm -f $(REPORTS_DIR)/$*_clock.rpt
	@CLOCK_STAGE=$* CLOCK_REPORT=$(REPORTS_DIR)/$*_clock.rpt \
	  $(LAYOUT_TOOL) scripts/clock_report.tcl > $(LOG_DIR)/$*_clock.log 2>&1; \
	  status=$$?; cat $(REPORTS_DIR)/$*_clock.rpt 2>/dev/null || tail -n 30 $(LOG_DIR)/$*_clock.log; \
	  test $$status -eq 0
	@touch $@

# The same check on the routed database as it stands, with no stage rerun
clock-check-routed:
	@mkdir -p $(REPORTS_DIR) $(LOG_DIR)
	@test -f $(RESULTS_DIR)/5_eco.odb || { echo "no database $(RESULTS_DIR)/5_eco.odb"; exit 1; }
	@CLOCK_STAGE=5_eco CLOCK_REPORT=$(REPORTS_DIR)/5_eco_clock.rpt \
	  $(LAYOUT_TOOL) scripts/clock_report.tcl > $(LOG_DIR)/5_eco_clock.log 2>&1; \
	  status=$$?; cat $(REPORTS_DIR)/5_eco_clock.rpt 2>/dev/null || tail -n 30 $(LOG_DIR)/5_eco_clock.log; \
	  test $$status -eq 0

# A Tcl script of the layout tool on the databases as they stand
layout-script:
	@test -n '$(SCRIPT)' || { echo "SCRIPT is not set"; exit 1; }
	$(LAYOUT_TOOL) $(SCRIPT)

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

# The routed layout at 0.5 um a pixel, small enough for the README
picture-routed: $(PNR_DIR)/final.png

$(PNR_DIR)/final.png: $(PNR_DIR)/finish.stamp | $(RESULTS_DIR)/6_final.odb
	@mkdir -p $(LOG_DIR)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(RESULTS_DIR)/6_final.def PICTURE_FILE=$@ \
	  PICTURE_RESOLUTION=0.5 $(PICTURE_TOOL) flow/picture.tcl > $(LOG_DIR)/picture_routed.log 2>&1 \
	  || { tail -n 30 $(LOG_DIR)/picture_routed.log; exit 1; }
	@test -s $@ || { echo "no picture written"; exit 1; }

# Routed slack and router checks, each miss listed in signoff/pending
check-timing: $(RESULTS_DIR)/6_final.odb
	$(PYTHON) scripts/check_timing.py \
	  --slack   $(REPORTS_DIR)/5_eco_slack.rpt \
	  --checks  $(REPORTS_DIR)/5_eco_checks.rpt \
	  --pending signoff/pending

# Clock slew at TT at every register clock pin after the tree, behind a
# clock gate or not, against the sign-off limit of 60 ps
clock-slew: $(RESULTS_DIR)/3_cts.odb
	@mkdir -p $(REPORTS_DIR) $(LOG_DIR)
	@CLOCK_STAGE=3_cts CLOCK_SLEW_REPORT=$(REPORTS_DIR)/3_cts_clock_slew.rpt \
	  $(LAYOUT_TOOL) scripts/clock_slew.tcl > $(LOG_DIR)/3_cts_clock_slew.log 2>&1; \
	  status=$$?; cat $(REPORTS_DIR)/3_cts_clock_slew.rpt 2>/dev/null || tail -n 30 $(LOG_DIR)/3_cts_clock_slew.log; \
	  test $$status -eq 0

# Workload power of a layout stage at TT, from the activity file of a
# sign-off run (POWER_ACTIVITY), in the open timer
POWER_STAGE ?= 3_cts

power-estimate: $(RESULTS_DIR)/$(POWER_STAGE).odb
	@test -n '$(POWER_ACTIVITY)' || { echo "POWER_ACTIVITY is not set"; exit 1; }
	@mkdir -p $(REPORTS_DIR) $(LOG_DIR)
	POWER_STAGE=$(POWER_STAGE) POWER_ACTIVITY=$(POWER_ACTIVITY) \
	  POWER_REPORT=$(REPORTS_DIR)/$(POWER_STAGE)_power.rpt \
	  $(PICTURE_TOOL) scripts/power_estimate.tcl > $(LOG_DIR)/$(POWER_STAGE)_power.log 2>&1
	@cat $(REPORTS_DIR)/$(POWER_STAGE)_power.rpt

# The power goal of the sign-off configuration, judged by the estimate above
# on the final database with placement wires and the activity of the
# sign-off run's workload. It needs no stage rerun, so a copy of the build
# can be judged as it stands.
POWER_GOAL_MW       ?= 42.23
POWER_GOAL_ACTIVITY ?= build/signoff/rpe/activity/activity.tcl

check-power-goal:
	@test -f $(RESULTS_DIR)/6_final.def || { echo "no $(RESULTS_DIR)/6_final.def"; exit 1; }
	@test -f $(POWER_GOAL_ACTIVITY) || { echo "no activity file $(POWER_GOAL_ACTIVITY)"; exit 1; }
	@mkdir -p $(REPORTS_DIR) $(LOG_DIR)
	@rm -f $(REPORTS_DIR)/6_final_power.rpt
	POWER_STAGE=6_final POWER_WIRES=placement POWER_ACTIVITY=$(POWER_GOAL_ACTIVITY) \
	  POWER_REPORT=$(REPORTS_DIR)/6_final_power.rpt \
	  $(PICTURE_TOOL) scripts/power_estimate.tcl > $(LOG_DIR)/6_final_power.log 2>&1 \
	  || { tail -n 20 $(LOG_DIR)/6_final_power.log; exit 1; }
	$(PYTHON) scripts/check_power_goal.py $(REPORTS_DIR)/6_final_power.rpt --max-mw $(POWER_GOAL_MW)

# Routed cells, hold delay cells and the mean clk insertion at SS against
# the targets of release 1.2 (Specification, sections 8.5 and 9.1). The
# clock check must have written its routed report first.
TARGET_CELLS       ?= 125000
TARGET_DELAY_CELLS ?= 8000
TARGET_INSERTION   ?= 420

check-targets: $(RESULTS_DIR)/6_final.odb
	$(PYTHON) scripts/check_targets.py --def $(RESULTS_DIR)/6_final.def \
	  --clock-report $(REPORTS_DIR)/5_eco_clock.rpt \
	  --max-cells $(TARGET_CELLS) --max-delay-cells $(TARGET_DELAY_CELLS) \
	  --max-insertion-ps $(TARGET_INSERTION)

# The design's routed M4 against the SRAM supply stripes
check-sram-stripes: $(RESULTS_DIR)/6_final.odb
	$(PYTHON) scripts/check_sram_stripes.py --def $(RESULTS_DIR)/6_final.def \
	  --lef $(TECH_LEF) $(MACRO_LEFS)

# Census of a build that sign-off has run on: power by group, module and
# gate, the cells the flow added, clock insertion by level and the derates
# on the worst path of each class. CENSUS_BUILD names the build folder.
CENSUS_BUILD ?= build
CENSUS_DIR   ?= $(CENSUS_BUILD)/census

census:
	@mkdir -p $(CENSUS_DIR)
	$(PYTHON) scripts/power_census.py $(CENSUS_BUILD) > $(CENSUS_DIR)/power.txt
	$(PYTHON) scripts/cell_census.py --build $(CENSUS_BUILD) > $(CENSUS_DIR)/cells.txt
	CLOCK_STAGE=5_eco CLOCK_LEVELS_REPORT=$(CENSUS_DIR)/clock_levels.txt \
	  $(LAYOUT_TOOL) scripts/clock_levels.tcl > $(CENSUS_DIR)/clock_levels.log 2>&1
	DERATE_REPORT=$(CENSUS_DIR)/derates.txt \
	  $(LAYOUT_TOOL) scripts/derate_classes.tcl > $(CENSUS_DIR)/derates.log 2>&1

# Checks of every landing
ci:
	bash scripts/ci.sh

# Every result from the sources, the whole sign-off run and the own checks
signoff:
	bash scripts/signoff.sh

clean:
	rm -rf $(PNR_DIR)

include flow/views.mk
