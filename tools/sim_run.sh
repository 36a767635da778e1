#!/bin/sh
# ----------------------------------------------------------------------------
# sim_run.sh: one simulation, judged by its exit and pass line
# ----------------------------------------------------------------------------

# sim_run.sh LOG PASS_LINE COMMAND...
# The run passes only if COMMAND exits with 0 and the last line of LOG that
# starts with the first word of PASS_LINE is PASS_LINE itself. A time-out,
# a crash or a missing line fails.

log=$1
pass=$2
shift 2

start=$(date +%s)
"$@" > "$log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))

word=${pass%% *}
result=$(grep -a "^$word" "$log" | tail -n 1)
name=$(basename "$log" .log)

if [ $status -eq 0 ] && [ "$result" = "$pass" ]; then
  printf 'PASS  %5d s  %s\n' $seconds "$name"
  exit 0
fi

printf 'FAIL  %5d s  %s  exit %d: %s\n' $seconds "$name" $status "${result:-no result line}"
[ -n "$result" ] || tail -n 5 "$log"
exit 1
