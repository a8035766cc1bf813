SHELL := /bin/bash
SIGNOFF_CONFIG := signoff/hodonin_roc.toml
PYTHON ?= python3

.PHONY: all ci function model-test model-case formal early signoff signoff-eco1 eco1-capture-timing \
	eco1-pinout-check eco1-pinout-fault eco1-views clean

all: scan-stitch

include flow/flow.mk
-include flow/scan.mk
-include flow/backend.mk
-include flow/power.mk
-include flow/views.mk
-include flow/pinout.mk
-include flow/power_report.mk
-include flow/eco1.mk
-include eco/eco.mk

# function: lock, design description and every bench run on the RTL
function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/function

# reference model
model-test:
	$(PYTHON) -m pytest -q model

model-case:
	$(PYTHON) tests/cases/gen_model_case.py --check

# formal proof of the trigger FIFO across resets
formal:
	sby -f -d build/formal/trigger_pop formal/trigger_pop.sby

# constraints and taps on the placed database
early: $(FLOW_BUILD)/scan_stitch.odb
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_BUILD)/scan_stitch.odb --out build/signoff/early

ci: model-test model-case formal function flow-check flow-check-fault scan-shift-sim scan-shift-fault four-state-sim four-state-fault early

clean: flow-clean
	rm -rf build/signoff build/formal

# layout picture of the placed database
runs/placement.png: $(FLOW_BUILD)/detail_place.odb scripts/layout_picture.py
	echo "read_db $(FLOW_BUILD)/detail_place.odb; write_def $(FLOW_BUILD)/detail_place.def" | openroad -no_init -no_splash -exit > /dev/null
	klayout -zz -rd infile=$(FLOW_BUILD)/detail_place.def -rd outfile=$@ -r scripts/layout_picture.py

# layout picture of the final database
runs/layout.png: build/backend/final.gds scripts/layout_picture.py
	klayout -zz -rd infile=build/backend/final.def -rd outfile=$@ -r scripts/layout_picture.py

# picture of the area that ECO 1 changed, from the ECO's final DEF and the stage's log
runs/eco1_layout.png: $(ECO1_BACKEND)/final.gds scripts/eco1_picture.py
	klayout -zz -rd eco_def=$(ECO1_BACKEND)/final.def -rd frozen_def=build/backend/final.def \
		-rd log=$(ECO1_BACKEND)/logs/eco1.log -rd outfile=$@ -r scripts/eco1_picture.py 2>&1 | grep '^eco1_picture'

# scan capture: hold between the former clock domains, all on clk, at each corner
capture-timing: build/backend/final.odb
	@mkdir -p build/reports
	CAPTURE_ODB=build/backend/final.odb openroad -no_init -no_splash -threads 4 -exit scripts/capture_timing.tcl \
		> build/reports/capture_timing.log 2>&1; status=$$?; grep -E '^(PASS|FAIL|CAPTURE|registers)' build/reports/capture_timing.log; exit $$status

# whole sign-off from a clean checkout: the command on the final database and GDS, then the project's own checks
# and the hand-off views; SIGNOFF_ARGS=--record writes the run's figures to runs/signoff.csv
# ECO 1 starts on the same database in the background, and its log is shown if it fails.
# The own checks run whatever the command's verdict, and either failure fails the target.
signoff: backend-finish
	@mkdir -p $(ECO1_BUILD)
	$(MAKE) --no-print-directory signoff-eco1 > $(ECO1_BUILD)/signoff.log 2>&1 & eco1=$$!; \
	status=0; signoff run $(SIGNOFF_CONFIG) -j 8 $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) -k flow-check flow-check-fault scan-shift-sim scan-shift-fault four-state-sim four-state-fault \
		backend-floorplan-check backend-scan-shift backend-clock-check backend-clock-check-fault \
		backend-board-check backend-board-check-fault \
		power-ir power-em power-em-fault power-io power-io-fault capture-timing pinout-check pinout-fault \
		views views-check views-check-fault VIEWS_ECO1=0 || status=1; \
	wait $$eco1 || { status=1; tail -60 $(ECO1_BUILD)/signoff.log; }; \
	$(MAKE) --no-print-directory eco1-capture-timing || status=1; \
	exit $$status

# ECO 1 on the final database: patched sources, the ECO stage, the command with its own output, and the
# own checks pointed at the ECO build
# The command's [vars] default to build/eco1 and build/backend, which power-ir cannot override, so
# ECO1_BUILD stays at its default here.
ECO1_SIGNOFF_CONFIG = signoff/hodonin_roc_eco1.toml
ECO1_SIGNOFF_ARGS ?= $(SIGNOFF_ARGS)
ECO1_OWN = -o $(ECO1_BACKEND)/final.gds VIEWS_ECO1=0 BACKEND_BUILD=$(ECO1_BACKEND) FLOW_BUILD=$(ECO1_FLOW) \
	FROZEN_ODB=$(BACKEND_BUILD)/final.odb SIGNOFF_CONFIG=$(ECO1_SIGNOFF_CONFIG) \
	POWER_BUILD=$(ECO1_BUILD)/power POWER_ODB=$(ECO1_BACKEND)/final.odb \
	VIEWS_BUILD=$(ECO1_BUILD)/views

