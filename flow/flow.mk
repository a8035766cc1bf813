FLOW_BUILD ?= build/flow
FLOW_DESIGN ?= design.json
FLOW_THREADS ?= 8
FLOW_HOME ?= /opt/orfs/flow

FLOW_RTL = $(if $(wildcard $(FLOW_DESIGN)),$(abspath $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(FLOW_DESIGN))))
FLOW_SDC = constraints/hodonin_roc.func.sdc constraints/hodonin_roc.shift.sdc
FLOW_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(abspath $(FLOW_BUILD))/orfs NUM_CORES=$(FLOW_THREADS) \
	HODONIN_RTL_FILES="$(FLOW_RTL)" HODONIN_SDC_FILE=$(abspath constraints/hodonin_roc.func.sdc)
FLOW_ORFS_RESULTS = $(FLOW_BUILD)/orfs/results/ihp-sg13g2/hodonin_roc/base
FLOW_KIT_VARIABLES = PLATFORM_DIR PLACE_SITE SLOW_LIB_FILES FAST_LIB_FILES TIELO_CELL_AND_PORT TIEHI_CELL_AND_PORT \
	DONT_USE_CELLS REMOVE_ABC_BUFFERS DONT_BUFFER_PORTS
FLOW_COMMON = flow/common.tcl flow/settings.tcl flow/fastroute.tcl $(FLOW_SDC) $(FLOW_BUILD)/kit.tcl
FLOW_OPENROAD = FLOW_BUILD=$(FLOW_BUILD) openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit

# A stamp holds the digest of its inputs' names and contents, and is rewritten only when that changes,
# so a stage reruns on a real edit and not on a touched file.
define flow_stamp
	@mkdir -p $(@D)
	@{ echo $(filter-out FORCE,$^); cat $(filter-out FORCE,$^); } | md5sum > $@.$$$$; \
		cmp -s $@.$$$$ $@ && rm -f $@.$$$$ || mv $@.$$$$ $@
endef

define flow_run
	@mkdir -p $(FLOW_BUILD)/logs
	$(FLOW_OPENROAD) $(1) > $(FLOW_BUILD)/logs/$(2).log 2>&1 || { tail -30 $(FLOW_BUILD)/logs/$(2).log; exit 1; }
endef

.PHONY: FORCE flow-synth flow-floorplan flow-scan flow-pdn flow-global-place flow-detail-place flow-check \
	flow-check-fault flow-clean

# kit settings, as ORFS resolves them from the configuration
# Several makes of one sign-off run refresh this file side by side, so each writes a copy of its own.
$(FLOW_BUILD)/kit.tcl: flow/config.mk FORCE
	@mkdir -p $(@D)
	@$(FLOW_ORFS) $(addprefix print-,$(FLOW_KIT_VARIABLES)) \
		| sed -n 's/^\([A-Z_]*\): *\(.*\)$$/set kit(\1) [list \2]/p' > $@.$$$$; \
		cmp -s $@.$$$$ $@ && rm -f $@.$$$$ || mv $@.$$$$ $@

# synthesis
$(FLOW_BUILD)/synth.stamp: $(FLOW_DESIGN) $(FLOW_RTL) flow/config.mk $(FLOW_SDC) FORCE
	$(flow_stamp)

$(FLOW_BUILD)/synth.odb: $(FLOW_BUILD)/synth.stamp
	$(FLOW_ORFS) clean_synth
	$(FLOW_ORFS) synth
	cp $(FLOW_ORFS_RESULTS)/1_2_yosys.v $(FLOW_BUILD)/synth.v
	mkdir -p $(FLOW_BUILD)/reports
	cp $(FLOW_BUILD)/orfs/reports/ihp-sg13g2/hodonin_roc/base/synth_stat.txt $(FLOW_BUILD)/reports/synth_stat.txt
	cp $(FLOW_ORFS_RESULTS)/1_synth.odb $@

flow-synth: $(FLOW_BUILD)/synth.odb

# floorplan with die, pad ring, macros, keep-out, rows and tracks
$(FLOW_BUILD)/floorplan.stamp: $(FLOW_BUILD)/synth.odb flow/floorplan.tcl $(FLOW_COMMON) FORCE
	$(flow_stamp)

