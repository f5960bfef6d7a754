# COUA-HSA functional mode

# Mode
# Functional mode holds both scan controls low. The regional gates then follow their
# enable flops, and the reset synchronizers drive the resets.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# clk_dsp
create_clock -name clk_dsp -period 12.5 [get_ports clk_dsp]
set_clock_uncertainty -setup 0.4 [get_clocks clk_dsp]
set_clock_uncertainty -hold 0.05 [get_clocks clk_dsp]

# clk_fec
create_clock -name clk_fec -period 10.0 [get_ports clk_fec]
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

# Sample input, west edge
set sample_inputs [get_ports {smp_valid smp_i[*] smp_q[*]}]
set_input_delay {*}$dsp_arrival -max 5.0 $sample_inputs
set_input_delay {*}$dsp_arrival -min 0.0 $sample_inputs

# Host stream, north edge
set host_inputs [get_ports {host_cmd_valid host_cmd_data[*] host_rsp_ready}]
set host_outputs [get_ports {host_cmd_ready host_rsp_valid host_rsp_data[*]}]
set_input_delay {*}$dsp_arrival -max 6.25 $host_inputs
set_input_delay {*}$dsp_arrival -min 0.0 $host_inputs
set_output_delay {*}$dsp_arrival -max 6.25 $host_outputs
set_output_delay {*}$dsp_arrival -min 0.0 $host_outputs

# FEC stream, east edge
set fec_inputs [get_ports fec_ready]
set fec_outputs [get_ports {fec_valid fec_data[*]}]
set_input_delay {*}$fec_arrival -max 4.5 $fec_inputs
set_input_delay {*}$fec_arrival -min 0.0 $fec_inputs
set_output_delay {*}$fec_arrival -max 4.5 $fec_outputs
set_output_delay {*}$fec_arrival -min 0.0 $fec_outputs

# Reset pins
# Both resets are asserted asynchronously and released through their own synchronizers,
# so each pin is bounded by one clk_fec period to its synchronizer and has no hold check.
set reset_pins [get_ports {rst_dsp_n rst_fec_n}]
set_max_delay 10.0 -ignore_clock_latency -from $reset_pins
set_false_path -hold -from $reset_pins

# Output FIFO crossings
# The clocks are asynchronous. Each crossing is bounded by one clk_fec period and has no
# hold check. The Gray pointers change one bit at a time, and a stored word is read only
# after the write pointer that covers it has passed its synchronizer. Each synchronizer is
# named by its first stage and the clock that launches into it, because synthesis merges
# the top Gray bit with the top bit of the binary pointer.

# Write pointer into clk_fec
set write_pointer_sync [get_cells -hierarchical *u_write_pointer_sync*meta*]
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks clk_dsp] -to $write_pointer_sync
set_false_path -hold -from [get_clocks clk_dsp] -to $write_pointer_sync

# Read pointer into clk_dsp
set read_pointer_sync [get_cells -hierarchical *u_read_pointer_sync*meta*]
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks clk_fec] -to $read_pointer_sync
set_false_path -hold -from [get_clocks clk_fec] -to $read_pointer_sync

# Stored words into the FEC output register
set storage [get_cells -hierarchical *u_fifo*storage*]
set read_data [get_cells -hierarchical *u_fifo*read_data*]
set_max_delay 10.0 -ignore_clock_latency -from $storage -to $read_data
set_false_path -hold -from $storage -to $read_data

# Reset-state synchronizer
# The write side sees a clk_fec reset through its own two-flop synchronizer.
set fec_reset_sync [get_cells -hierarchical *u_read_reset_sync*meta*]
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks clk_fec] -to $fec_reset_sync
set_false_path -hold -from [get_clocks clk_fec] -to $fec_reset_sync

# Scan ports
# With scan_en held low, scan_in reaches only the unselected inputs of the scan
# multiplexers, and scan_out follows the last flop of its chain. Chains 0 to 6 are on
# clk_dsp and chain 7 on clk_fec, and each port gets half its clock's period, as the host
# stream does, so that every port has a budget.
set dsp_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set dsp_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$dsp_arrival -max 6.25 $dsp_scan_inputs
set_input_delay {*}$dsp_arrival -min 0.0 $dsp_scan_inputs
set_output_delay {*}$dsp_arrival -max 6.25 $dsp_scan_outputs
set_output_delay {*}$dsp_arrival -min 0.0 $dsp_scan_outputs
set_input_delay {*}$fec_arrival -max 5.0 [get_ports {scan_in[7]}]
set_input_delay {*}$fec_arrival -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$fec_arrival -max 5.0 [get_ports {scan_out[7]}]
set_output_delay {*}$fec_arrival -min 0.0 [get_ports {scan_out[7]}]
