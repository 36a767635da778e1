#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# signoff.sh: full rebuild, sign-off run and own checks
# ----------------------------------------------------------------------------

set -u
cd "$(dirname "$0")/.."

out=${SIGNOFF_OUT:-build/signoff/rpe}
logs=build/signoff_logs
mkdir -p "$logs"

passed=0
open=0
failed=0
summary=()

# A step that fails counts as open when signoff/pending lists its key.
step() {
  local name=$1
  local key=$2
  shift 2
  local start=$SECONDS
  echo "---- $name"
  if "$@" > "$logs/$name.log" 2>&1; then
    passed=$((passed + 1))
    summary+=("PASS $name")
  elif [ -n "$key" ] && grep -q "^$key " signoff/pending; then
    open=$((open + 1))
    summary+=("OPEN $name (signoff/pending: $key)")
  else
    failed=$((failed + 1))
    summary+=("FAIL $name")
    tail -n 25 "$logs/$name.log"
  fi
  echo "${summary[-1]} ($((SECONDS - start)) s)"
}

# ----------------------------------------------------------------------------
# Rebuild
# ----------------------------------------------------------------------------

step synth       ""                  make synth
step flow        ""                  make flow
step views       ""                  make lef spef netlist sdc views-gds
step liberty     views_liberty_ports make liberty

# The committed views must equal the ones just built, headers included.
step views_check views_committed     make views-check

# The IR feed points follow the M7 straps of this layout.
step ir_sources  ""                  python3 scripts/ir_sources.py build/pnr/6_final.def signoff/rpe.sources.toml

# ----------------------------------------------------------------------------
# Own checks
# ----------------------------------------------------------------------------

step clock       clock_port_spread   make clock-check
step floorplan   ""                  make check-floorplan
step timing      ""                  make check-timing
step stripes     ""                  make check-sram-stripes
step scan        scan_shift          make scan-check
step scan_cut    ""                  make scan-check-cut
step reset       reset_unknown       make reset-check
step rate        ""                  make rate-check
step queue       ""                  make queue-check
step slvt        ""                  python3 scripts/slvt_share.py build/pnr/6_final.v
step targets     ""                  make check-targets
step clock_slew  clock_slew          make clock-slew

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# SIGNOFF OPEN exits 0, with every failed item listed in signoff/pending.
step signoff     ""                  signoff run signoff/rpe.toml --out "$out" ${SIGNOFF_ARGS:-}
tail -n 1 "$logs/signoff.log"

# The power goal again by the project's own estimate, from the activity of
# the run above (the fault of the goal is caught by this check)
step power_goal  power_goal          make check-power-goal POWER_GOAL_ACTIVITY="$out/activity/activity.tcl"

echo
printf '%s\n' "${summary[@]}"
echo "$passed passed, $open open, $failed failed"
[ "$failed" -eq 0 ]
