# ----------------------------------------------------------------------------
# scan.mk: scan shift check of the routed netlist in poppy
# ----------------------------------------------------------------------------

# The rules here must not become the default goal of the including Makefile.
scan_including_goal := $(.DEFAULT_GOAL)

NETLIST_FINAL ?= build/pnr/6_final.v
SCAN_DIR      ?= build/scan/sim
SCAN_TOOL     ?= poppy
# One thread: with four, poppy sometimes keeps all four busy for the whole
# run and the shift check of release 1.2 reached the time-out, while one
# thread passes in under four minutes wherever it is run.
SCAN_THREADS  ?= 1
SCAN_TIMEOUT  ?= 1800
SCAN_ARGS     ?=

# The platform's models are RVT only. scan_cells.py writes the LVT and SLVT
# cells as wrappers around them, and the models are read as libraries, so
# that the project's clock gate model takes the place of the platform's.
SCAN_MODELS   := $(sort $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v))
SCAN_SOURCES  := tb/rpe_scan_tb.sv $(sort $(wildcard tb/macros/*.v)) tb/cells/ICGx1_ASAP7_75t_R.v

SCAN_CMD = $(SIM_ENV) timeout $(SCAN_TIMEOUT) $(SCAN_TOOL) sim --threads $(SCAN_THREADS) \
           --build-threads $(SCAN_THREADS) -nospecify

.PHONY: scan-check scan-check-cut

# $(call scan_run,NETLIST,FOLDER): one shift run, its chain lines and verdict
define scan_run
	@mkdir -p $(2)
	@test -f $(1) || { echo "no netlist $(1)"; exit 1; }
	@test -n '$(SCAN_MODELS)' || { echo "no cell models in $(PLATFORM_DIR)/verilog/stdcell"; exit 1; }
	@python3 scripts/scan_cells.py --netlist $(1) --models $(SCAN_MODELS) --output $(2)/cells_vt.v
	@{ printf '%s\n' $(SCAN_SOURCES) $(1) $(2)/cells_vt.v; printf -- '-v %s\n' $(SCAN_MODELS); } > $(2)/scan.f
	@set -f; tools/sim_run.sh $(2)/scan_check.log 'SCAN CHECK PASS' \
	  $(SCAN_CMD) --cache $(2)/cache -f $(2)/scan.f --top rpe_scan_tb $(SCAN_ARGS); \
	  status=$$?; grep -a -E '^(scan check|chain |balance|ERROR|FATAL)|error:' $(2)/scan_check.log | head -n 40; \
	  exit $$status
endef

scan-check:
	$(call scan_run,$(NETLIST_FINAL),$(SCAN_DIR)/final)

# The same check on a copy with one chain cut must fail, and this target
# passes only when the shift run itself reports the cut chain as broken. A
# time-out or a crash of the simulator also fails scan-check, so its exit
# status alone proves nothing.
scan-check-cut:
	@mkdir -p $(SCAN_DIR)/cut
	@python3 scripts/scan_cut.py $(NETLIST_FINAL) $(SCAN_DIR)/cut/netlist_cut.v \
	  --chain-file $(SCAN_DIR)/cut/chain.txt
	@if $(MAKE) --no-print-directory scan-check NETLIST_FINAL=$(SCAN_DIR)/cut/netlist_cut.v \
	      SCAN_DIR=$(SCAN_DIR)/cut; then \
	  echo "scan check passed a cut chain"; exit 1; \
	fi
	@python3 scripts/check_scan_cut.py --log $(SCAN_DIR)/cut/final/scan_check.log \
	  --chain-file $(SCAN_DIR)/cut/chain.txt --lengths $(REPORTS_DIR)/scan_chains.rpt

.DEFAULT_GOAL := $(scan_including_goal)
