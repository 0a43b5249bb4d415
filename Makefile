SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

DESIGN_TOP := windowpane_ra
BUILD ?= build/flow
THREADS ?= 4
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SIGNOFF_CONFIG := signoff/windowpane_ra.toml

export DESIGN_TOP BUILD THREADS RTL_FILES
export FLOW_DIR := flow

OPENROAD := openroad -exit -no_init -threads $(THREADS)
STAMP := python3 flow/stamp.py
SDC_FILES := $(wildcard constraints/*.sdc)

.PHONY: all synth floorplan pdn place cts route eco finish picture layout-picture ring-picture check-floorplan check-floorplan-bad early ci-flow \
        layout-checks layout-checks-bad signoff clean-flow FORCE
all: finish

# SYNTHESIS
synth: $(BUILD)/1_synth.v

$(BUILD)/1_synth.inputs: FORCE
	$(STAMP) $@ $(RTL_FILES) flow/synth.tcl DESIGN_TOP=$(DESIGN_TOP)

$(BUILD)/1_synth.v: $(BUILD)/1_synth.inputs
	SYNTH_OUT=$@ SYNTH_REPORT=$(BUILD)/1_synth.stat yosys -c flow/synth.tcl > $(BUILD)/1_synth.log
	python3 flow/count_cells.py $(BUILD)/1_synth.v | tee $(BUILD)/1_synth.cells

# FLOORPLAN
floorplan: $(BUILD)/2_floorplan.odb

$(BUILD)/2_floorplan.inputs: $(BUILD)/1_synth.v FORCE
	$(STAMP) $@ $< flow/setup.tcl flow/floorplan.tcl flow/scan_swap.tcl

$(BUILD)/2_floorplan.odb: $(BUILD)/2_floorplan.inputs
	$(OPENROAD) flow/floorplan.tcl > $(BUILD)/2_floorplan.log

# POWER GRID
pdn: $(BUILD)/3_pdn.odb

$(BUILD)/3_pdn.inputs: $(BUILD)/2_floorplan.odb FORCE
	$(STAMP) $@ $< flow/setup.tcl flow/pdn.tcl

$(BUILD)/3_pdn.odb: $(BUILD)/3_pdn.inputs
	$(OPENROAD) flow/pdn.tcl > $(BUILD)/3_pdn.log

# PLACEMENT
# Global placement and scan stitching come first, so that CI can stop there.
place: $(BUILD)/4_place.odb

$(BUILD)/4_1_global.inputs: $(BUILD)/3_pdn.odb FORCE
	$(STAMP) $@ $< flow/setup.tcl flow/global_place.tcl flow/scan_stitch.tcl $(SDC_FILES)

$(BUILD)/4_1_global.odb: $(BUILD)/4_1_global.inputs
	$(OPENROAD) flow/global_place.tcl > $(BUILD)/4_1_global.log

$(BUILD)/4_place.inputs: $(BUILD)/4_1_global.odb FORCE
	$(STAMP) $@ $< flow/setup.tcl flow/place.tcl flow/repair_constraints.tcl $(SDC_FILES)

$(BUILD)/4_place.odb: $(BUILD)/4_place.inputs
	$(OPENROAD) flow/place.tcl > $(BUILD)/4_place.log

# CLOCK TREE
cts: $(BUILD)/4_cts.odb

# The tree is built with both corners loaded, and repaired with every mode at both corners. The outputs timed
# against the forwarded clocks are then repaired with one corner loaded, hold at the fast corner and setup at the
# slow one.
$(BUILD)/4_cts.inputs: $(BUILD)/4_place.odb FORCE
	$(STAMP) $@ $< flow/setup.tcl flow/cts.tcl flow/cts_repair.tcl flow/output_hold.tcl flow/output_setup.tcl \
	    flow/repair_constraints.tcl $(SDC_FILES)

$(BUILD)/4_cts.odb: $(BUILD)/4_cts.inputs
	$(OPENROAD) flow/cts.tcl > $(BUILD)/4_cts.log
	$(OPENROAD) flow/cts_repair.tcl > $(BUILD)/4_cts_repair.log
	$(OPENROAD) flow/output_hold.tcl > $(BUILD)/4_cts_outputs.log
	$(OPENROAD) flow/output_setup.tcl > $(BUILD)/4_cts_output_setup.log

# ROUTING
route: $(BUILD)/5_2_route.odb

$(BUILD)/5_1_global_route.inputs: $(BUILD)/4_cts.odb FORCE
	$(STAMP) $@ $< flow/setup.tcl flow/global_route.tcl flow/repair_constraints.tcl $(SDC_FILES)

$(BUILD)/5_1_global_route.odb: $(BUILD)/5_1_global_route.inputs
	$(OPENROAD) flow/global_route.tcl > $(BUILD)/5_1_global_route.log

$(BUILD)/5_2_route.inputs: $(BUILD)/5_1_global_route.odb FORCE
	$(STAMP) $@ $< flow/setup.tcl flow/detail_route.tcl

$(BUILD)/5_2_route.odb: $(BUILD)/5_2_route.inputs
	$(OPENROAD) flow/detail_route.tcl > $(BUILD)/5_2_route.log

# ECO
# The routed design is extracted, and electrical, setup and hold repair runs on the extracted wires in every mode
# at both corners. Only the nets on new, resized or moved cells are routed again. Those nets are timed on
# placement estimates, so each round after the first repairs on the extraction of the last round's routes, until
# a round finds nothing to repair on its extraction or ECO_ROUNDS rounds have run.
ECO_ROUNDS ?= 4
eco: $(BUILD)/5_3_eco.odb

$(BUILD)/5_3_eco.inputs: $(BUILD)/5_2_route.odb FORCE
	$(STAMP) $@ $< flow/setup.tcl flow/extract.tcl flow/eco.tcl flow/repair_constraints.tcl $(SDC_FILES) \
	    ECO_ROUNDS=$(ECO_ROUNDS)

$(BUILD)/5_3_eco.odb: $(BUILD)/5_3_eco.inputs
	last=$(BUILD)/5_2_route.odb; \
	for round in $$(seq 1 $(ECO_ROUNDS)); do \
	    EXTRACT_DB=$$last EXTRACT_SPEF=$(BUILD)/5_3_extract_$$round.spef $(OPENROAD) flow/extract.tcl \
	        > $(BUILD)/5_3_extract_$$round.log || exit 1; \
	    ECO_INPUT=$$last ECO_SPEF=$(BUILD)/5_3_extract_$$round ECO_OUTPUT=$(BUILD)/5_3_eco_$$round.odb \
	        $(OPENROAD) flow/eco.tcl > $(BUILD)/5_3_eco_$$round.log || exit 1; \
	    last=$(BUILD)/5_3_eco_$$round.odb; \
	    if grep -q '^ECO: met on the extraction' $(BUILD)/5_3_eco_$$round.log; then break; fi; \
	done; \
	cp $$last $@

# FILL CELLS AND GDS
# The seal ring is the kit's own generator at the die's size. stream.py merges the kit's layouts into the routed
# DEF and adds the seal ring and density fill.
KIT_KLAYOUT := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
finish: $(BUILD)/6_final.gds

$(BUILD)/6_final.inputs: $(BUILD)/5_3_eco.odb FORCE
	$(STAMP) $@ $< flow/setup.tcl flow/finish.tcl flow/extract.tcl

$(BUILD)/6_final.odb: $(BUILD)/6_final.inputs
	$(OPENROAD) flow/finish.tcl > $(BUILD)/6_final.log
	EXTRACT_DB=$@ EXTRACT_SPEF=$(BUILD)/6_final.spef $(OPENROAD) flow/extract.tcl > $(BUILD)/6_extract.log

$(BUILD)/6_gds.inputs: $(BUILD)/6_final.odb FORCE
	$(STAMP) $@ $< flow/stream.py

$(BUILD)/6_final.gds: $(BUILD)/6_gds.inputs
	die=$$(awk '/^DIEAREA/ {print $$7 / 1000}' $(BUILD)/6_final.def); \
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_KLAYOUT) klayout -n sg13g2 -zz -r $(KIT_KLAYOUT)/tech/scripts/sealring.py \
	    -rd width=$$die -rd height=$$die -rd output=$(BUILD)/6_sealring.gds > $(BUILD)/6_sealring.log 2>&1
	klayout -zz -r flow/stream.py -rd routed=$(BUILD)/6_final.def -rd seal_ring=$(BUILD)/6_sealring.gds \
	    -rd output=$@ -rd design=$(DESIGN_TOP) > $(BUILD)/6_stream.log 2>&1

# HAND-OFF VIEWS
# Netlist, abstract and the functional SDC as read come from one session. Liberty and SPEF come from one session
# a corner, because with several corners loaded write_timing_model gives every view the slow clock-to-output.
HANDOFF := build/handoff
HANDOFF_DB ?= $(BUILD)/6_final.odb
HANDOFF_GDS ?= $(HANDOFF_DB:.odb=.gds)
HANDOFF_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_VIEWS := $(addprefix $(HANDOFF)/$(DESIGN_TOP),.v .lef .gds) \
    $(foreach corner,$(HANDOFF_CORNERS),$(addprefix $(HANDOFF)/$(DESIGN_TOP)_$(corner),.lib .spef)) \
    $(HANDOFF)/sdc/$(DESIGN_TOP)_func.sdc $(SDC_FILES:constraints/%=$(HANDOFF)/sdc/%)

.PHONY: handoff
handoff: $(HANDOFF_VIEWS)

# write_timing_model counts an input's driving cell into every arc, so the views need constraints without one.
$(HANDOFF)/handoff.inputs: $(HANDOFF_DB) FORCE
	if grep -n set_driving_cell $(SDC_FILES); then echo "handoff: the constraints set a driving cell"; exit 1; fi
	$(STAMP) $@ $< flow/setup.tcl flow/handoff.tcl flow/handoff_corner.tcl $(SDC_FILES)

$(HANDOFF)/$(DESIGN_TOP).v $(HANDOFF)/$(DESIGN_TOP).lef $(HANDOFF)/sdc/$(DESIGN_TOP)_func.sdc &: \
        $(HANDOFF)/handoff.inputs
	mkdir -p $(HANDOFF)/sdc
	HANDOFF_DB=$(HANDOFF_DB) HANDOFF=$(HANDOFF) $(OPENROAD) flow/handoff.tcl > $(HANDOFF)/handoff.log

$(HANDOFF)/$(DESIGN_TOP)_%.lib $(HANDOFF)/$(DESIGN_TOP)_%.spef: $(HANDOFF)/handoff.inputs
	HANDOFF_DB=$(HANDOFF_DB) HANDOFF=$(HANDOFF) CORNER=$* $(OPENROAD) flow/handoff_corner.tcl \
	    > $(HANDOFF)/handoff_$*.log

$(HANDOFF)/sdc/%.sdc: constraints/%.sdc
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/$(DESIGN_TOP).gds: $(HANDOFF_GDS)
	cp $< $@

# PICTURES
# runs/placement.png is generated by flow/picture.py from the placed database, runs/layout.png by
# flow/layout_picture.py from the final GDS.
picture: $(BUILD)/4_place.odb
	openroad -python -exit flow/picture.py $< runs/placement.png

layout-picture: $(BUILD)/6_final.gds
	klayout -zz -r flow/layout_picture.py -rd layout=$< -rd picture=runs/layout.png

# The supply ring at the middle of the south edge, TopMetal1 and TopMetal2 only: the VDD pad's strap and the two ring
# wires 5 um apart on TopMetal2.
ring-picture: $(BUILD)/6_final.gds
	klayout -zz -r flow/layout_picture.py -rd layout=$< -rd picture=runs/ring_south.png -rd box=1420,300,1560,380

# PINOUT
# doc/pinout.rst is written by scripts/pinout.py from the final database, which is read and never remade here. The
# script fails when its mode table and the database's ports disagree, and must do so on both cases in
# tests/cases/pinout/.
# in its first line, since the ECO keeps the pads, pins and pin order.
PINOUT_DB ?= $(BUILD)/6_final.odb
.PHONY: pinout pinout-bad
pinout:
	openroad -python -exit scripts/pinout.py $(PINOUT_DB) doc/pinout.rst

pinout-bad:
	for case in missing_port extra_port; do \
	    if openroad -python -exit scripts/pinout.py $(PINOUT_DB) /dev/null \
	        --edit tests/cases/pinout/$$case.json; then \
	        echo "pinout passed tests/cases/pinout/$$case.json"; exit 1; fi; \
	    echo "pinout failed on tests/cases/pinout/$$case.json, as it must"; \
	done

# CHECKS
check-floorplan: $(BUILD)/4_1_global.odb
	openroad -python -exit scripts/check_floorplan.py $<

# A bad floorplan must fail the check: table bank 0 turned and moved out of its corner, and signals allowed onto
# TopMetal1. Chains that differ in length must fail its chain shares: the last 400 flip-flops of chain 0 are
# stitched onto the end of chain 2.
check-floorplan-bad: $(BUILD)/4_1_global.odb
	if openroad -python -exit scripts/check_floorplan.py $< --edit tests/cases/floorplan/bad_macro_and_layer.json; then \
	    echo "check_floorplan passed tests/cases/floorplan/bad_macro_and_layer.json"; exit 1; fi
	echo "check_floorplan failed on tests/cases/floorplan/bad_macro_and_layer.json, as it must"
	mkdir -p $(BUILD)/check_floorplan_bad
	if openroad -python -exit scripts/check_floorplan.py $< --edit tests/cases/floorplan/unbalanced_chains.json \
	    > $(BUILD)/check_floorplan_bad/unbalanced_chains.log; then \
	    echo "check_floorplan passed tests/cases/floorplan/unbalanced_chains.json"; exit 1; fi
	grep "FAIL  chain 0 holds" $(BUILD)/check_floorplan_bad/unbalanced_chains.log
	grep "FAIL  chain 2 holds" $(BUILD)/check_floorplan_bad/unbalanced_chains.log
	echo "check_floorplan failed on tests/cases/floorplan/unbalanced_chains.json, as it must"

# LAYOUT CHECKS
# The routed design's own figures, at each corner: insertion delay, hold-buffer area, utilization and clock
# arrival at the port registers, and the signal routing layers. Each check fails on a miss.
# The database is taken by its content and never remade here, so a check cannot start the flow. LAYOUT_DIR keeps
# the figures apart from the flow's folder when another run reads it.
LAYOUT_DB ?= $(BUILD)/6_final.odb
LAYOUT_SPEF ?= $(LAYOUT_DB:.odb=.spef)
LAYOUT_DIR ?= $(BUILD)
FIGURES := $(LAYOUT_DIR)/6_figures_slow.json $(LAYOUT_DIR)/6_figures_fast.json

$(LAYOUT_DIR)/6_figures.inputs: FORCE
	$(STAMP) $@ $(LAYOUT_DB) $(LAYOUT_SPEF) flow/setup.tcl scripts/layout_figures.tcl constraints/func.sdc

$(LAYOUT_DIR)/6_figures_%.json: $(LAYOUT_DIR)/6_figures.inputs
	DATABASE=$(LAYOUT_DB) SPEF=$(LAYOUT_SPEF) CORNER=$* FIGURES=$@ $(OPENROAD) scripts/layout_figures.tcl \
	    > $(LAYOUT_DIR)/6_figures_$*.log

layout-checks: $(FIGURES)
	status=0; \
	python3 scripts/check_insertion_delay.py $(FIGURES) || status=1; \
	python3 scripts/check_hold_buffers.py $(LAYOUT_DIR)/6_figures_slow.json || status=1; \
	python3 scripts/check_utilization.py $(LAYOUT_DIR)/6_figures_slow.json || status=1; \
	python3 scripts/check_port_skew.py $(FIGURES) || status=1; \
	openroad -python -exit scripts/check_signal_layers.py $(LAYOUT_DB) || status=1; \
	exit $$status

# Each check must fail on its bad case in tests/cases/<check>/.
LAYOUT_CHECKS := insertion_delay hold_buffers utilization port_skew
layout-checks-bad:
	for check in $(LAYOUT_CHECKS); do \
	    if python3 scripts/check_$$check.py tests/cases/$$check/*.json; then \
	        echo "check_$$check passed its bad case"; exit 1; fi; \
	    echo "check_$$check failed on its bad case, as it must"; \
	done
	status=0; openroad -python -exit scripts/check_signal_layers.py $(LAYOUT_DB) \
	    --case tests/cases/signal_layers/wire_on_topmetal1.json || status=$$?; \
	if [ $$status -ne 1 ]; then echo "check_signal_layers gave exit $$status, not a miss"; exit 1; fi
	echo "check_signal_layers failed on tests/cases/signal_layers/wire_on_topmetal1.json, as it must"

early: $(BUILD)/4_place.odb
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --early $< --out $(BUILD)/early

ci-flow: $(BUILD)/4_1_global.odb
	openroad -python -exit scripts/check_floorplan.py $<
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --early $< --out $(BUILD)/early

# FULL SIGN-OFF
# Builds the design from a clean checkout to GDS, then runs the sign-off command beside the project's own checks on
# the final database and netlist. The command runs in the background and ends long after the own checks, so the IR
# record (runs/ir_and_hold.txt), which refuses a dirty tree, is written before a run with SIGNOFF_ARGS=--record
# rewrites runs/signoff.csv at its end. Every step runs even when an earlier one fails, and the target fails if any
# did.
SIGNOFF_ARGS ?=
signoff: $(BUILD)/6_final.gds
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) $(SIGNOFF_ARGS) --out build/signoff/full > build/signoff_full.log 2>&1 & \
	signoff_pid=$$!; \
	$(MAKE) layout-checks || status=1; \
	$(MAKE) spi-inputs SPI_DB=$(BUILD)/6_final.odb SPI_SPEF=$(BUILD)/6_final.spef || status=1; \
	$(MAKE) step-time || status=1; \
	$(MAKE) status-crossing || status=1; \
	$(MAKE) topmetal2-rule || status=1; \
	for check in ir-drop scan-flush bist-netlist xcheck; do \
	    $(MAKE) $$check NETLIST_DB=$(BUILD)/6_final.odb IR_SPEF=$(BUILD)/6_final.spef IR_EXCERPT=runs/ir_and_hold.txt \
	        || status=1; \
	done; \
	wait $$signoff_pid || status=1; \
	tail -n 40 build/signoff_full.log; \
	exit $$status

# SPI INPUT TIMING
# spi_mosi and spi_cs_n are timed from the falling edge of spi_sclk in the functional and BIST modes, at both
# corners. The check fails on a path launched from the rising edge or with negative slack. The bad run reads a copy
# of the constraints with -clock_fall taken off the SPI input delays and must fail.
SPI_DB ?= $(BUILD)/4_1_global.odb
SPI_SPEF ?=
SPI_DIR ?= $(BUILD)/spi_inputs
.PHONY: spi-inputs spi-inputs-bad
spi-inputs:
	mkdir -p $(SPI_DIR)
	status=0; \
	for corner in slow fast; do \
	    for mode in func bist; do \
	        log=$(SPI_DIR)/$${mode}_$$corner.log; \
	        DATABASE=$(SPI_DB) SPEF=$(SPI_SPEF) CORNER=$$corner MODE=$$mode CONSTRAINTS=constraints $(OPENROAD) \
	            scripts/check_spi_inputs.tcl > $$log 2>&1 || status=1; \
	        grep -E '^(spi|SPI)' $$log || { echo "spi inputs $$mode $$corner: no result"; status=1; }; \
	    done; \
	done; \
	exit $$status

spi-inputs-bad:
	mkdir -p $(SPI_DIR)/bad_constraints
	cp constraints/*.sdc $(SPI_DIR)/bad_constraints/
	sed -i '/spi_mosi spi_cs_n/ s/ -clock_fall//' $(SPI_DIR)/bad_constraints/mission.sdc
	status=0; DATABASE=$(SPI_DB) SPEF=$(SPI_SPEF) CORNER=slow MODE=func CONSTRAINTS=$(SPI_DIR)/bad_constraints \
	    $(OPENROAD) scripts/check_spi_inputs.tcl > $(SPI_DIR)/bad.log 2>&1 || status=$$?; \
	grep -E '^(spi|SPI)' $(SPI_DIR)/bad.log || true; \
	if [ $$status -ne 1 ]; then echo "check_spi_inputs gave exit $$status on the rising-edge constraints, not a miss"; \
	    exit 1; fi
	echo "check_spi_inputs failed on the rising-edge constraints, as it must"

# TOPMETAL2 SPACE BESIDE WIDE LINES
# rules/topmetal2_wide_space.drc checks the kit's rule TM2.bR, which the kit's deck, as the sign-off command runs it,
# did not find on release 1.3's supply ring; the sign-off configuration runs the same script as an own deck. Here it
# runs alone on a GDS that is read and never remade. The bad run draws five cases (tests/cases/topmetal2/draw.py):
# the one with two 10 um lines 4 um apart over 100 um must fail, and the four that keep the rule must pass. A report
# that is missing or lacks the rule fails.
TOPMETAL2_GDS ?= $(BUILD)/6_final.gds
TOPMETAL2_TOP ?= $(DESIGN_TOP)
TOPMETAL2_DIR ?= $(BUILD)/topmetal2
TOPMETAL2_DRC = rm -f $(3); klayout -b -r rules/topmetal2_wide_space.drc -rd input=$(abspath $(1)) -rd top_cell=$(2) \
    -rd report=$(abspath $(3)) > $(3:.lyrdb=.log) 2>&1
.PHONY: topmetal2-rule topmetal2-rule-bad
topmetal2-rule:
	mkdir -p $(TOPMETAL2_DIR)
	$(call TOPMETAL2_DRC,$(TOPMETAL2_GDS),$(TOPMETAL2_TOP),$(TOPMETAL2_DIR)/design.lyrdb)
	python3 scripts/count_markers.py $(TOPMETAL2_DIR)/design.lyrdb TM2.bR --none

topmetal2-rule-bad:
	mkdir -p $(TOPMETAL2_DIR)/cases
	python3 tests/cases/topmetal2/draw.py $(TOPMETAL2_DIR)/cases
	$(call TOPMETAL2_DRC,$(TOPMETAL2_DIR)/cases/bad_ring_4um.gds,case,$(TOPMETAL2_DIR)/cases/bad_ring_4um.lyrdb)
	if python3 scripts/count_markers.py $(TOPMETAL2_DIR)/cases/bad_ring_4um.lyrdb TM2.bR --none; then \
	    echo "topmetal2 rule passed bad_ring_4um"; exit 1; fi
	echo "topmetal2 rule failed on bad_ring_4um, as it must"
	for case in good_ring_5um good_narrow_4um good_short_run good_inductor; do \
	    $(call TOPMETAL2_DRC,$(TOPMETAL2_DIR)/cases/$$case.gds,case,$(TOPMETAL2_DIR)/cases/$$case.lyrdb) && \
	    python3 scripts/count_markers.py $(TOPMETAL2_DIR)/cases/$$case.lyrdb TM2.bR --none || exit 1; \
	done

clean-flow:
	rm -rf $(BUILD)

# SIMULATION, BENCH AND MODEL
# Targets sim, bench and model are kept here.

# INGRESS LATENCY
# The chip's RTL with cells from the kit's Liberty, the clock gate and pads of tests/netlist/verilator_cells.v and
# the kit's SRAM models. The bad run sets the limit to 5 edges, one under the specification's, and must fail.
LATENCY_DIR ?= build/latency
LATENCY_BENCH := $(LATENCY_DIR)/obj/ingress_latency

.PHONY: ingress-latency ingress-latency-bad
$(LATENCY_BENCH): $(RTL_FILES) tb/ingress_latency_tb.sv tests/netlist/verilator_cells.v
	mkdir -p $(LATENCY_DIR)
	yosys -q -p "read_liberty -ignore_miss_func $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib; \
	    write_verilog -noattr $(LATENCY_DIR)/cells.v" > $(LATENCY_DIR)/cells.log
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(THREADS) -DFUNCTIONAL --timescale 1ns/1ps \
	    --top-module ingress_latency_tb --Mdir $(LATENCY_DIR)/obj -o ingress_latency \
	    $(LATENCY_DIR)/cells.v tests/netlist/verilator_cells.v \
	    $(foreach macro,1024x64 1024x32 512x64 256x32,$(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_$(macro)_c2_bm_bist.v) \
	    $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	    $(RTL_FILES) tb/ingress_latency_tb.sv > $(LATENCY_DIR)/build.log 2>&1

ingress-latency: $(LATENCY_BENCH)
	$(LATENCY_BENCH) > $(LATENCY_DIR)/run.log 2>&1
	grep -E "^(latency|LATENCY)" $(LATENCY_DIR)/run.log
	grep -q "^LATENCY PASS" $(LATENCY_DIR)/run.log

ingress-latency-bad: $(LATENCY_BENCH)
	$(LATENCY_BENCH) +max_latency=5 > $(LATENCY_DIR)/run_bad.log 2>&1
	grep -E "^(latency|LATENCY)" $(LATENCY_DIR)/run_bad.log
	if ! grep -q "^LATENCY FAIL" $(LATENCY_DIR)/run_bad.log; then \
	    echo "ingress latency passed with a limit of 5 edges"; exit 1; fi
	echo "ingress latency failed with a limit of 5 edges, as it must"

# STEP TIME
# The bench on the same cells and SRAM models, with every uncontended step measured in full, list rebuild
# included, against the specification's 1,100 cycles. The first three cases have a step with a rebuild, which
# the chip does not meet (the step goal's row in signoff/pending), so the target fails today. The last has
# no rebuild and must pass. make signoff runs it, and CI does not.
STEP_TIME_DIR ?= build/step_time
STEP_TIME_BENCH := $(STEP_TIME_DIR)/obj/step_time
STEP_TIME_CASES := full_list refill_full_lists workload rows_packed_late
# The bench's main initial block compiles to one very large function, which took over an hour at the default
# optimization. Split output without optimization builds it in minutes.
BENCH_SPLIT := --output-split 20000 --output-split-cfuncs 2000 -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0"
BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')

.PHONY: step-time
$(STEP_TIME_BENCH): $(RTL_FILES) $(BENCH_FILES) tests/netlist/verilator_cells.v
	mkdir -p $(STEP_TIME_DIR)
	yosys -q -p "read_liberty -ignore_miss_func $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib; \
	    write_verilog -noattr $(STEP_TIME_DIR)/cells.v" > $(STEP_TIME_DIR)/cells.log
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(THREADS) -DFUNCTIONAL --timescale 1ns/1ps \
	    --top-module windowpane_ra_tb --Mdir $(STEP_TIME_DIR)/obj -o step_time $(BENCH_SPLIT) \
	    $(STEP_TIME_DIR)/cells.v tests/netlist/verilator_cells.v \
	    $(foreach macro,1024x64 1024x32 512x64 256x32,$(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_$(macro)_c2_bm_bist.v) \
	    $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	    $(RTL_FILES) $(BENCH_FILES) > $(STEP_TIME_DIR)/build.log 2>&1

step-time: $(STEP_TIME_BENCH)
	status=0; \
	for case in $(STEP_TIME_CASES); do \
	    log=$(STEP_TIME_DIR)/$$case.log; \
	    $(STEP_TIME_BENCH) +test=cases +cases=$$case +whole_steps +quiet > $$log 2>&1 || true; \
	    if ! grep "^whole steps" $$log; then echo "whole steps $$case: no result, see $$log"; status=1; fi; \
	    grep -q "^BENCH PASS" $$log || status=1; \
	done; \
	if [ $$status -eq 0 ]; then echo "STEP TIME PASS"; else echo "STEP TIME FAIL"; fi; \
	exit $$status

# STATUS BYTE CROSSING
# The step-time bench with tb/wp_sync_jitter.sv in place of rtl/wp_sync.sv, so that every synchronizer resolves
# each change one edge early, on time or late, drawn per instance from the seed. tb/tb_status_history.sv records
# the core's state as the status byte gives it, and status_coherent fails on a byte that the core never held
# during its frame's first eight bits. make signoff runs it, and CI does not.
STATUS_CROSSING_DIR ?= build/status_crossing
STATUS_CROSSING_BENCH := $(STATUS_CROSSING_DIR)/obj/status_crossing
STATUS_CROSSING_SEEDS := 1 2 3 4 5 6
STATUS_CROSSING_RTL := $(filter-out %/wp_sync.sv,$(RTL_FILES)) tb/wp_sync_jitter.sv

.PHONY: status-crossing
$(STATUS_CROSSING_BENCH): $(RTL_FILES) $(BENCH_FILES) tb/wp_sync_jitter.sv tb/tb_status_history.sv \
    tests/netlist/verilator_cells.v
	mkdir -p $(STATUS_CROSSING_DIR)
	yosys -q -p "read_liberty -ignore_miss_func $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib; \
	    write_verilog -noattr $(STATUS_CROSSING_DIR)/cells.v" > $(STATUS_CROSSING_DIR)/cells.log
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(THREADS) -DFUNCTIONAL --timescale 1ns/1ps \
	    --top-module windowpane_ra_tb --Mdir $(STATUS_CROSSING_DIR)/obj -o status_crossing $(BENCH_SPLIT) \
	    $(STATUS_CROSSING_DIR)/cells.v tests/netlist/verilator_cells.v \
	    $(foreach macro,1024x64 1024x32 512x64 256x32,$(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_$(macro)_c2_bm_bist.v) \
	    $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	    $(STATUS_CROSSING_RTL) $(BENCH_FILES) tb/tb_status_history.sv > $(STATUS_CROSSING_DIR)/build.log 2>&1

status-crossing: $(STATUS_CROSSING_BENCH)
	status=0; \
	for seed in $(STATUS_CROSSING_SEEDS); do \
	    log=$(STATUS_CROSSING_DIR)/seed_$$seed.log; \
	    $(STATUS_CROSSING_BENCH) +test=status_coherent +seed=$$seed +verilator+seed+$$seed +sync_jitter +quiet > $$log 2>&1 || true; \
	    if ! grep "^status bytes" $$log; then echo "seed $$seed: no result, see $$log"; status=1; fi; \
	    grep -m 3 "ERROR" $$log || true; \
	    grep -q "^BENCH PASS" $$log || status=1; \
	done; \
	if [ $$status -eq 0 ]; then echo "STATUS CROSSING PASS"; else echo "STATUS CROSSING FAIL"; fi; \
	exit $$status

# NETLIST SIMULATION AND IR DROP
# The scan flush, the BIST run and the four-state run take any netlist written from the flow's database, and
# ir-drop takes the database itself. Each *-bad target runs a check on a faulty input and must see it fail.
NETLIST_DIR ?= build/netlist
NETLIST_DB ?= $(BUILD)/4_place.odb
NETLIST ?= $(NETLIST_DIR)/windowpane_ra.v
NETLIST_MODELS := $(NETLIST_DIR)/models.f
IR_SPEF ?=
IR_EXCERPT ?=
KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref

.PHONY: netlist scan-flush scan-flush-bad bist-netlist bist-netlist-bad xcheck xcheck-bad ir-drop ir-drop-bad
netlist: $(NETLIST)

# As with the layout checks, the database is read and never remade here.
$(NETLIST_DIR)/database.inputs: FORCE
	$(STAMP) $@ $(NETLIST_DB)

$(NETLIST_DIR)/windowpane_ra.v: $(NETLIST_DIR)/database.inputs
	echo "read_db $(NETLIST_DB); write_verilog -remove_cells {sg13g2_Filler* sg13g2_Corner bondpad_70x70} $@" | \
	    $(OPENROAD) > $(NETLIST_DIR)/write_verilog.log

# The kit's flip-flop and latch models get 0.1 ns on Q, so that a flop behind clock buffers and multiplexers
# never samples its neighbour's new value in the same time step.
$(NETLIST_MODELS): $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
	mkdir -p $(NETLIST_DIR)/models
	sed -E '/^module sg13g2_(s?df|dl)/,/^endmodule/ s/^(\s*)buf \((Q|Q_N), /\1buf #0.1 (\2, /' $< \
	    > $(NETLIST_DIR)/models/sg13g2_stdcell.v
	printf '%s\n' $(abspath $(NETLIST_DIR)/models/sg13g2_stdcell.v) \
	    $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT_REF)/sg13g2_io/verilog/sg13g2_io.v \
	    $(foreach macro,1024x64 1024x32 512x64 256x32,$(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_$(macro)_c2_bm_bist.v) \
	    $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v > $@

scan-flush: $(NETLIST) $(NETLIST_MODELS)
	python3 scripts/scan_flush.py $(NETLIST) --models $(NETLIST_MODELS) --work $(NETLIST_DIR)/scan_flush

# One case cuts a chain link, and the other clocks group 2 from scan_clk_a instead of its inversion. A bad case
# must end in a miss (exit 1), not in a check that could not run (exit 2).
scan-flush-bad: $(NETLIST) $(NETLIST_MODELS)
	for case in cut_link group2_plain_clock; do \
	    status=0; python3 scripts/scan_flush.py $(NETLIST) --case tests/cases/scan_flush/$$case.json \
	        --models $(NETLIST_MODELS) --work $(NETLIST_DIR)/scan_flush_$$case || status=$$?; \
	    if [ $$status -ne 1 ]; then echo "scan_flush gave exit $$status on $$case, not a miss"; exit 1; fi; \
	    echo "scan_flush failed on tests/cases/scan_flush/$$case.json, as it must"; \
	done

bist-netlist: $(NETLIST) $(NETLIST_MODELS)
	python3 scripts/bist_netlist.py $(NETLIST) --models $(NETLIST_MODELS) --work $(NETLIST_DIR)/bist

bist-netlist-bad: $(NETLIST) $(NETLIST_MODELS)
	status=0; python3 scripts/bist_netlist.py $(NETLIST) --case tests/cases/bist_netlist/fault_expected_pass.json \
	    --models $(NETLIST_MODELS) --work $(NETLIST_DIR)/bist_bad || status=$$?; \
	if [ $$status -ne 1 ]; then echo "bist_netlist gave exit $$status, not a miss"; exit 1; fi
	echo "bist_netlist failed on tests/cases/bist_netlist/fault_expected_pass.json, as it must"

xcheck: $(NETLIST) $(NETLIST_MODELS)
	python3 scripts/xcheck.py $(NETLIST) --models $(NETLIST_MODELS) --work $(NETLIST_DIR)/xcheck

xcheck-bad: $(NETLIST) $(NETLIST_MODELS)
	status=0; python3 scripts/xcheck.py $(NETLIST) --case tests/cases/xcheck/forced_x.json \
	    --models $(NETLIST_MODELS) --work $(NETLIST_DIR)/xcheck_bad || status=$$?; \
	if [ $$status -ne 1 ]; then echo "xcheck gave exit $$status, not a miss"; exit 1; fi
	echo "xcheck failed on tests/cases/xcheck/forced_x.json, as it must"

# The recount sweep's activity comes from the bench's workload run on the netlist. On the routed design, with
# IR_SPEF set, the figures are also copied to runs/.
ir-drop: $(NETLIST_DIR)/database.inputs $(NETLIST)
	python3 scripts/ir_workload.py $(NETLIST) --work $(NETLIST_DIR)/workload
	python3 scripts/ir_drop.py $(NETLIST_DB) --saif $(NETLIST_DIR)/workload/recount.saif --spef "$(IR_SPEF)" \
	    --out $(NETLIST_DIR)/ir $(if $(IR_EXCERPT),--excerpt $(IR_EXCERPT))

ir-drop-bad: $(NETLIST_DIR)/database.inputs
	status=0; python3 scripts/ir_drop.py $(NETLIST_DB) --spef "$(IR_SPEF)" \
	    --case tests/cases/ir_drop/single_pad.json --out $(NETLIST_DIR)/ir_bad || status=$$?; \
	if [ $$status -ne 1 ]; then echo "ir_drop gave exit $$status, not a miss"; exit 1; fi
	echo "ir_drop failed on tests/cases/ir_drop/single_pad.json, as it must"

# CONTINUOUS INTEGRATION
# The test command of the README: model tests, sign-off of the sources and bench, and the flow through global
# placement, ending with one line of passed and failed steps.
ci:
	bash scripts/ci.sh
