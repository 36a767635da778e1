# ----------------------------------------------------------------------------
# views.mk: hand-off views of the routed block and their checks
# ----------------------------------------------------------------------------

# The rules here must not become the default goal of the including Makefile.
views_including_goal := $(.DEFAULT_GOAL)

VIEWS_DIR      ?= build/views
VIEWS_WORK     ?= $(VIEWS_DIR)/work
VIEWS_RAW      ?= $(VIEWS_WORK)/raw
VIEWS_LOG_DIR  ?= $(VIEWS_WORK)/logs
VIEWS_THREADS  ?= 4
VIEW_CORNERS   ?= slow typical fast
VIEW_MODES     := func mbist shift
VIEW_TOP       := rpe_top
INTERFACE_DOC  ?= doc/interface.rst

# The written constraints are read back at the corners of the flow's slack
# report, which is their reference.
READBACK_CORNERS := slow fast
FLOW_SLACK       ?= $(REPORTS_DIR)/5_eco_slack.rpt

# A layout with router violations gives a SPEF only while they stand in
# signoff/pending as an open item.
VIEWS_ALLOW_FAULTS ?= $(if $(shell grep -s '^route_drc[[:space:]]' signoff/pending),1,0)

.PHONY: views lef liberty spef netlist sdc views-gds liberty-check sdc-check views-update \
        views-check

# ----------------------------------------------------------------------------
# Input stamps
# ----------------------------------------------------------------------------

# Every view is taken from the final stage, so its stamp takes in the
# finish stamp, as the layout stages take in the stage before.
VIEW_INPUTS     = $(COMMON_INPUTS) flow/views.tcl flow/timing_scenes.tcl $(PNR_DIR)/finish.stamp
LEF_INPUTS      = $(VIEW_INPUTS) scripts/check_lef_pins.py $(INTERFACE_DOC)
LIBERTY_INPUTS  = $(VIEW_INPUTS) $(VIEWS_WORK)/rpe_func_model.sdc $(SDC_HELPER_DIR)/sdc.tcl
SPEF_INPUTS     = $(VIEW_INPUTS)
SDC_INPUTS      = $(VIEW_INPUTS) $(SDCS) $(SDC_HELPER_DIR)/sdc.tcl
NETLIST_INPUTS  = $(PNR_DIR)/finish.stamp $(RTL_FILES) tools/equiv.mk tools/equiv_job.yaml.in \
                  tools/equiv_netlist.py
PORT_INPUTS     = $(COMMON_INPUTS) scripts/port_timing.tcl $(SDC_HELPER_DIR)/sdc.tcl \
                  $(foreach mode,$(VIEW_MODES),$(VIEWS_WORK)/rpe_$(mode)_model.sdc)
READBACK_INPUTS = $(COMMON_INPUTS) scripts/sdc_readback.tcl

$(VIEWS_WORK)/lef.stamp: $(LEF_INPUTS) FORCE
	$(update_stamp)

$(VIEWS_WORK)/liberty.stamp: $(LIBERTY_INPUTS) FORCE
	$(update_stamp)

$(VIEWS_WORK)/spef.stamp: $(SPEF_INPUTS) FORCE
	$(update_stamp)

$(VIEWS_WORK)/sdc.stamp: $(SDC_INPUTS) FORCE
	$(update_stamp)

$(VIEWS_WORK)/netlist.stamp: $(NETLIST_INPUTS) FORCE
	$(update_stamp)

$(VIEWS_WORK)/port_timing.stamp: $(PORT_INPUTS) FORCE
	$(update_stamp)

$(VIEWS_WORK)/readback.stamp: $(READBACK_INPUTS) FORCE
	$(update_stamp)

# ----------------------------------------------------------------------------
# Layout commit and view header
# ----------------------------------------------------------------------------

# The commit named in the views is the last one that changed a file that
# the layout stages read (the inputs of their stamps), so that commits of
# documents, tests, checks or simulation rules leave the views unchanged.
LAYOUT_SOURCES := rtl constraints flow tools/synth.tcl tools/tools.mk tools/layout_hooks.tcl \
                  ':!flow/views.mk' ':!flow/views.tcl' ':!flow/picture.tcl'

# A shallow clone would name its oldest commit, so it is refused.
$(VIEWS_WORK)/layout_commit: FORCE
	@mkdir -p $(@D)
	@test "$$(git rev-parse --is-shallow-repository 2>/dev/null)" = false \
	  || { echo "no git repository with its full history, so the layout has no commit"; exit 1; }
	@commit=$$(git log -1 --format=%H -- $(LAYOUT_SOURCES)) \
	  && changes=$$(git --no-optional-locks status --porcelain -- $(LAYOUT_SOURCES)) \
	  || { echo "git failed on the layout sources"; exit 1; }; \
	test -n "$$commit" || { echo "git names no commit of the layout sources"; exit 1; }; \
	test -z "$$changes" || commit="$$commit with uncommitted changes"; \
	echo "$$commit" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "layout commit: $$(cat $@)"; fi

