SCAN_BUILD ?= build/scan
SCAN_THREADS ?= 3
PYTHON ?= python3
FOUR_STATE_NETLIST ?= $(FLOW_BUILD)/synth.v
FOUR_STATE_INPUT ?= $(FLOW_BUILD)/synth.odb

SCAN_SHIFT_SIM = $(PYTHON) scripts/scan_shift_sim.py --netlist $(SCAN_BUILD)/scan_stitch.v \
	--chains $(SCAN_BUILD)/chains.txt --threads $(SCAN_THREADS)
SCAN_SIM_SOURCES = scripts/scan_shift_sim.py scripts/scan_shift_tb.sv scripts/scan_shift_cells.v
FOUR_STATE_SOURCES = scripts/four_state_sim.py scripts/four_state_tb.sv

.PHONY: scan-stitch scan-shift-sim scan-shift-fault four-state-sim four-state-fault

# chain stitching on the placed database; the netlist and chain list go to the scan build
$(FLOW_BUILD)/scan_stitch.stamp: $(FLOW_BUILD)/detail_place.odb flow/scan_stitch.tcl $(FLOW_COMMON) FORCE
	$(flow_stamp)

$(FLOW_BUILD)/scan_stitch.odb: $(FLOW_BUILD)/scan_stitch.stamp
	@mkdir -p $(FLOW_BUILD)/logs $(SCAN_BUILD)
	SCAN_BUILD=$(abspath $(SCAN_BUILD)) $(FLOW_OPENROAD) flow/scan_stitch.tcl > $(FLOW_BUILD)/logs/scan_stitch.log 2>&1 \
		|| { tail -30 $(FLOW_BUILD)/logs/scan_stitch.log; exit 1; }
	@grep -E '^(chain|lockup)' $(FLOW_BUILD)/logs/scan_stitch.log

scan-stitch: $(FLOW_BUILD)/scan_stitch.odb

# shift through all eight chains of the stitched netlist
scan-shift-sim: $(FLOW_BUILD)/scan_stitch.odb $(SCAN_SIM_SOURCES)
	$(SCAN_SHIFT_SIM) --work $(SCAN_BUILD)/shift_sim

# the same shift with one flop of chain 3 bypassed, which it must refuse
scan-shift-fault: $(FLOW_BUILD)/scan_stitch.odb $(SCAN_SIM_SOURCES)
	@mkdir -p $(SCAN_BUILD)
	$(SCAN_SHIFT_SIM) --work $(SCAN_BUILD)/shift_fault --fault > $(SCAN_BUILD)/shift_fault.log 2>&1; \
		status=$$?; cat $(SCAN_BUILD)/shift_fault.log; \
		test $$status -ne 0 && grep -q '^chain 3: shifts in' $(SCAN_BUILD)/shift_fault.log

# outputs known through and after rst_n, in four-state logic
four-state-sim: $(FOUR_STATE_INPUT) $(FOUR_STATE_SOURCES)
	$(PYTHON) scripts/four_state_sim.py --netlist $(FOUR_STATE_NETLIST) --work $(SCAN_BUILD)/four_state

# the same run with the output link's sending flag left unreset, which it must refuse
four-state-fault: $(FOUR_STATE_INPUT) $(FOUR_STATE_SOURCES)
	@mkdir -p $(SCAN_BUILD)
	$(PYTHON) scripts/four_state_sim.py --netlist $(FOUR_STATE_NETLIST) --work $(SCAN_BUILD)/four_state_fault \
		--fault > $(SCAN_BUILD)/four_state_fault.log 2>&1; \
		status=$$?; cat $(SCAN_BUILD)/four_state_fault.log; \
		test $$status -ne 0 && grep -q 'unknown output after reset' $(SCAN_BUILD)/four_state_fault.log
