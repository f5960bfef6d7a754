#!/usr/bin/env bash
# Carrier loop latency test of hsa_path
set -euo pipefail
cd "$(dirname "$0")/../.."

build=build/unit/carrier_loop_latency
mkdir -p "$build"

# build
echo "carrier loop latency: building"
if ! verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
    --top-module carrier_loop_latency_tb -Mdir "$build" -o carrier_loop_latency_tb \
    rtl/hsa_pkg.sv -y rtl tests/unit/carrier_loop_latency_tb.sv > "$build/build.log" 2>&1; then
  tail -n 20 "$build/build.log"
  echo "carrier loop latency: build failed, see $build/build.log"
  exit 1
fi

# run
echo "carrier loop latency: running"
"$build/carrier_loop_latency_tb" | grep -v '^- ' | tee "$build/run.log"
grep -q '^PASS carrier loop latency' "$build/run.log"
