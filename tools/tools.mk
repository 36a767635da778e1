# ----------------------------------------------------------------------------
# tools.mk: tool commands, libraries and the synthesis rule
# ----------------------------------------------------------------------------

# The rules here must not become the default goal of the including Makefile.
including_goal := $(.DEFAULT_GOAL)

# ----------------------------------------------------------------------------
# Tools
# ----------------------------------------------------------------------------

SYNTH_TOOL    ?= gatesyn
LAYOUT_TOOL   ?= laypnr -no_init -no_splash -exit
LAYOUT_HOOKS  ?= tools/layout_hooks.tcl
export LAYOUT_HOOKS
GUI_TOOL      ?= openroad -no_init -no_splash -exit -gui
SYNTH_THREADS ?= 4

# ----------------------------------------------------------------------------
# Platform and libraries
# ----------------------------------------------------------------------------

PLATFORM_DIR ?= /opt/orfs/flow/platforms/asap7
LIB_DIR      := $(PLATFORM_DIR)/lib/NLDM

# Every Vt is read. Flip-flops are LVT only (synth.tcl bars the others), for
# about 20 ps less clock-to-output than RVT at SS.
VT_ORDER    := LVT RVT SLVT
MACRO_NAMES := fakeram_256x64 fakeram7_128x64 fakeram7_64x256

# Standard cells of one corner in Vt order: $(call corner_libs,SS)
corner_libs = $(foreach vt,$(VT_ORDER), \
                $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
                $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
                $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
                $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
                $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)

# The macros have one typical view, used at every corner, and come last
# because their files are in ns and pF.
MACRO_LIBS  := $(foreach m,$(MACRO_NAMES),$(LIB_DIR)/$(m).lib)
LIB_SLOW    := $(strip $(call corner_libs,SS) $(MACRO_LIBS))
LIB_FAST    := $(strip $(call corner_libs,FF) $(MACRO_LIBS))
LIB_TYPICAL := $(strip $(call corner_libs,TT) $(MACRO_LIBS))

TECH_LEF    := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
SC_LEFS     := $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MACRO_LEFS  := $(foreach m,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(m).lef)

# ----------------------------------------------------------------------------
# Constraints and sources
# ----------------------------------------------------------------------------

SDC_FUNC       ?= constraints/rpe_func.sdc
SDC_MBIST      ?= constraints/rpe_mbist.sdc
SDC_SHIFT      ?= constraints/rpe_shift.sdc
SDC_HELPER_DIR ?= /opt/signoff

RTL_FILES ?= rtl/rpe_pkg.sv $(filter-out rtl/rpe_pkg.sv,$(sort $(wildcard rtl/*.sv)))

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

SYNTH_TOP     ?= rpe_top
SYNTH_DIR     ?= build/synth
SYNTH_NETLIST ?= $(SYNTH_DIR)/rpe_top.v
SYNTH_STAGES  ?= $(SYNTH_DIR)/stages
SYNTH_LOG     ?= $(SYNTH_DIR)/synth.log
MODULES_DIR   ?= $(SYNTH_DIR)/modules

SYNTH_ENV = SYNTH_TOP='$(SYNTH_TOP)' SYNTH_RTL='$(RTL_FILES)' SYNTH_LIBS='$(LIB_SLOW)' \
            SYNTH_LEFS='$(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS)' PLATFORM_DIR='$(PLATFORM_DIR)' \
            SYNTH_SDC='$(SDC_FUNC)' SYNTH_SDC_DIR='$(SDC_HELPER_DIR)' SYNTH_THREADS='$(SYNTH_THREADS)'

.PHONY: synth synth-modules

# The SLVT share is checked on every call, so a failed check is not
# forgotten once the netlist exists.
synth: $(SYNTH_NETLIST)
	python3 scripts/slvt_share.py $(SYNTH_NETLIST) > $(SYNTH_DIR)/slvt_share.rpt; \
	status=$$?; cat $(SYNTH_DIR)/slvt_share.rpt; exit $$status

# The netlist is rebuilt when the hash of its inputs changes, never on
# dates alone, as for the layout stages.
SYNTH_INPUTS = tools/synth.tcl $(RTL_FILES) $(SDC_FUNC) constraints/rpe_common.sdc

$(SYNTH_DIR)/synth.stamp: $(SYNTH_INPUTS) FORCE
	@mkdir -p $(@D)
	@{ echo '$(SYNTH_TOOL) $(SYNTH_THREADS) $(RTL_FILES) $(LIB_SLOW)'; cat $(filter-out FORCE,$^); } \
	  | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of synthesis changed"; fi

FORCE:

$(SYNTH_NETLIST): $(SYNTH_DIR)/synth.stamp
	mkdir -p $(SYNTH_DIR)
	rm -rf $(SYNTH_STAGES)
	$(SYNTH_ENV) SYNTH_DIR='$(SYNTH_DIR)' SYNTH_NETLIST='$(SYNTH_NETLIST)' \
	SYNTH_STAGES='$(SYNTH_STAGES)' SYNTH_KEEP_MODULES=0 \
	$(SYNTH_TOOL) tools/synth.tcl > $(SYNTH_LOG) 2>&1 || { tail -n 30 $(SYNTH_LOG); exit 1; }

# Cell counts by module, from a run that keeps every module
synth-modules:
	mkdir -p $(MODULES_DIR)
	rm -rf $(MODULES_DIR)/stages
	$(SYNTH_ENV) SYNTH_DIR='$(MODULES_DIR)' SYNTH_NETLIST='$(MODULES_DIR)/rpe_top.v' \
	SYNTH_STAGES='$(MODULES_DIR)/stages' SYNTH_KEEP_MODULES=1 \
	$(SYNTH_TOOL) tools/synth.tcl > $(MODULES_DIR)/synth.log 2>&1 || { tail -n 30 $(MODULES_DIR)/synth.log; exit 1; }
	grep -E '^=== |cells$$' $(MODULES_DIR)/cells.rpt

.DEFAULT_GOAL := $(including_goal)

include tools/equiv.mk
include tools/sim.mk
include tools/scan.mk
