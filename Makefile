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
-include flow/eco2.mk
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

ci: model-test model-case formal function flow-check flow-check-fault scan-shift-sim scan-shift-fault four-state-sim four-state-fault early \
	link-reset-check link-reset-released-fails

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
runs/eco1_layout.png: $(ECO1_BACKEND)/final.gds scripts/eco_picture.py
	klayout -zz -rd eco=eco1 -rd eco_def=$(ECO1_BACKEND)/final.def -rd frozen_def=build/backend/final.def \
		-rd log=$(ECO1_BACKEND)/logs/eco1.log -rd outfile=$@ -r scripts/eco_picture.py 2>&1 | grep '^eco_picture'

# the same for ECO 2, against release 1.2's DEF
runs/eco2_layout.png: $(ECO2_BACKEND)/final.gds scripts/eco_picture.py
	klayout -zz -rd eco=eco2 -rd eco_def=$(ECO2_BACKEND)/final.def -rd frozen_def=$(ECO1_BACKEND)/final.def \
		-rd log=$(ECO2_BACKEND)/logs/eco2.log -rd outfile=$@ -r scripts/eco_picture.py 2>&1 | grep '^eco_picture'

# scan capture: hold between the former clock domains, all on clk, at each corner
capture-timing: build/backend/final.odb
	@mkdir -p build/reports
	CAPTURE_ODB=build/backend/final.odb openroad -no_init -no_splash -threads 4 -exit scripts/capture_timing.tcl \
		> build/reports/capture_timing.log 2>&1; status=$$?; grep -E '^(PASS|FAIL|CAPTURE|registers)' build/reports/capture_timing.log; exit $$status

# whole sign-off from a clean checkout: the command on the final database and GDS, then the project's own checks
# and the hand-off views; SIGNOFF_ARGS=--record writes the run's figures to runs/signoff.csv
# ECO 1's stage starts as soon as the finish step has written the final database, while the frozen layout is
# streamed and filled, and ECO 2 then starts from ECO 1's database in the background, with its own command
# and checks; its log is shown if it fails. ECO 1's layout is streamed too, and make signoff-eco1 runs the
# command on it. The own checks run whatever the command's verdict, and either failure fails the target.
signoff:
	@mkdir -p $(BACKEND_BUILD)/logs $(ECO1_BUILD) $(ECO2_BUILD)
	$(MAKE) --no-print-directory eco1-design
	touch $(BACKEND_BUILD)/logs/signoff.start; \
	$(MAKE) --no-print-directory backend-finish & gds=$$!; \
	while kill -0 $$gds 2> /dev/null && ! [ $(BACKEND_BUILD)/logs/stream.log -nt $(BACKEND_BUILD)/logs/signoff.start ]; do \
		sleep 30; done; \
	if ! kill -0 $$gds 2> /dev/null; then wait $$gds || exit 1; fi; \
	$(MAKE) --no-print-directory FROZEN_ODB=$(BACKEND_BUILD)/final.odb eco1-route || { wait $$gds; exit 1; }; \
	$(MAKE) --no-print-directory signoff-eco2 > $(ECO2_BUILD)/signoff.log 2>&1 & eco2=$$!; \
	wait $$gds || { wait $$eco2; exit 1; }; \
	$(MAKE) --no-print-directory FROZEN_ODB=$(BACKEND_BUILD)/final.odb eco1-finish > $(ECO1_BUILD)/finish.log 2>&1 & eco1=$$!; \
	status=0; signoff run $(SIGNOFF_CONFIG) -j 6 $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) -k flow-check flow-check-fault scan-shift-sim scan-shift-fault four-state-sim four-state-fault \
		backend-floorplan-check backend-scan-shift backend-clock-check backend-clock-check-fault \
		backend-board-check backend-board-check-fault \
		power-ir power-em power-em-fault power-io power-io-fault capture-timing pinout-check pinout-fault \
		views views-check views-check-fault VIEWS_ECO=0 || status=1; \
	wait $$eco1 || { status=1; tail -30 $(ECO1_BUILD)/finish.log; }; \
	wait $$eco2 || { status=1; tail -60 $(ECO2_BUILD)/signoff.log; }; \
	$(MAKE) --no-print-directory eco2-capture-timing || status=1; \
	exit $$status

