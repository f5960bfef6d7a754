# COUA-HSA scan shift mode

# Mode
# Shift mode holds scan_mode high, so the reset pins reach the flops directly, past their
# synchronizers. scan_en is left free and timed as a tester input, because its tree to the
# SCE pin of every scan flop and regional gate must settle within a shift period.
set_case_analysis 1 [get_ports scan_mode]

# clk_dsp, shifting at 20 MHz
create_clock -name clk_dsp -period 50.0 [get_ports clk_dsp]
set_clock_uncertainty -setup 0.4 [get_clocks clk_dsp]
set_clock_uncertainty -hold 0.05 [get_clocks clk_dsp]

# clk_fec, shifting at 20 MHz
create_clock -name clk_fec -period 50.0 [get_ports clk_fec]
set_clock_uncertainty -setup 0.3 [get_clocks clk_fec]
set_clock_uncertainty -hold 0.05 [get_clocks clk_fec]

# Drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Slew limit
# OpenSTA takes no slew limit on a pin, so this one covers the design. It is the SRAM
# library's own default, and the SRAM address and mask pins are held to it in place of
# their 0.04 ns, which no cell meets at the slow corner.
set_max_transition 0.5 [current_design]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has only a typical view, so its delays get 10 % either way.
set sram [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -early 0.90 -cell_delay $sram
set_timing_derate -late 1.10 -cell_delay $sram

# Port budgets count from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
set dsp_arrival [at_mean_arrival clk_dsp]
set fec_arrival [at_mean_arrival clk_fec]

# Tester budgets
# The tester drives every input 20 ns after a shift edge and strobes every output
# 20 ns before the next one. Chains 0 to 6 shift on clk_dsp and chain 7 on clk_fec.
set dsp_inputs [get_ports {smp_valid smp_i[*] smp_q[*] host_cmd_valid host_cmd_data[*] host_rsp_ready scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set dsp_outputs [get_ports {host_cmd_ready host_rsp_valid host_rsp_data[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$dsp_arrival -max 20.0 $dsp_inputs
set_input_delay {*}$dsp_arrival -min 0.0 $dsp_inputs
set_output_delay {*}$dsp_arrival -max 20.0 $dsp_outputs
set_output_delay {*}$dsp_arrival -min 0.0 $dsp_outputs

set fec_inputs [get_ports {fec_ready scan_in[7]}]
set fec_outputs [get_ports {fec_valid fec_data[*] scan_out[7]}]
set_input_delay {*}$fec_arrival -max 20.0 $fec_inputs
set_input_delay {*}$fec_arrival -min 0.0 $fec_inputs
set_output_delay {*}$fec_arrival -max 20.0 $fec_outputs
set_output_delay {*}$fec_arrival -min 0.0 $fec_outputs

# Scan enable
# scan_en takes the tester budget from the clk_dsp shift edge alone, and its paths into
# the clk_fec flops are timed between the two 50 ns clocks. An added input delay on
# clk_fec would also time it into every clk_dsp flop from the earlier clk_fec edge, and
# fail hold there by the difference in tree latency.
set scan_enable [get_ports scan_en]
set_input_delay {*}$dsp_arrival -max 20.0 $scan_enable
set_input_delay {*}$dsp_arrival -min 0.0 $scan_enable

# Reset pins
# In shift mode each reset pin drives its domain's flops directly. It stays asynchronous,
# so it is bounded by one clk_fec shift period and has no hold check.
set reset_pins [get_ports {rst_dsp_n rst_fec_n}]
set_max_delay 50.0 -ignore_clock_latency -from $reset_pins
set_false_path -hold -from $reset_pins

# Output FIFO crossings
# The clocks stay asynchronous in shift mode. Each crossing is bounded by one clk_fec
# shift period and has no hold check, as in functional mode.

# Write pointer into clk_fec
set write_pointer_sync [get_cells -hierarchical *u_write_pointer_sync*meta*]
set_max_delay 50.0 -ignore_clock_latency -from [get_clocks clk_dsp] -to $write_pointer_sync
set_false_path -hold -from [get_clocks clk_dsp] -to $write_pointer_sync

# Read pointer into clk_dsp
set read_pointer_sync [get_cells -hierarchical *u_read_pointer_sync*meta*]
set_max_delay 50.0 -ignore_clock_latency -from [get_clocks clk_fec] -to $read_pointer_sync
set_false_path -hold -from [get_clocks clk_fec] -to $read_pointer_sync

# Stored words into the FEC output register
set storage [get_cells -hierarchical *u_fifo*storage*]
set read_data [get_cells -hierarchical *u_fifo*read_data*]
set_max_delay 50.0 -ignore_clock_latency -from $storage -to $read_data
set_false_path -hold -from $storage -to $read_data
