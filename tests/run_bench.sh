#!/usr/bin/env bash
# Top-level testbench runs
set -uo pipefail
cd "$(dirname "$0")/.."

# The sign-off bench takes twelve runs at most, so later runs are listed apart.
signoff_runs=(workload offset_fast offset_slow notice_early notice_late detect_only swap_back long_gap reset_pending
              false_event host fifo_resets)
extra_runs=(start_shift takeover_slip init_frequency init_phase init_quadrant init_disable init_late)
runs=("${signoff_runs[@]}" "${extra_runs[@]}")
if [ $# -gt 0 ]; then
  runs=("$@")
fi

build=${BENCH_BUILD:-build/bench/top}
kit=${PDK_ROOT:?PDK_ROOT is not set}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
mkdir -p "$build"

# build the bench once
echo "bench: building with Verilator"
rtl=${BENCH_RTL:-rtl}
sources=("$rtl/hsa_pkg.sv" $(ls "$rtl"/*.sv | grep -v '/hsa_pkg.sv$') tb/sky130_sram_2kbyte_1rw1r_32x512_8.sv
         tb/coua_hsa_tb.sv)
if ! verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL -DUNIT_DELAY=#0 \
    --top-module coua_hsa_tb -Mdir "$build" -o coua_hsa_tb \
    "$kit/primitives.v" "$kit/sky130_fd_sc_hd.v" "${sources[@]}" > "$build/build.log" 2>&1; then
  grep -m 20 '%Error' "$build/build.log"
  echo "bench: build failed, see $build/build.log"
  exit 1
fi

# run each test as the sign-off command does
failed=()
signoff_seconds=0
total_start=$(date +%s.%N)
for run in "${runs[@]}"; do
  log="$build/$run.log"
  start=$(date +%s.%N)
  "$build/coua_hsa_tb" "+test=$run" +period_ns=12.5 > "$log" 2>&1
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  if [[ " ${signoff_runs[*]} " == *" $run "* ]]; then
    signoff_seconds=$(echo "$signoff_seconds + $seconds" | bc)
  fi
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
    printf 'bench: %-14s PASS  %5.1f s  %s\n' "$run" "$seconds" "$(grep '^FIGURE' "$log" | tr '\n' ' ')"
  else
    printf 'bench: %-14s FAIL  %5.1f s  %s\n' "$run" "$seconds" "$(grep -m 1 'BENCH FAIL' "$log" || echo "$last")"
    failed+=("$run")
  fi
done
seconds=$(echo "$(date +%s.%N) - $total_start" | bc)
printf 'bench: %d runs in %.1f s, the sign-off runs among them in %.1f s\n' "${#runs[@]}" "$seconds" "$signoff_seconds"

# Sign-off runs over 40 s together are too slow for the mutant and gate runs.
if [ $# -eq 0 ] && [ "$(echo "$signoff_seconds > 40" | bc)" = 1 ]; then
  echo "bench: the sign-off runs take more than 40 s together"
  failed+=(time)
fi

if [ ${#failed[@]} -gt 0 ]; then
  echo "bench: failed: ${failed[*]}"
  exit 1
fi
echo "bench: all runs pass"
