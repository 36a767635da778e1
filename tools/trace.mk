# ----------------------------------------------------------------------------
# trace.mk: merge trace of testbench runs and its loss table
# ----------------------------------------------------------------------------

# The rules here must not become the default goal of the including Makefile.
trace_including_goal := $(.DEFAULT_GOAL)

TRACE_DIR          ?= build/trace
TRACE_PROBE        ?= tb/rpe_merge_trace.sv
TRACE_WINDOW_RUNS  ?= workload_1
TRACE_STRETCH_RUNS ?= random_1 random_2 batches_1

.PHONY: merge-trace

# ----------------------------------------------------------------------------
# Merge trace
# ----------------------------------------------------------------------------

# A run is named TEST_SEED and takes its plusargs from design.json. The
# probe binds itself into the testbench, so the top is that of make sim.
# Window runs are judged in the testbench's segment windows, stretch runs
# from their first to their last accepted beat.
merge-trace: sim-files
	@set -f; mkdir -p $(TRACE_DIR); top=$$($(BENCH) top); \
	count=0; failed=0; start=$$(date +%s); \
	for run in $(TRACE_WINDOW_RUNS) $(TRACE_STRETCH_RUNS); do \
	  test=$${run%_*}; seed=$${run##*_}; \
	  count=$$((count + 1)); \
	  rm -f $(TRACE_DIR)/$$run.trace; \
	  tools/sim_run.sh $(TRACE_DIR)/$$run.log 'BENCH PASS' \
	    $(SIM_CMD) -f $(SIM_DIR)/bench.f $(TRACE_PROBE) --top $$top --seed $$seed \
	    $$($(BENCH) run $$test $$seed) +period_ns=$(SIM_PERIOD) +merge_trace=$(TRACE_DIR)/$$run.trace \
	    < /dev/null || failed=$$((failed + 1)); \
	done; \
	echo "$$count runs, $$failed failed, $$(( $$(date +%s) - start )) s"; \
	[ $$count -gt 0 ] && [ $$failed -eq 0 ]
	@python3 scripts/merge_trace.py --dir $(TRACE_DIR) --output $(TRACE_DIR)/merge_trace.rst \
	  --windows $(TRACE_WINDOW_RUNS) --stretch $(TRACE_STRETCH_RUNS)

.DEFAULT_GOAL := $(trace_including_goal)
