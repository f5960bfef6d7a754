# COUA-HSA limits, from the specification

kind = "block"
kit = "sky130hd"

# Ceiling at twice the planned size, corrected to 75,000 cells at six taps by the first synthesis
cells = 150000

# Functional clocks
[[timing.clock]]
name = "clk_dsp"
modes = ["func"]
period_ns = 12.5
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "clk_fec"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

# Scan shift at 20 MHz on both clock pins
[[timing.clock]]
name = "clk_dsp"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "clk_fec"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.3]

# Sample input, west edge
[[timing.port]]
name = "smp_*"
modes = ["func"]
input_ns = [0.0, 5.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

# Host stream, north edge
[[timing.port]]
name = "host_*"
modes = ["func"]
input_ns = [0.0, 6.25]
output_ns = [0.0, 6.25]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

# FEC output, east edge
[[timing.port]]
name = "fec_*"
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

# Static IR drop per rail
[limits]
ir_drop_pct = 3

# Signals on met1 to met4, power on met4 and met5
[routing]
top_layer = "met4"
top_supply_layer = "met5"

# SRAM power assumed for IR analysis
[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 3.0

# One symbol per four clk_dsp cycles, from the workload run
[[goal]]
figure = "bench_cycles_per_symbol"
max = 4.0

# Outline at RTL freeze: 1.5:1 at 45 % starting utilization
[[goal]]
figure = "die_area_um2"
max = 6990000
