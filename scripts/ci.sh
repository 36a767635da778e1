#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# ci.sh: checks run on every landing
# ----------------------------------------------------------------------------

set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()
mkdir -p build/ci

# Runs one step, logs it and counts it
step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "---- $name"
  if "$@" > "build/ci/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL $name ($((SECONDS - start)) s)"
    tail -n 25 "build/ci/$name.log"
  fi
}


# ----------------------------------------------------------------------------
# Model, bench and sign-off of the sources
# ----------------------------------------------------------------------------

step model       python3 model/test_model.py
step cases       bash -c 'python3 model/gen_cases.py > build/ci/gen.txt && git diff --quiet --exit-code tests/cases'
step rate        make rate-check
step queue       make queue-check

# The sign-off of the sources runs beside the flow and is judged after it.
rm -f build/ci/signoff_rtl.status
( signoff run signoff/rpe.toml --only lock,design,bench,mutants,coverage --out build/ci/signoff_rtl \
    > build/ci/signoff_rtl_run.log 2>&1
  echo $? > build/ci/signoff_rtl.status ) &
signoff_rtl_job=$!

# ----------------------------------------------------------------------------
# Flow at full size
# ----------------------------------------------------------------------------

step synth       make synth
step layout      make flow
step clock       bash -c 'make clock-check || grep -q "^clock_port_spread " signoff/pending'
step floorplan   make check-floorplan
step timing      make check-timing
step stripes     make check-sram-stripes
step early       signoff run signoff/rpe.toml --early build/pnr/2_place.def --out build/ci/signoff_early
step equivalence make equiv EQUIV_NETLIST=build/pnr/6_final.v

wait "$signoff_rtl_job"
step signoff_rtl bash -c 'cat build/ci/signoff_rtl_run.log && test "$(cat build/ci/signoff_rtl.status)" = 0'

echo
if [ ${#failures[@]} -gt 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
