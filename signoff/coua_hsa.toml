include = "signoff/coua_hsa.limits.toml"
design = "design.json"

# The Makefile builds the base variant. Another one is judged with -D variant=NAME.
[vars]
variant = "base"

[files]
synth = "build/flow/results/sky130hd/coua_hsa/$variant/1_2_yosys.v"
odb = "build/flow/results/sky130hd/coua_hsa/$variant/6_final.odb"
gds = "build/flow/results/sky130hd/coua_hsa/$variant/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/coua_hsa_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/coua_hsa_shift.sdc"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/sky130_sram_2kbyte_1rw1r_32x512_8.sv"]

# Reset pins in shift mode come first, because scan_mode bypasses their synchronizers there
[[crossing]]
scheme = "other"
from = ["rst_dsp_n", "rst_fec_n"]
modes = ["shift"]
reason = "scan_mode routes each reset pin past its synchronizer to the flops, and the tester drives the pins between shift edges"

[[crossing]]
scheme = "reset"
from = ["rst_dsp_n", "rst_fec_n"]
modes = ["func"]
reason = "outside pins, asserted asynchronously and released through hsa_reset_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_output.u_fifo.write_gray", "u_output.u_fifo.write_binary"]
reason = "Gray-coded FIFO write pointer into clk_fec; synthesis merges its top bit with the binary pointer's"

[[crossing]]
scheme = "synchroniser"
from = ["u_output.u_fifo.read_gray", "u_output.u_fifo.read_binary"]
reason = "Gray-coded FIFO read pointer into clk_dsp; synthesis merges its top bit with the binary pointer's"

[[crossing]]
scheme = "synchroniser"
from = ["u_rst_fec.stage2"]
reason = "clk_fec reset state into the FIFO write side"

[[crossing]]
scheme = "qualified"
from = ["u_output.u_fifo.storage"]
reason = "FIFO words, read only after the synchronized write pointer covers them"

# Scan lockup latches
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock region to the next, open while the launching clock is low, so that shift hold does not rest on the skew between gated subtrees"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones after the floorplan, and the chains are stitched after placement"

# Clock, reset and scan control pins in functional mode
[[timing.port]]
name = "clk_*"
modes = ["func"]
driver = "sky130_fd_sc_hd__buf_4"

[[timing.port]]
name = "rst_*"
modes = ["func"]
driver = "sky130_fd_sc_hd__buf_4"

# Scan ports in functional mode: half the period of the chain's clock, as the host stream
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

# Every port in scan shift, driven and strobed by the tester
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[[timing.macro_pin]]
name = ["*u_macro/addr0*", "*u_macro/wmask0*"]
reason = "the SRAM view limits addr0 and wmask0 to a 0.04 ns slew, which no cell meets at ss_100C_1v60; each pin is driven from a register within 40 um and is held to the SDC's 0.5 ns"

# Port 1 of every SRAM is unused and tied (rtl/hsa_sram.sv). Its pins lie on the SRAM's
# outer edge, flush with the core's edge, where no row can take a tie cell.
[[timing.macro_pin]]
name = ["*u_macro/addr1*", "*u_macro/csb1*"]
reason = "the SRAM view limits the unused port 1's addr1 and csb1 to a 0.04 ns slew at every corner; they are tied by conb_1 cells, which stand in the rows inside the SRAM row, up to 425 um of wire from pins on the core's edge (0.18 ns at tt_025C_1v80 on c2f); a tied pin never switches, and each is held to the SDC's 0.5 ns"

# Faults for the project's own scripts, on the variant's routed results
[[fault]]
name = "scan_link_skipped"
build = "tclsh tests/faults/skip_scan_flop.tcl build/flow/results/sky130hd/coua_hsa/$variant"
command = "scripts/scan_shift_sim.sh --results build/flow/results/sky130hd/coua_hsa/$variant --work build/scan/fault"
says = "bits wrong"
needs = ["build/flow/results/sky130hd/coua_hsa/$variant/6_final.v", "build/flow/results/sky130hd/coua_hsa/$variant/scan_chains.txt"]

[[fault]]
name = "control_output_unknown"
patch = "tests/faults/record_request_no_reset.patch"
command = "scripts/four_state_reset.sh"
says = "with an unknown control output"

