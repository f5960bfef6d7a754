# COUA-HSA build

SHELL := /bin/bash
THREADS ?= 8
BUILD := $(CURDIR)/build
FLOW_WORK := $(BUILD)/flow
VARIANT ?= base
RESULTS := $(FLOW_WORK)/results/sky130hd/coua_hsa/$(VARIANT)
KIT := $(BUILD)/kit
SRAM := sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_VIEWS := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
CELL_MODELS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd__blackbox.v
RTL := rtl/hsa_pkg.sv $(filter-out rtl/hsa_pkg.sv,$(sort $(wildcard rtl/*.sv)))

ORFS = $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(FLOW_WORK) KIT_DIR=$(KIT) NUM_CORES=$(THREADS) FLOW_VARIANT=$(VARIANT)

.PHONY: all ci rtl-lint kit synth floorplan global-place place check-floorplan cts route eco final views signoff clean-flow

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

# Clock tree, routing and GDS
cts: place
	$(ORFS) cts

route: cts
	$(ORFS) route

# Repair slew, setup and hold on the routed database, then trim the clock leaves
# The stage reads the filled route, repairs with extracted wires and routes again. The
# clock ECO then trims the leaves from the extracted tree and reroutes the changed nets,
# and its database goes to the final stage as 5_route.odb. The repair runs again only
# when the filled route is newer than its output, and the clock ECO when either is newer
# than its output.
# Each clock ECO round leaves the groups below a stage that it splits for the next round:
# on c2's routed block the buffer branch met the trunk report's window after the third
# round (runs c2h, c2i, c2k in runs/closure_d.rst). A round that stops (a routing error,
# or violations that its router left) hands on nothing: the flow goes on from the last
# round that ended clean, and 5_5_clock_eco_rounds.txt and the round's log say so.
CLOCK_ECO_ROUNDS ?= 3
ECO_LOGS := $(FLOW_WORK)/logs/sky130hd/coua_hsa/$(VARIANT)
eco: route
	if [ ! $(RESULTS)/5_5_clock_eco.odb -nt $(RESULTS)/5_3_fillcell.odb ] || \
	   [ ! $(RESULTS)/5_5_clock_eco.odb -nt $(RESULTS)/5_4_eco.odb ]; then \
	  if [ ! $(RESULTS)/5_4_eco.odb -nt $(RESULTS)/5_3_fillcell.odb ]; then \
	    rm -f $(RESULTS)/5_4_eco.odb && \
	    $(ORFS) RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco run && \
	    test -s $(RESULTS)/5_4_eco.odb || exit 1; \
	  fi; \
	  rm -f $(RESULTS)/5_5_clock_eco.odb $(RESULTS)/5_5_clock_eco_rounds.txt; \
	  input=$(RESULTS)/5_4_eco.odb; \
	  applied=0; \
	  for round in $$(seq 1 $(CLOCK_ECO_ROUNDS)); do \
	    rm -f $(RESULTS)/5_5_clock_eco_$$round.odb; \
	    ECO_DB=$$input ECO_OUTPUT=$(RESULTS)/5_5_clock_eco_$$round.odb ECO_THREADS=$(THREADS) \
	      openroad -no_init -no_splash -exit -threads $(THREADS) flow/hooks/clock_eco.tcl \
	      | tee $(ECO_LOGS)/5_5_clock_eco_$$round.log; \
	    status=$${PIPESTATUS[0]}; \
	    if [ $$status -ne 0 ] || [ ! -s $(RESULTS)/5_5_clock_eco_$$round.odb ]; then \
	      echo "eco: clock ECO round $$round stopped (exit status $$status, $(ECO_LOGS)/5_5_clock_eco_$$round.log); the flow goes on from $$(basename $$input)" \
	        | tee -a $(RESULTS)/5_5_clock_eco_rounds.txt; \
	      rm -f $(RESULTS)/5_5_clock_eco_$$round.odb; \
	      break; \
	    fi; \
	    input=$(RESULTS)/5_5_clock_eco_$$round.odb; \
	    applied=$$round; \
	  done; \
	  echo "eco: $$applied of $(CLOCK_ECO_ROUNDS) clock ECO rounds applied; 5_route.odb is $$(basename $$input)" \
	    | tee -a $(RESULTS)/5_5_clock_eco_rounds.txt && \
	  cp $$input $(RESULTS)/5_5_clock_eco.odb && \
	  cp $(RESULTS)/5_5_clock_eco.odb $(RESULTS)/5_route.odb; \
	fi

final: eco
	$(ORFS) final

# Hand-off views
# The trunk report is written here and judged by the signoff target.
VIEWS := $(BUILD)/views
views: final
	mkdir -p $(VIEWS)
	VIEW_DB=$(RESULTS)/6_final.odb VIEW_DIR=$(VIEWS) \
	  openroad -no_init -no_splash -exit scripts/write_views.tcl | tee $(VIEWS)/views.log; \
	  test $${PIPESTATUS[0]} -eq 0
	cp $(RESULTS)/6_final.gds $(VIEWS)/coua_hsa.gds
	cp $(RESULTS)/6_final.v $(VIEWS)/coua_hsa.v
	cp flow/constraints/coua_hsa_func.sdc flow/constraints/coua_hsa_shift.sdc $(VIEWS)/
	CLOCK_DB=$(RESULTS)/6_final.odb CLOCK_SPEF='$(VIEWS)/coua_hsa_{corner}.spef' \
	  openroad -no_init -no_splash -exit scripts/trunk_report.tcl > $(VIEWS)/trunk_report.txt 2>&1 \
	  || echo "views: the trunk report has misses, see $(VIEWS)/trunk_report.txt"
	VIEW_DB=$(RESULTS)/6_final.odb VIEW_DIR=$(VIEWS) \
	  openroad -no_init -no_splash -exit scripts/port_timing_check.tcl > $(VIEWS)/port_timing.log 2>&1 \
	  || echo "views: the model misses the block's port timing, see $(VIEWS)/port_timing.log"

# Sign-off and the project's own checks
# Every check runs, and the target fails if any of them fails. The project's checks run
# beside the signoff command, each writing its log and exit status to build/checks; a
# check without a status counts as failed. SIGNOFF_ARGS passes more options to the
# signoff command, such as --record after a run that moves its figures.
CHECKS := $(BUILD)/checks
SIGNOFF ?= signoff
SIGNOFF_ARGS ?=
PROJECT_CHECKS := scan_shift four_state_reset trunk_report port_timing check_floorplan carrier_loop_latency
signoff: views
	mkdir -p $(CHECKS)
	rm -f $(addprefix $(CHECKS)/,$(addsuffix .status,$(PROJECT_CHECKS)))
	check() { name=$$1; shift; ( "$$@" > $(CHECKS)/$$name.log 2>&1; echo $$? > $(CHECKS)/$$name.status ) & }; \
	check scan_shift bash scripts/scan_shift_sim.sh --results $(RESULTS) --netlist $(RESULTS)/6_final.v; \
	check four_state_reset bash scripts/four_state_reset.sh; \
	check trunk_report env CLOCK_DB=$(RESULTS)/6_final.odb CLOCK_SPEF='$(VIEWS)/coua_hsa_{corner}.spef' \
	  openroad -no_init -no_splash -exit scripts/trunk_report.tcl; \
	check port_timing env VIEW_DB=$(RESULTS)/6_final.odb VIEW_DIR=$(VIEWS) \
	  openroad -no_init -no_splash -exit scripts/port_timing_check.tcl; \
	check check_floorplan env CHECK_DB=$(RESULTS)/6_final.odb SYNTH_DB=$(RESULTS)/1_synth.odb \
	  openroad -no_init -no_splash -exit -threads $(THREADS) scripts/check_floorplan.tcl; \
	check carrier_loop_latency bash tests/unit/run_carrier_loop_latency.sh; \
	failed=""; \
	$(SIGNOFF) run signoff/coua_hsa.toml -D variant=$(VARIANT) --out build/signoff/full $(SIGNOFF_ARGS) || failed="$$failed signoff"; \
	wait; \
	for name in $(PROJECT_CHECKS); do \
	  test "$$(cat $(CHECKS)/$$name.status 2>/dev/null)" = 0 || failed="$$failed $$name"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed (logs in $(CHECKS))"; exit 1; fi; \
	echo "signoff: every check passed"

clean-flow:
	rm -rf $(FLOW_WORK)
