#!/usr/bin/env bash
# Scan shift simulation
set -uo pipefail
cd "$(dirname "$0")/.."

results=build/flow/results/sky130hd/coua_hsa/base
work=build/scan/sim
netlist=""
chains=""
simulator=verilator
seed=1

usage() {
  echo "usage: $0 [--results DIR] [--netlist FILE] [--chains FILE] [--work DIR] [--icarus] [--seed N]" >&2
  exit 2
}

while [ $# -gt 0 ]; do
  case $1 in
    --results) results=$2; shift 2 ;;
    --netlist) netlist=$2; shift 2 ;;
    --chains) chains=$2; shift 2 ;;
    --work) work=$2; shift 2 ;;
    --icarus) simulator=icarus; shift ;;
    --seed) seed=$2; shift 2 ;;
    *) usage ;;
  esac
done

chains=${chains:-$results/scan_chains.txt}
mkdir -p "$work"
kit=${PDK_ROOT:?PDK_ROOT is not set}/sky130A/libs.ref/sky130_fd_sc_hd/verilog

# Take the final netlist, or write one from the latest stitched database
if [ -z "$netlist" ]; then
  if [ -f "$results/6_final.v" ]; then
    netlist=$results/6_final.v
  else
    database=""
    for stage in 5_route 4_cts 3_place 3_5_place_dp 3_4_place_resized 3_3_place_gp 3_1_place_gp_skip_io; do
      if [ -f "$results/$stage.odb" ]; then
        database=$results/$stage.odb
        break
      fi
    done
    if [ -z "$database" ]; then
      echo "scan: no netlist and no placed database under $results"
      echo "SCAN FAIL"
      exit 1
    fi
    netlist=$work/$(basename "$database" .odb).v
    echo "scan: writing $netlist from $database"
    if ! echo "read_db $database
write_verilog $netlist" | openroad -no_init -no_splash -exit -threads 2 > "$work/write_netlist.log" 2>&1; then
      tail -n 5 "$work/write_netlist.log"
      echo "SCAN FAIL"
      exit 1
    fi
  fi
fi
if [ ! -f "$netlist" ] || [ ! -f "$chains" ]; then
  echo "scan: missing $netlist or $chains"
  echo "SCAN FAIL"
  exit 1
fi
echo "scan: netlist $netlist"
echo "scan: chain list $chains"

# Count each chain's flops in the list
lengths=$(awk '$1 !~ /^#/ && $2 ~ /^[0-9]+$/ { count[$1]++ }
  END { for (chain = 0; chain < 8; chain++) printf "+length%d=%d ", chain, count[chain] }' "$chains")
echo "scan: lengths ${lengths//+length/}"

# Build the bench around the netlist
# UNIT_DELAY gives every flop a 1 ns clock-to-output delay, so that a flop behind a deeper
# branch of the clock tree never sees its neighbour's new value in the same time step.
sources=("$kit/primitives.v" "$kit/sky130_fd_sc_hd.v" tb/sky130_sram_2kbyte_1rw1r_32x512_8.sv "$netlist"
         tests/scan/scan_shift_tb.sv)
start=$(date +%s)
echo "scan: building with $simulator"
if [ "$simulator" = verilator ]; then
  # Compile the model without optimization. At the default level the C++ build of the full
  # netlist took 30 minutes against 5, and the shift itself takes seconds either way.
  verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL -DUNIT_DELAY=#1 \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" --top-module scan_shift_tb -Mdir "$work/obj" -o scan_shift_tb "${sources[@]}" > "$work/build.log" 2>&1
  built=$?
  run=("$work/obj/scan_shift_tb")
else
  iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#1 -s scan_shift_tb -o "$work/scan_shift_tb.vvp" \
    "${sources[@]}" > "$work/build.log" 2>&1
  built=$?
  run=(vvp -n "$work/scan_shift_tb.vvp")
fi
if [ $built -ne 0 ]; then
  grep -m 20 -i 'error' "$work/build.log"
  echo "scan: build failed, see $work/build.log"
  echo "SCAN FAIL"
  exit 1
fi
echo "scan: built in $(( $(date +%s) - start )) s"

# Shift every chain
start=$(date +%s)
# shellcheck disable=SC2086
"${run[@]}" $lengths "+seed=$seed" > "$work/shift.log" 2>&1
grep '^scan:' "$work/shift.log"
echo "scan: simulated in $(( $(date +%s) - start )) s"
if [ "$(grep -c '^scan: chain .* PASS$' "$work/shift.log")" -eq 8 ] && grep -qx 'SCAN PASS' "$work/shift.log"; then
  echo "SCAN PASS"
  exit 0
fi
echo "SCAN FAIL"
exit 1
