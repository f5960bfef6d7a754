# COUA-HSA build

SHELL := /bin/bash
THREADS ?= 6
BUILD := $(CURDIR)/build
FLOW_WORK := $(BUILD)/flow
RESULTS := $(FLOW_WORK)/results/sky130hd/coua_hsa/base
KIT := $(BUILD)/kit
SRAM := sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_VIEWS := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
CELL_MODELS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd__blackbox.v
RTL := rtl/hsa_pkg.sv $(filter-out rtl/hsa_pkg.sv,$(sort $(wildcard rtl/*.sv)))

ORFS = $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(FLOW_WORK) KIT_DIR=$(KIT) NUM_CORES=$(THREADS)

.PHONY: all ci rtl-lint kit synth floorplan global-place place check-floorplan cts route final views signoff clean-flow

all: place

ci:
	bash scripts/ci.sh

# Lint the RTL
rtl-lint:
	verilator --lint-only -Wall -Wno-UNUSED -Wno-PINCONNECTEMPTY --timescale 1ns/1ps --top-module coua_hsa flow/lint.vlt $(RTL) tb/$(SRAM).sv $(CELL_MODELS)

# Run-time copies of the SRAM views
kit: $(KIT)/$(SRAM).lef $(KIT)/$(SRAM).lib

# Add an antenna gate area to every input pin, which the kit's LEF leaves out
$(KIT)/$(SRAM).lef: $(SRAM_VIEWS)/lef/$(SRAM).lef
	mkdir -p $(KIT)
	sed 's/^\( *\)DIRECTION INPUT ;/&\n\1ANTENNAGATEAREA 0.06 ;/' $< > $@

# Drop the 0.04 ns pin slew limit, so that repair works to the SDC's limit
$(KIT)/$(SRAM).lib: $(SRAM_VIEWS)/lib/$(SRAM)_TT_1p8V_25C.lib
	mkdir -p $(KIT)
	sed '/max_transition *: *0\.04 *;/d' $< > $@

# Flow stages
synth: kit
	$(ORFS) synth

floorplan: synth
	$(ORFS) floorplan

global-place: floorplan
	$(ORFS) $(RESULTS)/3_3_place_gp.odb

place: floorplan
	$(ORFS) place

# Hold the placed design to the floorplan and scan targets
check-floorplan: place
	openroad -no_init -no_splash -exit -threads $(THREADS) scripts/check_floorplan.tcl \
	  | tee $(BUILD)/check_floorplan.log; test $${PIPESTATUS[0]} -eq 0

# Stages not yet written
cts route final views signoff:
	@echo "make $@: this stage has no script yet" >&2
	@exit 1

clean-flow:
	rm -rf $(FLOW_WORK)