$(FLOW_BUILD)/floorplan.odb: $(FLOW_BUILD)/floorplan.stamp
	$(call flow_run,flow/floorplan.tcl,floorplan)

flow-floorplan: $(FLOW_BUILD)/floorplan.odb

# scan replacement, ahead of the power grid
$(FLOW_BUILD)/scan.stamp: $(FLOW_BUILD)/floorplan.odb flow/scan.tcl $(FLOW_COMMON) FORCE
	$(flow_stamp)

$(FLOW_BUILD)/scan.odb: $(FLOW_BUILD)/scan.stamp
	$(call flow_run,flow/scan.tcl,scan)

flow-scan: $(FLOW_BUILD)/scan.odb

# power grid
$(FLOW_BUILD)/pdn.stamp: $(FLOW_BUILD)/scan.odb flow/pdn.tcl $(FLOW_COMMON) FORCE
	$(flow_stamp)

$(FLOW_BUILD)/pdn.odb: $(FLOW_BUILD)/pdn.stamp
	$(call flow_run,flow/pdn.tcl,pdn)

flow-pdn: $(FLOW_BUILD)/pdn.odb

# global placement
$(FLOW_BUILD)/global_place.stamp: $(FLOW_BUILD)/pdn.odb flow/global_place.tcl $(FLOW_COMMON) FORCE
	$(flow_stamp)

$(FLOW_BUILD)/global_place.odb: $(FLOW_BUILD)/global_place.stamp
	$(call flow_run,flow/global_place.tcl,global_place)

flow-global-place: $(FLOW_BUILD)/global_place.odb

# detailed placement
$(FLOW_BUILD)/detail_place.stamp: $(FLOW_BUILD)/global_place.odb flow/detail_place.tcl $(FLOW_COMMON) FORCE
	$(flow_stamp)

$(FLOW_BUILD)/detail_place.odb: $(FLOW_BUILD)/detail_place.stamp
	$(call flow_run,flow/detail_place.tcl,detail_place)

flow-detail-place: $(FLOW_BUILD)/detail_place.odb

# floorplan check on the placed database
flow-check: $(FLOW_BUILD)/scan_stitch.odb
	@mkdir -p $(FLOW_BUILD)/reports
	CHECK_ODB=$(FLOW_BUILD)/scan_stitch.odb openroad -no_init -no_splash -exit scripts/check_floorplan.tcl \
		> $(FLOW_BUILD)/reports/check_floorplan.txt 2>&1; \
		status=$$?; cat $(FLOW_BUILD)/reports/check_floorplan.txt; exit $$status

# the same check on a copy with a rotated macro, which it must refuse
flow-check-fault: $(FLOW_BUILD)/scan_stitch.odb
	FLOW_BUILD=$(FLOW_BUILD) openroad -no_init -no_splash -exit flow/fault_rotated_macro.tcl
	CHECK_ODB=$(FLOW_BUILD)/fault_rotated_macro.odb openroad -no_init -no_splash -exit scripts/check_floorplan.tcl \
		> $(FLOW_BUILD)/logs/check_fault.log 2>&1; \
		status=$$?; cat $(FLOW_BUILD)/logs/check_fault.log; \
		test $$status -ne 0 && grep -q '^FAIL macro_orientation' $(FLOW_BUILD)/logs/check_fault.log
	FLOW_BUILD=$(FLOW_BUILD) openroad -no_init -no_splash -exit flow/fault_broken_chain.tcl
	CHECK_ODB=$(FLOW_BUILD)/fault_broken_chain.odb openroad -no_init -no_splash -exit scripts/check_floorplan.tcl \
		> $(FLOW_BUILD)/logs/check_chain_fault.log 2>&1; \
		status=$$?; grep -E '^(FAIL|FLOORPLAN)' $(FLOW_BUILD)/logs/check_chain_fault.log; \
		test $$status -ne 0 && grep -q '^FAIL scan_chains' $(FLOW_BUILD)/logs/check_chain_fault.log

flow-clean:
	rm -rf $(FLOW_BUILD)