# The tool's first line, which names it, is replaced by the project's
# header. The rest is kept byte for byte, and must not name the tool again.
# $(1) and $(2) open and close a comment.
define put_view_header
	@rm -f $@
	@first=$$(head -n 1 $<); \
	case "$$first" in \
	  '$(1) generated-by: '?*) ;; \
	  *) echo "$< does not begin with the generated-by line"; exit 1;; \
	esac; \
	tool=$${first#*generated-by: }; tool=$${tool%% *}; \
	if tail -n +2 $< | grep -q -F -e "$$tool"; then echo "$< names its writer past the first line"; exit 1; fi; \
	{ printf '%s\n' '$(1) Written by make views from the layout of commit '"$$(cat $(VIEWS_WORK)/layout_commit)"'$(2)'; \
	  tail -n +2 $<; } > $@.new && mv $@.new $@
endef
hash_comment := \#

# One session of the layout tool with its log, for a view or a check
define run_layout_session
	@test -n '$(LAYOUT_TOOL)' || { echo "LAYOUT_TOOL is not set (tools/tools.mk)"; exit 1; }
	@mkdir -p $(VIEWS_DIR) $(VIEWS_WORK) $(VIEWS_LOG_DIR)
	@echo "$(strip $(1))"
	@start=$$(date +%s); \
	LAYOUT_THREADS=$(VIEWS_THREADS) VIEWS_DIR=$(VIEWS_DIR) VIEWS_WORK=$(VIEWS_WORK) $(3) \
	  $(LAYOUT_TOOL) $(strip $(2)) > $(VIEWS_LOG_DIR)/$(strip $(4)).log 2>&1 \
	  || { tail -n 30 $(VIEWS_LOG_DIR)/$(strip $(4)).log; exit 1; }; \
	echo "$(strip $(1)) took $$(( $$(date +%s) - start )) s"
endef

# One view, written by flow/views.tcl into the folder $(3)
run_view = $(call run_layout_session,view: $(strip $(1) $(2)),flow/views.tcl, \
  VIEW=$(1) VIEW_CORNER=$(2) VIEW_DIR=$(3) VIEW_SDC=$(VIEWS_WORK)/rpe_func_model.sdc \
  VIEWS_ALLOW_FAULTS=$(VIEWS_ALLOW_FAULTS) LIB_TYPICAL='$(LIB_TYPICAL)',$(1)$(if $(2),_$(2)))

# ----------------------------------------------------------------------------
# LEF abstract
# ----------------------------------------------------------------------------

lef: $(VIEWS_DIR)/$(VIEW_TOP).lef

$(VIEWS_RAW)/$(VIEW_TOP).lef: $(VIEWS_WORK)/lef.stamp | $(RESULTS_DIR)/6_final.odb
	$(call run_view,lef,,$(VIEWS_RAW))

# The abstract must have the die's size, and every pin on the south or west
# edge in the order of the interface and of the DEF.
$(VIEWS_DIR)/$(VIEW_TOP).lef: $(VIEWS_RAW)/$(VIEW_TOP).lef $(VIEWS_WORK)/layout_commit
	$(call put_view_header,$(hash_comment))
	$(PYTHON) scripts/check_lef_pins.py --def $(RESULTS_DIR)/6_final.def --lef $@ \
	  --interface $(INTERFACE_DOC) --report $(VIEWS_WORK)/lef_pins.rpt

# ----------------------------------------------------------------------------
# Liberty timing models
# ----------------------------------------------------------------------------

LIBERTY_FILES = $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(VIEW_TOP)_$(corner).lib)
LIBERTY_RAW   = $(foreach corner,$(VIEW_CORNERS),$(VIEWS_RAW)/$(VIEW_TOP)_$(corner).lib)
PORT_REPORTS  = $(foreach corner,$(VIEW_CORNERS),$(VIEWS_WORK)/ports_$(corner).rpt)
LIBERTY_CHECK = $(VIEWS_DIR)/$(VIEW_TOP)_liberty_ports.rpt

liberty: $(LIBERTY_FILES) $(LIBERTY_CHECK)

liberty-check: $(LIBERTY_CHECK)

# Mode constraints without set_driving_cell. A mode file sources the common
# file from its own folder, so both are copied.
$(VIEWS_WORK)/rpe_common.sdc: $(SDC_COMMON)
	@mkdir -p $(@D)
	grep -v '^[[:space:]]*set_driving_cell' $< > $@