# ECO 1 on the final database: patched sources, the ECO stage, the command with its own output, and the
# own checks pointed at the ECO build
# The command's [vars] default to build/eco1 and build/backend, which power-ir cannot override, so
# ECO1_BUILD stays at its default here.
ECO1_SIGNOFF_CONFIG = signoff/hodonin_roc_eco1.toml
ECO1_SIGNOFF_ARGS ?= $(SIGNOFF_ARGS)
ECO1_OWN = -o $(ECO1_BACKEND)/final.gds VIEWS_ECO=0 BACKEND_BUILD=$(ECO1_BACKEND) FLOW_BUILD=$(ECO1_FLOW) \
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

# make views builds the views of the ECO 2 layout as well, in build/eco2/views. make signoff builds each
# set in its own branch, with VIEWS_ECO=0.
VIEWS_ECO ?= 1
ifeq ($(VIEWS_ECO),1)
views: eco2-views
endif

eco1-views:
	$(MAKE) --no-print-directory eco1-design
	$(MAKE) --no-print-directory FROZEN_ODB=$(BACKEND_BUILD)/final.odb eco1-finish
	$(MAKE) --no-print-directory $(ECO1_OWN) views

eco2-views:
	$(MAKE) --no-print-directory eco1-design
	$(MAKE) --no-print-directory FROZEN_ODB=$(BACKEND_BUILD)/final.odb eco1-route
	$(MAKE) --no-print-directory eco2-design
	$(MAKE) --no-print-directory eco2-finish
	$(MAKE) --no-print-directory $(ECO2_OWN) views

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

# ECO 2 on release 1.2's database: patched sources, the ECO stage, the paths through the patch, the command
# with its own output, and the own checks pointed at the ECO build
ECO2_SIGNOFF_CONFIG = signoff/hodonin_roc_eco2.toml
ECO2_SIGNOFF_ARGS ?= $(SIGNOFF_ARGS)
ECO2_OWN = -o $(ECO2_BACKEND)/final.gds VIEWS_ECO=0 BACKEND_BUILD=$(ECO2_BACKEND) FLOW_BUILD=$(ECO2_FLOW) \
	SIGNOFF_CONFIG=$(ECO2_SIGNOFF_CONFIG) POWER_BUILD=$(ECO2_BUILD)/power POWER_ODB=$(ECO2_BACKEND)/final.odb \
	VIEWS_BUILD=$(ECO2_BUILD)/views
# the pinout comparison and capture timing of ECO 1, pointed at ECO 2 and its start
ECO2_AS_ECO1 = ECO1_BACKEND=$(ECO2_BACKEND) FROZEN_ODB=$(ECO2_START)

.PHONY: signoff-eco2 eco2-views eco2-capture-timing

# The command runs beside the own checks, which have folders of their own.
signoff-eco2:
	$(MAKE) --no-print-directory eco2-design
	$(MAKE) --no-print-directory eco2-finish
	status=0; $(MAKE) --no-print-directory eco2-patch-paths || status=1; \
	signoff run $(ECO2_SIGNOFF_CONFIG) -D eco=$(ECO2_BUILD) -D start=$(ECO1_BACKEND) -j 8 $(ECO2_SIGNOFF_ARGS) \
		--out $(ECO2_SIGNOFF_OUT)/hodonin_roc_eco2 > $(ECO2_BUILD)/command.log 2>&1 & command=$$!; \
	$(MAKE) -k $(ECO2_OWN) backend-floorplan-check backend-scan-shift backend-clock-check \
		backend-board-check backend-board-check-fault power-ir power-em power-em-fault power-io power-io-fault \
		views views-check views-check-fault || status=1; \
	$(MAKE) -k --no-print-directory -o $(ECO2_BACKEND)/final.odb $(ECO2_AS_ECO1) eco1-pinout-check eco1-pinout-fault \
		|| status=1; \
	$(MAKE) -k --no-print-directory eco2-released-bench-fails link-reset-check link-reset-released-fails || status=1; \
	$(MAKE) --no-print-directory -o $(ECO2_BACKEND)/final.odb eco2-timing-start eco2-timing || status=1; \
	wait $$command || status=1; cat $(ECO2_BUILD)/command.log; \
	exit $$status

# capture_timing.tcl extracts into build/reports/capture whatever the database, so this runs after the
# frozen design's own checks
eco2-capture-timing:
	$(MAKE) --no-print-directory -o $(ECO2_BACKEND)/final.odb $(ECO2_AS_ECO1) eco1-capture-timing