signoff-eco1:
	$(MAKE) --no-print-directory eco1-design
	$(MAKE) --no-print-directory FROZEN_ODB=$(BACKEND_BUILD)/final.odb eco1-finish
	status=0; signoff run $(ECO1_SIGNOFF_CONFIG) -D eco=$(ECO1_BUILD) -D frozen=$(BACKEND_BUILD) -j 6 $(ECO1_SIGNOFF_ARGS) \
		--out $(ECO1_SIGNOFF_OUT)/hodonin_roc_eco1 || status=1; \
	$(MAKE) -k $(ECO1_OWN) backend-floorplan-check backend-scan-shift backend-clock-check \
		backend-board-check backend-board-check-fault power-ir power-em power-em-fault power-io power-io-fault \
		eco1-pinout-check eco1-pinout-fault views views-check views-check-fault eco1-frozen-bench-fails || status=1; \
	$(MAKE) --no-print-directory -o $(ECO1_BACKEND)/final.odb -o $(ECO1_BUILD)/frozen_layout/final.slow.spef \
		eco1-timing-frozen eco1-timing || status=1; \
	exit $$status

# make views builds the ECO layout's views as well, in build/eco1/views. make signoff builds each set in its
# own branch, with VIEWS_ECO1=0.
VIEWS_ECO1 ?= 1
ifeq ($(VIEWS_ECO1),1)
views: eco1-views
endif

eco1-views:
	$(MAKE) --no-print-directory eco1-design
	$(MAKE) --no-print-directory FROZEN_ODB=$(BACKEND_BUILD)/final.odb eco1-finish
	$(MAKE) --no-print-directory $(ECO1_OWN) views

# scan capture timing of the ECO database
# capture_timing.tcl extracts into build/reports/capture whatever the database, so this runs after the
# frozen design's own checks.
eco1-capture-timing: $(ECO1_BACKEND)/final.odb
	@mkdir -p $(ECO1_BACKEND)/reports
	CAPTURE_ODB=$(ECO1_BACKEND)/final.odb openroad -no_init -no_splash -threads 4 -exit scripts/capture_timing.tcl \
		> $(ECO1_BACKEND)/reports/capture_timing.log 2>&1; status=$$?; \
		grep -E '^(PASS|FAIL|CAPTURE|registers)' $(ECO1_BACKEND)/reports/capture_timing.log; exit $$status

# pinout of the ECO database, which must read as the frozen database's but for the source line
ECO1_PINOUT_DIFF = diff -I '^This document is generated by'

eco1-pinout-check: $(ECO1_BACKEND)/final.odb $(FROZEN_ODB) scripts/pinout.py
	@mkdir -p $(ECO1_BACKEND)/reports
	$(PINOUT) --odb $(FROZEN_ODB) --output $(ECO1_BACKEND)/reports/pinout_frozen.rst > /dev/null
	$(PINOUT) --odb $(ECO1_BACKEND)/final.odb --output $(ECO1_BACKEND)/reports/pinout.rst
	$(ECO1_PINOUT_DIFF) $(ECO1_BACKEND)/reports/pinout_frozen.rst $(ECO1_BACKEND)/reports/pinout.rst \
		&& echo "PASS pinout: unchanged from $(FROZEN_ODB)"

# the same comparison on a copy of the ECO database with the busy and out_valid pads swapped, which it must refuse
eco1-pinout-fault: eco1-pinout-check
	echo 'read_db $(ECO1_BACKEND)/final.odb; set block [ord::get_db_block]; \
		foreach prefix {"" IO_BOND_} { \
			set first [$$block findInst $${prefix}u_pad_busy.u_cell]; \
			set second [$$block findInst $${prefix}u_pad_out_valid.u_cell]; \
			set location [$$first getLocation]; \
			$$first setPlacementStatus PLACED; $$second setPlacementStatus PLACED; \
			$$first setLocation {*}[$$second getLocation]; $$second setLocation {*}$$location; \
			$$first setPlacementStatus FIRM; $$second setPlacementStatus FIRM }; \
		write_db $(ECO1_BACKEND)/pinout_swapped.odb' | openroad -no_init -no_splash -exit > /dev/null
	$(PINOUT) --odb $(ECO1_BACKEND)/pinout_swapped.odb --output $(ECO1_BACKEND)/reports/pinout_swapped.rst > /dev/null
	! $(ECO1_PINOUT_DIFF) $(ECO1_BACKEND)/reports/pinout_frozen.rst $(ECO1_BACKEND)/reports/pinout_swapped.rst \
		> $(ECO1_BACKEND)/reports/pinout_swapped.diff
	grep -q '^> .*busy' $(ECO1_BACKEND)/reports/pinout_swapped.diff
	grep -c '^[<>]' $(ECO1_BACKEND)/reports/pinout_swapped.diff