$(VIEWS_WORK)/rpe_%_model.sdc: constraints/rpe_%.sdc $(VIEWS_WORK)/rpe_common.sdc
	@mkdir -p $(@D)
	grep -v '^[[:space:]]*set_driving_cell' $< > $@
	@! grep -q 'set_driving_cell' $@ $(VIEWS_WORK)/rpe_common.sdc \
	  || { echo "set_driving_cell left in the model constraints"; exit 1; }

# Each corner is written in a session of its own. With several corners
# loaded, the fast model took the slow clock-to-output delays.
$(VIEWS_RAW)/$(VIEW_TOP)_%.lib: $(VIEWS_WORK)/liberty.stamp | $(RESULTS_DIR)/6_final.odb
	$(call run_view,liberty,$*,$(VIEWS_RAW))
	@test -s $@ || { echo "no timing model written for $*"; exit 1; }

$(VIEWS_DIR)/$(VIEW_TOP)_%.lib: $(VIEWS_RAW)/$(VIEW_TOP)_%.lib $(VIEWS_WORK)/layout_commit
	$(call put_view_header,/*, */)

# Flat port timing of every mode from the netlist and SPEF views, one corner
# a session, under the constraints that the model is written from
$(VIEWS_WORK)/ports_%.rpt: $(VIEWS_WORK)/port_timing.stamp $(VIEWS_DIR)/$(VIEW_TOP).v \
                           $(VIEWS_DIR)/$(VIEW_TOP)_%.spef
	@rm -f $@
	$(call run_layout_session,port timing: $*,scripts/port_timing.tcl, \
	  VIEW_CORNER=$* MODEL_SDC_DIR=$(VIEWS_WORK) PORT_TIMING_REPORT=$@ LIB_TYPICAL='$(LIB_TYPICAL)', \
	  ports_$*)
	@test -s $@ || { echo "no port timing written for $*"; exit 1; }

# The table is printed, and deleted again when the check fails.
$(LIBERTY_CHECK): $(LIBERTY_FILES) $(PORT_REPORTS) scripts/check_liberty_ports.py
	$(PYTHON) scripts/check_liberty_ports.py --table $@ \
	  $(foreach corner,$(VIEW_CORNERS), \
	    --corner $(corner) $(VIEWS_DIR)/$(VIEW_TOP)_$(corner).lib $(VIEWS_WORK)/ports_$(corner).rpt)

# ----------------------------------------------------------------------------
# SPEF
# ----------------------------------------------------------------------------

SPEF_FILES = $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(VIEW_TOP)_$(corner).spef)

spef: $(SPEF_FILES)

$(VIEWS_DIR)/$(VIEW_TOP)_%.spef: $(VIEWS_WORK)/spef.stamp | $(RESULTS_DIR)/6_final.odb
	$(call run_view,spef,$*,$(VIEWS_DIR))
	@test -s $@ || { echo "no SPEF written for $*"; exit 1; }

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

netlist: $(VIEWS_DIR)/$(VIEW_TOP).v

# The final stage leaves fillers and taps out of its netlist. The netlist is
# refused if any came back, and is copied once the equiv rule has proved it
# equal to the RTL with scan_en at 0. The proof runs in the resolved work
# folder, because build may be a symbolic link.
$(VIEWS_DIR)/$(VIEW_TOP).v: $(VIEWS_WORK)/netlist.stamp | $(RESULTS_DIR)/6_final.odb
	@mkdir -p $(@D) $(VIEWS_WORK) $(VIEWS_LOG_DIR)
	@! grep -q -E '^[[:space:]]*(FILLER|TAPCELL)' $(RESULTS_DIR)/6_final.v \
	  || { echo "$(RESULTS_DIR)/6_final.v holds fill or tap cells"; exit 1; }
	@echo "netlist: equivalence of $(RESULTS_DIR)/6_final.v with the RTL"
	@$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(RESULTS_DIR)/6_final.v \
	  EQUIV_DIR=$$(realpath $(VIEWS_WORK))/equiv > $(VIEWS_LOG_DIR)/equiv.log 2>&1; \
	  status=$$?; tail -n 2 $(VIEWS_LOG_DIR)/equiv.log; \
	  [ $$status -eq 0 ] || { tail -n 20 $(VIEWS_LOG_DIR)/equiv.log; exit 1; }
	cp $(RESULTS_DIR)/6_final.v $@

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

