#!/usr/bin/env bash
# Four-state reset simulation
set -euo pipefail
cd "$(dirname "$0")/.."

out=build/four_state
mkdir -p "$out"
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
rtl="rtl/hsa_pkg.sv $(ls rtl/*.sv | grep -v hsa_pkg.sv | tr '\n' ' ')"

# Elaborate the RTL into plain Verilog, keeping the kit cells and SRAMs as instances
echo "four_state: elaborating the RTL"
sed -n '/^module sky130_fd_sc_hd__sdlclkp_4 /,/^endmodule/p' "$cells/sky130_fd_sc_hd__blackbox.v" > "$out/cells_blackbox.v"
yosys -q -l "$out/elaborate.log" -p "read_verilog -lib $out/cells_blackbox.v; read_verilog -sv -lib tb/sky130_sram_2kbyte_1rw1r_32x512_8.sv; read_slang $rtl --top coua_hsa; hierarchy -top coua_hsa; proc; opt_clean; write_verilog -noattr $out/coua_hsa_rtl.v"

# Simulate with the kit's functional cell models
echo "four_state: simulating in Icarus"
iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#0 -o "$out/reset_tb.vvp" -s reset_tb \
  tests/four_state/reset_tb.v "$out/coua_hsa_rtl.v" tb/sky130_sram_2kbyte_1rw1r_32x512_8.sv \
  "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" 2> "$out/iverilog.log" || { cat "$out/iverilog.log"; exit 1; }
vvp -n "$out/reset_tb.vvp" | tee "$out/reset_tb.log"
grep -q '^PASS' "$out/reset_tb.log"
