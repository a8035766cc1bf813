SHELL := /bin/bash
SIGNOFF_CONFIG := signoff/hodonin_roc.toml
PYTHON ?= python3

.PHONY: all ci function model-test model-case formal early signoff clean

all: scan-stitch

include flow/flow.mk
-include flow/scan.mk
-include flow/backend.mk
-include flow/power.mk
-include flow/views.mk
-include flow/pinout.mk
-include flow/power_report.mk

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

# scan capture: hold between the former clock domains, all on clk, at each corner
capture-timing: build/backend/final.odb
	@mkdir -p build/reports
	CAPTURE_ODB=build/backend/final.odb openroad -no_init -no_splash -threads 4 -exit scripts/capture_timing.tcl \
		> build/reports/capture_timing.log 2>&1; status=$$?; grep -E '^(PASS|FAIL|CAPTURE|registers)' build/reports/capture_timing.log; exit $$status

# whole sign-off from a clean checkout: the command on the final database and GDS, then the project's own checks
# and the hand-off views; SIGNOFF_ARGS=--record writes the run's figures to runs/signoff.csv
# The own checks run whatever the command's verdict, and either failure fails the target.
signoff: backend-finish
	status=0; signoff run $(SIGNOFF_CONFIG) -j 12 $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) -k flow-check flow-check-fault scan-shift-sim scan-shift-fault four-state-sim four-state-fault \
		backend-floorplan-check backend-scan-shift backend-clock-check backend-clock-check-fault \
		backend-board-check backend-board-check-fault \
		power-ir power-em power-em-fault power-io power-io-fault capture-timing pinout-check pinout-fault \
		views views-check views-check-fault || status=1; \
	exit $$status