SDC_FILES       = $(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/$(VIEW_TOP)_$(mode).sdc)
SDC_RAW         = $(foreach mode,$(VIEW_MODES),$(VIEWS_RAW)/$(VIEW_TOP)_$(mode).sdc)
READBACK_FILES  = $(foreach corner,$(READBACK_CORNERS),$(VIEWS_WORK)/sdc_readback_$(corner).rpt)
SDC_CHECK       = $(VIEWS_WORK)/sdc_readback.rpt

sdc: $(SDC_FILES) $(SDC_CHECK)

sdc-check: $(SDC_CHECK)

# The mode files are read on the routed block and written back by the
# tool, with the common file and the port references resolved.
$(SDC_RAW) &: $(VIEWS_WORK)/sdc.stamp | $(RESULTS_DIR)/6_final.odb
	$(call run_view,sdc,,$(VIEWS_RAW))
	@for file in $(SDC_RAW); do \
	  grep -q '^set_units -time ps' $$file && grep -q '^create_clock -name clk ' $$file \
	    || { echo "$$file lacks its units or the core clock"; exit 1; }; \
	done

$(VIEWS_DIR)/$(VIEW_TOP)_%.sdc: $(VIEWS_RAW)/$(VIEW_TOP)_%.sdc $(VIEWS_WORK)/layout_commit
	$(call put_view_header,$(hash_comment))

# Each corner is read back in a session of its own, from the netlist, SPEF
# and constraint views alone.
$(VIEWS_WORK)/sdc_readback_%.rpt: $(VIEWS_WORK)/readback.stamp $(SDC_FILES) \
                                  $(VIEWS_DIR)/$(VIEW_TOP).v $(VIEWS_DIR)/$(VIEW_TOP)_%.spef
	@rm -f $@
	$(call run_layout_session,constraints read back: $*,scripts/sdc_readback.tcl, \
	  VIEW_CORNER=$* READBACK_REPORT=$@,sdc_readback_$*)
	@test -s $@ || { echo "no slack read back at $*"; exit 1; }

# Every mode at every corner must give the flow's slack, and the same
# constraint gaps as the session that wrote the files.
$(SDC_CHECK): $(READBACK_FILES) $(FLOW_SLACK) scripts/check_sdc_readback.py
	$(PYTHON) scripts/check_sdc_readback.py --flow $(FLOW_SLACK) --work $(VIEWS_WORK) \
	  --modes '$(VIEW_MODES)' --corners '$(READBACK_CORNERS)' --table $@

# ----------------------------------------------------------------------------
# GDS and every view
# ----------------------------------------------------------------------------

views-gds: $(VIEWS_DIR)/$(VIEW_TOP).gds

# The copy must equal the signed-off stream and have the block as its top.
$(VIEWS_DIR)/$(VIEW_TOP).gds: $(PNR_DIR)/gds.stamp scripts/check_gds_top.py | $(RESULTS_DIR)/6_final.gds
	@mkdir -p $(@D)
	cp $(RESULTS_DIR)/6_final.gds $@
	cmp $(RESULTS_DIR)/6_final.gds $@
	$(PYTHON) scripts/check_gds_top.py --top $(VIEW_TOP) $@

views: lef liberty spef netlist sdc views-gds
	@ls -l $(VIEWS_DIR)

# The tool's own files are kept, so that a new header needs no new session.
.SECONDARY: $(VIEWS_RAW)/$(VIEW_TOP).lef $(LIBERTY_RAW) $(SDC_RAW)

# ----------------------------------------------------------------------------
# Committed views
# ----------------------------------------------------------------------------

COMMITTED_VIEWS_DIR ?= views
COMMITTED_VIEWS      = $(VIEWS_DIR)/$(VIEW_TOP).lef $(LIBERTY_FILES) $(SDC_FILES)

# Views are committed only from a committed layout, so that their header
# names the commit that they were made from.
views-update: lef liberty sdc
	@! grep -q 'uncommitted' $(VIEWS_WORK)/layout_commit \
	  || { echo "the layout sources have uncommitted changes"; exit 1; }
	cp $(COMMITTED_VIEWS) $(COMMITTED_VIEWS_DIR)/
	@git --no-optional-locks status --short -- $(COMMITTED_VIEWS_DIR)

# Byte for byte, unlike the sign-off check, which reads Liberty figures
# within a tolerance and skips its comments
views-check: lef liberty sdc
	@status=0; \
	for file in $(COMMITTED_VIEWS); do \
	  committed=$(COMMITTED_VIEWS_DIR)/$$(basename $$file); \
	  if cmp -s $$file $$committed; then echo "same      $$committed"; \
	  elif [ -f $$committed ]; then echo "differs   $$committed"; status=1; \
	  else echo "missing   $$committed"; status=1; fi; \
	done; \
	exit $$status

.DEFAULT_GOAL := $(views_including_goal)
