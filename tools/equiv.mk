# ----------------------------------------------------------------------------
# equiv.mk: eqcheck of a netlist against the RTL
# ----------------------------------------------------------------------------

# The rules here must not become the default goal of the including Makefile.
equiv_including_goal := $(.DEFAULT_GOAL)

EQUIV_TOOL    ?= eqcheck
EQUIV_NETLIST ?= $(SYNTH_NETLIST)
EQUIV_HINTS   ?= $(SYNTH_STAGES)
EQUIV_THREADS ?= 4
EQUIV_WALL_S  ?= 1800

EQUIV_CLOCKS  := clk ring_clk
EQUIV_HOLD    := scan_en:0
EQUIV_REMOVED := scan_out

# The layout copies clock gates once for every cluster of their registers.
# The netlist is prepared with each copy folded back into its gate, which
# the script allows only when the copy has the gate's cell and its clock,
# enable and test enable come from the gate's drivers through buffers and
# inverters alone.
EQUIV_GATE_CELLS := ICGx

# eqcheck refuses a path through a symbolic link, and build is one, so the
# job runs in the resolved folder with its inputs one folder below.
EQUIV_DIR ?= $(abspath $(or $(realpath build),build))/equiv

# The macros are library cells without a function, compared at their pins.
EQUIV_LIBS = $(LIB_SLOW)

# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

# Job keys from the lists above
equiv_comma := ,
equiv_empty :=
equiv_space := $(equiv_empty) $(equiv_empty)
equiv_list   = $(subst $(equiv_space),$(equiv_comma)$(equiv_space),$(strip $(1)))
equiv_quote  = $(call equiv_list,$(foreach word,$(1),'$(word)'))
equiv_hold   = $(subst :,:$(equiv_space),$(call equiv_list,$(EQUIV_HOLD)))

# An x of the RTL (such as a read past the end of an array) leaves the
# netlist free there, so the check takes it as don't-care when the reference
# reports one. The findings are printed so the x is seen.
equiv_x_kinds := ^(x|undriven|full_case|parallel_case)[[:space:]]

.PHONY: equiv

# Only exit 0 is a proof. Exit 2 (no answer) can hide a real fault, so it
# fails like every other code.
equiv: $(EQUIV_NETLIST) tools/equiv_job.yaml.in tools/equiv_netlist.py
	@test -d $(EQUIV_HINTS) || { echo "no synthesis stages in $(EQUIV_HINTS)"; exit 1; }
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in

	$(SYNTH_TOOL) ref --top $(SYNTH_TOP) $(addprefix --lib ,$(EQUIV_LIBS)) \
	  $(addprefix --remove-port ,$(EQUIV_REMOVED)) --threads $(EQUIV_THREADS) \
	  --findings $(EQUIV_DIR)/in/ref.findings -o $(EQUIV_DIR)/in/ref.v $(RTL_FILES) \
	  > $(EQUIV_DIR)/ref.log 2>&1 || { tail -n 20 $(EQUIV_DIR)/ref.log; exit 1; }

	python3 tools/equiv_netlist.py --top $(SYNTH_TOP) $(addprefix --remove-port ,$(EQUIV_REMOVED)) \
	  --fold-gate-copies $(EQUIV_GATE_CELLS) \
	  $(EQUIV_NETLIST) $(EQUIV_DIR)/in/net.v
	cp -r $(EQUIV_HINTS) $(EQUIV_DIR)/in/stages

	@if grep -q -E '$(equiv_x_kinds)' $(EQUIV_DIR)/in/ref.findings; then \
	  golden_x=dont_care; grep -E '$(equiv_x_kinds)' $(EQUIV_DIR)/in/ref.findings; \
	else golden_x=free; fi; \
	echo "golden_x: $$golden_x"; \
	sed -e "s|@TOP@|$(SYNTH_TOP)|" \
	    -e "s|@LIBERTY@|$(call equiv_quote,$(EQUIV_LIBS))|" \
	    -e "s|@GOLDEN_X@|$$golden_x|" \
	    -e "s|@CONSTANTS@|$(equiv_hold)|" \
	    -e "s|@CLOCKS@|$(call equiv_quote,$(EQUIV_CLOCKS))|" \
	    -e "s|@THREADS@|$(EQUIV_THREADS)|" \
	    -e "s|@WALL_S@|$(EQUIV_WALL_S)|" \
	    tools/equiv_job.yaml.in > $(EQUIV_DIR)/job.yaml

	@echo "equivalence: $(EQUIV_NETLIST) against the RTL in $(EQUIV_DIR)"
	@cd $(EQUIV_DIR) && start=$$(date +%s); \
	$(EQUIV_TOOL) --config job.yaml > run.log 2>&1; status=$$?; \
	grep -a 'Verdict' run.log | tail -n 1 | cut -c1-600; \
	echo "exit $$status after $$(( $$(date +%s) - start )) s"; \
	[ $$status -eq 0 ] || { tail -n 15 run.log | cut -c1-600; exit 1; }

.DEFAULT_GOAL := $(equiv_including_goal)
