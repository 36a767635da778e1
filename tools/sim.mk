# ----------------------------------------------------------------------------
# sim.mk: testbench runs and the reset check in poppy
# ----------------------------------------------------------------------------

# The rules here must not become the default goal of the including Makefile.
sim_including_goal := $(.DEFAULT_GOAL)

SIM_TOOL    ?= poppy
SIM_DIR     ?= build/sim
SIM_THREADS ?= 4
SIM_PERIOD  ?= 0.833
SIM_TIMEOUT ?= 900

TEST ?= workload
SEED ?= 1

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

# RTL, testbench and runs come from design.json, the macro and clock gate
# models from tb/.
BENCH        = python3 tools/bench_runs.py design.json
MODEL_FILES := $(sort $(wildcard tb/macros/*.v)) tb/cells/ICGx1_ASAP7_75t_R.v

# Every simulator run gets the same small environment, because the run time
# of the shift check was seen to follow the process environment (section 5.4
# of tools/README.rst).
SIM_ENV = env -i PATH=/usr/local/bin:/usr/bin:/bin HOME=/tmp TMPDIR=/tmp LANG=C.UTF-8

SIM_CMD = $(SIM_ENV) timeout $(SIM_TIMEOUT) $(SIM_TOOL) sim --threads $(SIM_THREADS) \
          --build-threads $(SIM_THREADS) --cache $(SIM_DIR)/cache

.PHONY: sim sim-all mbist-sweep reset-check sim-files

sim-files:
	@mkdir -p $(SIM_DIR)/logs
	@$(BENCH) files > $(SIM_DIR)/design.f
	@{ cat $(SIM_DIR)/design.f; printf '%s\n' $(MODEL_FILES); } > $(SIM_DIR)/bench.f
	@{ grep -v '^tb/' $(SIM_DIR)/design.f; printf '%s\n' $(MODEL_FILES) tb/rpe_reset_tb.sv; } \
	  > $(SIM_DIR)/reset.f

# ----------------------------------------------------------------------------
# Testbench
# ----------------------------------------------------------------------------

# Plusargs hold brackets, so globbing is off in these recipes.
sim: sim-files
	@set -f; tools/sim_run.sh $(SIM_DIR)/logs/$(TEST)_$(SEED).log 'BENCH PASS' \
	  $(SIM_CMD) -f $(SIM_DIR)/bench.f --top $$($(BENCH) top) --seed $(SEED) \
	  $$($(BENCH) run $(TEST) $(SEED)) +period_ns=$(SIM_PERIOD)

# Every run is made, and the target fails if any one failed.
sim-all: sim-files
	@set -f; top=$$($(BENCH) top); $(BENCH) runs > $(SIM_DIR)/runs.txt; \
	count=0; failed=0; start=$$(date +%s); \
	while read -r args; do \
	  count=$$((count + 1)); \
	  echo "run $$count: $$args"; \
	  tools/sim_run.sh $(SIM_DIR)/logs/run_$$count.log 'BENCH PASS' \
	    $(SIM_CMD) -f $(SIM_DIR)/bench.f --top $$top --seed $(SEED) \
	    $$args +period_ns=$(SIM_PERIOD) < /dev/null || failed=$$((failed + 1)); \
	done < $(SIM_DIR)/runs.txt; \
	echo "$$count runs, $$failed failed, $$(( $$(date +%s) - start )) s"; \
	[ $$count -gt 0 ] && [ $$failed -eq 0 ]

# ----------------------------------------------------------------------------
# MBIST fault sweep
# ----------------------------------------------------------------------------

# One fault a run in every macro, outside CI. Each simulation is given one
# thread, but poppy keeps a second one busy beside it, so two runs at once
# already fill four cores. SWEEP_ARGS passes options of the script, such as
# --only or --runs.
SWEEP_JOBS    ?= 2
SWEEP_TIMEOUT ?= 120
SWEEP_ARGS    ?=

mbist-sweep: sim-files
	@set -f; python3 tools/mbist_sweep.py --jobs $(SWEEP_JOBS) --timeout $(SWEEP_TIMEOUT) \
	  --logs $(SIM_DIR)/sweep $(SWEEP_ARGS) -- \
	  $(SIM_ENV) $(SIM_TOOL) sim --threads 1 --build-threads 1 --cache $(SIM_DIR)/cache \
	  -f $(SIM_DIR)/bench.f --top $$($(BENCH) top) --seed $(SEED) +period_ns=$(SIM_PERIOD)

# ----------------------------------------------------------------------------
# Reset check
# ----------------------------------------------------------------------------

# Four states from an unknown start, in functional and in MBIST mode.
# RESET_ARGS adds plusargs, such as +core_reset_cycles=N.
RESET_ARGS ?=

reset-check: sim-files
	@set -f; failed=0; \
	for mode in 0 1; do \
	  log=$(SIM_DIR)/logs/reset_mbist_mode_$$mode.log; \
	  verdict=$$(tools/sim_run.sh $$log 'RESET CHECK PASS' \
	    $(SIM_CMD) -f $(SIM_DIR)/reset.f --top rpe_reset_tb \
	    +mbist_mode=$$mode $(RESET_ARGS) +period_ns=$(SIM_PERIOD)) || failed=1; \
	  grep -a -E '^(reset check:|core |ring |after )' $$log; \
	  echo "$$verdict"; \
	done; \
	[ $$failed -eq 0 ]

# ----------------------------------------------------------------------------
# Rate and status layout runs
# ----------------------------------------------------------------------------

# Each run is NAME:LANES or NAME:LANES:BANK, BANK being the staging bank in
# which a status run plants its MBIST fault. The top takes no parameter
# override, so a lane count other than 6 is built from a copy of the
# package with LANES changed. RATE_RTL_DIR points the RTL files at another
# folder, whose sources are all taken, the package first, as for synthesis.
# A failed run counts as open when signoff/pending lists rate_NAME.
RATE_RTL_DIR ?= rtl
RATE_RTL      = $(filter-out $(RATE_RTL_DIR)/rpe_pkg.sv,$(sort $(wildcard $(RATE_RTL_DIR)/*.sv)))
RATE_DIR     ?= build/rate
RATE_TIMEOUT ?= 300
RATE_RUNS    ?= egress_3of6:6 egress_4of6:6 egress_3of3:3 egress_4of7:7 egress_hold_high:6 \
                egress_hold_low:6 egress_trickle:6 egress_unequal_6:6 egress_unequal_7:7 \
                egress_mixed_6:6 egress_mixed_3:3 egress_mixed_7:7 segments_6:6 segments_3:3 \
                segments_7:7 status_7:7:0 status_3:3:1 status_6:6:1
RATE_FAULT    = +stuck_addr=17 +stuck_bit=200 +stuck_value=0
RATE_ARGS    ?=
RATE_PENDING ?= signoff/pending

RATE_CMD = $(SIM_ENV) timeout $(RATE_TIMEOUT) $(SIM_TOOL) sim --threads $(SIM_THREADS) \
           --build-threads $(SIM_THREADS) --cache $(RATE_DIR)/cache

.PHONY: rate-check

rate-check:
	@set -f; test -f $(RATE_PENDING) || { echo "FAIL no $(RATE_PENDING)"; exit 1; }; \
	mkdir -p $(RATE_DIR)/logs; count=0; open=0; failed=0; start=$$(date +%s); \
	for entry in $(RATE_RUNS); do \
	  name=$${entry%%:*}; rest=$${entry#*:}; lanes=$${rest%%:*}; bank=$${rest#*:}; \
	  count=$$((count + 1)); \
	  pkg=$(RATE_RTL_DIR)/rpe_pkg.sv; \
	  if [ "$$lanes" != 6 ]; then \
	    mkdir -p $(RATE_DIR)/pkg_L$$lanes; \
	    sed -E "s/^([[:space:]]*localparam[[:space:]]+int[[:space:]]+LANES[[:space:]]*=[[:space:]]*)[0-9]+;/\1$$lanes;/" \
	      $$pkg > $(RATE_DIR)/pkg_L$$lanes/rpe_pkg.sv; \
	    pkg=$(RATE_DIR)/pkg_L$$lanes/rpe_pkg.sv; \
	    if ! grep -Eq "^[[:space:]]*localparam[[:space:]]+int[[:space:]]+LANES[[:space:]]*=[[:space:]]*$$lanes;" $$pkg; then \
	      echo "FAIL      -  $$name: no LANES parameter to set in $(RATE_RTL_DIR)/rpe_pkg.sv"; \
	      failed=$$((failed + 1)); continue; \
	    fi; \
	  fi; \
	  list=$(RATE_DIR)/$$name.f; \
	  printf '%s\n' $$pkg $(RATE_RTL) $(MODEL_FILES) tb/rpe_rate_tb.sv > $$list; \
	  fault=""; \
	  [ "$$bank" = "$$rest" ] || fault="+stuck_macro=u_egress.u_stage_gen[$$bank].u_sram $(RATE_FAULT)"; \
	  if tools/sim_run.sh $(RATE_DIR)/logs/$$name.log 'RATE PASS' \
	    $(RATE_CMD) -f $$list --top rpe_rate_tb --seed $(SEED) +run=$$name +seed=$(SEED) $$fault \
	    +period_ns=$(SIM_PERIOD) $(RATE_ARGS) < /dev/null; then \
	    if grep -q "^rate_$$name " $(RATE_PENDING); then echo "note: rate_$$name is listed but met in this run"; fi; \
	  elif grep -q "^rate_$$name " $(RATE_PENDING); then \
	    echo "OPEN      -  $$name (listed in $(RATE_PENDING) as rate_$$name)"; open=$$((open + 1)); \
	  else \
	    failed=$$((failed + 1)); \
	  fi; \
	  grep -a -E '^(FIGURE|snapshot|expected|bits that differ)' $(RATE_DIR)/logs/$$name.log | sed 's/^/      /'; \
	done; \
	echo "$$count runs, $$open open, $$failed failed, $$(( $$(date +%s) - start )) s"; \
	[ $$count -gt 0 ] && [ $$failed -eq 0 ]

# ----------------------------------------------------------------------------
# Record FIFOs alone
# ----------------------------------------------------------------------------

# Random pushes with the compactor's spill and a consumer that stops in
# bursts, through the output-run FIFO and the selection queue.
# QUEUE_RTL_DIR points the RTL files at another folder.
QUEUE_RTL_DIR ?= rtl
QUEUE_DIR     ?= build/queue
QUEUE_RTL      = $(filter-out $(QUEUE_RTL_DIR)/rpe_pkg.sv,$(sort $(wildcard $(QUEUE_RTL_DIR)/*.sv)))

.PHONY: queue-check

queue-check:
	@set -f; mkdir -p $(QUEUE_DIR)/logs; \
	printf '%s\n' $(QUEUE_RTL_DIR)/rpe_pkg.sv $(QUEUE_RTL) $(MODEL_FILES) \
	  tb/rpe_queue_tb.sv > $(QUEUE_DIR)/queue.f; \
	tools/sim_run.sh $(QUEUE_DIR)/logs/queue_$(SEED).log 'QUEUE PASS' \
	  $(SIM_ENV) timeout 300 $(SIM_TOOL) sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) \
	  --cache $(QUEUE_DIR)/cache -f $(QUEUE_DIR)/queue.f --top rpe_queue_tb --seed $(SEED) \
	  +seed=$(SEED) +period_ns=$(SIM_PERIOD) < /dev/null

.DEFAULT_GOAL := $(sim_including_goal)

include tools/trace.mk
