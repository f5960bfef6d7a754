`verilator_config
// Kit cell stubs and the SRAM model are not ours to lint
lint_off -file "*/sky130_fd_sc_hd__blackbox.v"
lint_off -file "*/tb/sky130_sram_2kbyte_1rw1r_32x512_8.sv"