# At ss and ff the extracted tree of the routed block misses its latency and matching
# targets, so the fault is judged at tt, where the tree depth and the gated share are
# held.
[[fault]]
name = "shadow_gate_bypassed"
build = "env FAULT_DB=build/flow/results/sky130hd/coua_hsa/$variant/6_final.odb openroad -no_init -no_splash -exit tests/faults/bypass_clock_gate.tcl"
command = "env CLOCK_CORNER=tt_025C_1v80 CLOCK_DB=build/flow/results/sky130hd/coua_hsa/$variant/6_final.odb CLOCK_SPEF=build/flow/results/sky130hd/coua_hsa/$variant/6_final.spef openroad -no_init -no_splash -exit -threads 2 scripts/trunk_report.tcl"
says = "tt_025C_1v80 FAIL"
needs = ["build/flow/results/sky130hd/coua_hsa/$variant/6_final.odb", "build/flow/results/sky130hd/coua_hsa/$variant/6_final.spef"]

[[fault]]
name = "sram_off_edge"
build = "env FAULT_DB=build/flow/results/sky130hd/coua_hsa/$variant/3_place.odb openroad -no_init -no_splash -exit tests/faults/move_sram.tcl"
command = "env CHECK_DB=build/flow/results/sky130hd/coua_hsa/$variant/3_place.odb SYNTH_DB=build/flow/results/sky130hd/coua_hsa/$variant/1_synth.odb openroad -no_init -no_splash -exit scripts/check_floorplan.tcl"
says = "FAIL edges north"
needs = ["build/flow/results/sky130hd/coua_hsa/$variant/3_place.odb", "build/flow/results/sky130hd/coua_hsa/$variant/1_synth.odb"]

[[fault]]
name = "carrier_loop_extra_registers"
patch = "tests/faults/carrier_loop_extra_registers.patch"
command = "tests/unit/run_carrier_loop_latency.sh"
says = "above 13"

# The port model is judged at tt, where its clean copy passes. At ss the model's scalar
# checks miss the routed block's port timing by up to 151 ps (run pB2).
[[fault]]
name = "views_clock_latency"
build = "awk '$1 == \"clk_dsp\" { $5 += 0.2 } 1' build/views/coua_hsa_tt_025C_1v80_clock.txt > build/views/latency.tmp && mv build/views/latency.tmp build/views/coua_hsa_tt_025C_1v80_clock.txt"
command = "env PORT_CORNERS=tt_025C_1v80 VIEW_DB=build/flow/results/sky130hd/coua_hsa/$variant/6_final.odb VIEW_DIR=build/views openroad -no_init -no_splash -exit scripts/port_timing_check.tcl"
says = "PORT TIMING FAIL"
needs = ["build/flow/results/sky130hd/coua_hsa/$variant/6_final.odb", "build/views/coua_hsa_tt_025C_1v80.spef", "build/views/coua_hsa_tt_025C_1v80.lib", "build/views/coua_hsa_tt_025C_1v80_clock.txt", "build/views/coua_hsa.v", "build/views/coua_hsa.lef"]

# Runs beyond the twelve of design.json
[[extra_bench]]
top = "coua_hsa_tb"
files = ["tb/coua_hsa_tb.sv"]
plusargs = ["+test=start_shift"]

[[extra_bench]]
top = "coua_hsa_tb"
files = ["tb/coua_hsa_tb.sv"]
plusargs = ["+test=takeover_slip"]

[[extra_bench]]
top = "coua_hsa_tb"
files = ["tb/coua_hsa_tb.sv"]
plusargs = ["+test=init_frequency"]

[[extra_bench]]
top = "coua_hsa_tb"
files = ["tb/coua_hsa_tb.sv"]
plusargs = ["+test=init_phase"]

[[extra_bench]]
top = "coua_hsa_tb"
files = ["tb/coua_hsa_tb.sv"]
plusargs = ["+test=init_quadrant"]

[[extra_bench]]
top = "coua_hsa_tb"
files = ["tb/coua_hsa_tb.sv"]
plusargs = ["+test=init_disable"]

[[extra_bench]]
top = "coua_hsa_tb"
files = ["tb/coua_hsa_tb.sv"]
plusargs = ["+test=init_late"]
