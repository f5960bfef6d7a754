#!/usr/bin/env bash
# Continuous integration checks
set -uo pipefail
cd "$(dirname "$0")/.."

threads=${THREADS:-8}
results=build/flow/results/sky130hd/coua_hsa/base
logs=build/ci
mkdir -p "$logs"
passed=0
failed=0
failures=()

# Run one step, keep its log and count it
step() {
  local name=$1
  shift
  echo "ci: $name"
  local start=$SECONDS
  if "$@" > "$logs/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "ci: $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "ci: $name FAILED in $((SECONDS - start)) s, last lines of $logs/$name.log:"
    tail -n 25 "$logs/$name.log"
  fi
}

# Judge a sign-off run by its verdict line
signoff_step() {
  local out=$1
  shift
  signoff run signoff/coua_hsa.toml --out "$out" "$@" || return 1
}

# Sources, bench, coverage and mutants
step signoff_function signoff_step build/signoff/ci_function --only lock,design,bench,coverage,mutants -j "$threads"

# Project checks on the RTL
step carrier_loop_latency tests/unit/run_carrier_loop_latency.sh
step control_unit sh tests/unit/run_control.sh
step four_state_reset scripts/four_state_reset.sh

# Flow through global placement
# Timing-driven placement is left to the full flow, because it triples this step
step global_place make global-place THREADS="$threads" GPL_TIMING_DRIVEN=0

# Constraints and taps on the placed database
step signoff_early signoff_step build/signoff/ci_early --early "$results/3_3_place_gp.odb" -j "$threads"

# Floorplan and scan targets on the placed database
step check_floorplan env CHECK_DB="$results/3_3_place_gp.odb" \
  openroad -no_init -no_splash -exit -threads "$threads" scripts/check_floorplan.tcl

if [ "$failed" -gt 0 ]; then
  echo "ci: failed steps: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
