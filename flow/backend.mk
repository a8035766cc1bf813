BACKEND_BUILD ?= build/backend
BACKEND_THREADS ?= 6
BACKEND_PLACED ?= $(FLOW_BUILD)/scan_stitch.odb
BACKEND_COMMON = $(FLOW_COMMON) flow/backend.tcl
BACKEND_OPENROAD = FLOW_BUILD=$(FLOW_BUILD) BACKEND_BUILD=$(BACKEND_BUILD) BACKEND_PLACED=$(BACKEND_PLACED) \
	openroad -no_init -no_splash -threads $(BACKEND_THREADS) -exit
BACKEND_PYTHON ?= $(PYTHON_EXE)
BACKEND_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
BACKEND_SRAM = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
BACKEND_SRAM_MASTERS = RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_1024x16_c2_bm_bist RM_IHPSG13_2P_1024x32_c2_bm_bist
BACKEND_KLAYOUT = PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout klayout -n sg13g2 -zz
BACKEND_CLOCK_CHECK = $(PYTHON) scripts/check_clock_tree.py \
	--sdc func=constraints/hodonin_roc.func.sdc --sdc shift=constraints/hodonin_roc.shift.sdc

define backend_run
	@mkdir -p $(BACKEND_BUILD)/logs
	$(2) $(BACKEND_OPENROAD) $(1) > $(BACKEND_BUILD)/logs/$(3).log 2>&1 || { tail -30 $(BACKEND_BUILD)/logs/$(3).log; exit 1; }
endef

.PHONY: backend-cts backend-global-route backend-route backend-eco backend-finish backend-timing backend-board-check backend-board-check-fault \
	backend-clock-check backend-clock-check-fault backend-floorplan-check backend-scan-shift backend-clean

# clock trees, timing repair in both modes, then the output link's hold one corner at a time
$(BACKEND_BUILD)/cts.stamp: $(BACKEND_PLACED) flow/cts.tcl flow/macro_repeaters.tcl flow/test_repair.tcl flow/spi_test_clock.tcl flow/forwarded.tcl constraints/hodonin_roc.capture.sdc $(BACKEND_COMMON) FORCE
	$(flow_stamp)

$(BACKEND_BUILD)/cts.odb: $(BACKEND_BUILD)/cts.stamp
	$(call backend_run,flow/cts.tcl,,cts)
	$(call backend_run,flow/test_repair.tcl,TIMING_STAGE=cts TIMING_MODE=shift,cts_shift)
	$(call backend_run,flow/test_repair.tcl,TIMING_STAGE=cts TIMING_MODE=capture,cts_capture)
	$(call backend_run,flow/forwarded.tcl,TIMING_STAGE=cts TIMING_CORNER=fast,cts_forwarded_fast)
	$(call backend_run,flow/forwarded.tcl,TIMING_STAGE=cts TIMING_CORNER=slow,cts_forwarded_slow)

backend-cts: $(BACKEND_BUILD)/cts.odb

# global route, repair on its parasitics, macro and antenna diodes
$(BACKEND_BUILD)/global_route.stamp: $(BACKEND_BUILD)/cts.odb flow/global_route.tcl $(BACKEND_COMMON) FORCE
	$(flow_stamp)

$(BACKEND_BUILD)/global_route.odb: $(BACKEND_BUILD)/global_route.stamp
	$(call backend_run,flow/global_route.tcl,,global_route)

backend-global-route: $(BACKEND_BUILD)/global_route.odb

# detailed route and antenna repair
$(BACKEND_BUILD)/route.stamp: $(BACKEND_BUILD)/global_route.odb flow/route.tcl $(BACKEND_COMMON) FORCE
	$(flow_stamp)

$(BACKEND_BUILD)/route.odb: $(BACKEND_BUILD)/route.stamp
	$(call backend_run,flow/route.tcl,,route)

backend-route: $(BACKEND_BUILD)/route.odb

# repair on extracted parasitics
$(BACKEND_BUILD)/eco.stamp: $(BACKEND_BUILD)/route.odb flow/eco_shift.tcl flow/eco.tcl $(BACKEND_COMMON) FORCE
	$(flow_stamp)

$(BACKEND_BUILD)/eco.odb: $(BACKEND_BUILD)/eco.stamp
	$(call backend_run,flow/eco_shift.tcl,,eco_shift)
	$(call backend_run,flow/eco.tcl,,eco)

backend-eco: $(BACKEND_BUILD)/eco.odb

# filler cells, the streamed layout, seal ring and metal fill
$(BACKEND_BUILD)/final.stamp: $(BACKEND_BUILD)/eco.odb flow/finish.tcl flow/stream.py flow/fill.py $(BACKEND_COMMON) FORCE
	$(flow_stamp)

$(BACKEND_BUILD)/final.gds: $(BACKEND_BUILD)/final.stamp
	$(call backend_run,flow/finish.tcl,,finish)
	$(BACKEND_PYTHON) flow/stream.py --def $(BACKEND_BUILD)/final.def --top hodonin_roc \
		--tech $(BACKEND_PLATFORM)/sg13g2.lyt --map $(BACKEND_PLATFORM)/sg13g2.map \
		--lef $(BACKEND_PLATFORM)/lef/sg13g2_tech.lef $(BACKEND_PLATFORM)/lef/sg13g2_stdcell.lef \
			$(BACKEND_PLATFORM)/lef/sg13g2_io.lef $(BACKEND_PLATFORM)/lef/bondpad_70x70.lef \
			$(foreach m,$(BACKEND_SRAM_MASTERS),$(BACKEND_SRAM)/lef/$(m).lef) \
		--gds $(BACKEND_PLATFORM)/gds/sg13g2_stdcell.gds $(BACKEND_PLATFORM)/gds/sg13g2_io.gds \
			$(BACKEND_PLATFORM)/gds/bondpad_70x70.gds $(foreach m,$(BACKEND_SRAM_MASTERS),$(BACKEND_SRAM)/gds/$(m).gds) \
		--allow-empty 'RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)' \
		--output $(BACKEND_BUILD)/stream.gds > $(BACKEND_BUILD)/logs/stream.log 2>&1 || { tail -20 $(BACKEND_BUILD)/logs/stream.log; exit 1; }
	$(BACKEND_KLAYOUT) -r $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/scripts/sealring.py \
		-rd width=$$(cut -d ' ' -f 1 $(BACKEND_BUILD)/die_size.txt) -rd height=$$(cut -d ' ' -f 2 $(BACKEND_BUILD)/die_size.txt) \
		-rd output=$(BACKEND_BUILD)/sealring.gds > $(BACKEND_BUILD)/logs/sealring.log 2>&1
	$(BACKEND_PYTHON) flow/fill.py --input $(BACKEND_BUILD)/stream.gds --seal $(BACKEND_BUILD)/sealring.gds \
		--blockages $(BACKEND_BUILD)/fill_blockages.json --threads $(BACKEND_THREADS) \
		--output $@ > $(BACKEND_BUILD)/logs/fill.log 2>&1 || { tail -20 $(BACKEND_BUILD)/logs/fill.log; exit 1; }
	@cat $(BACKEND_BUILD)/logs/fill.log

backend-finish: $(BACKEND_BUILD)/final.gds

# sign-off style timing of the repaired database, one mode and corner a session
backend-timing: $(BACKEND_BUILD)/eco.odb
	@mkdir -p $(BACKEND_BUILD)/logs
	@for mode in func shift; do for corner in slow fast; do \
		TIMING_STAGE=eco TIMING_MODE=$$mode TIMING_CORNER=$$corner $(BACKEND_OPENROAD) flow/corner_timing.tcl \
			> $(BACKEND_BUILD)/logs/timing_$${mode}_$$corner.log 2>&1 || exit 1; \
	done; done
	@cat $(BACKEND_BUILD)/reports/eco_*_*.slack.txt

# clock tree check on the final database
backend-clock-check: $(BACKEND_BUILD)/final.gds
	$(BACKEND_CLOCK_CHECK) --odb $(BACKEND_BUILD)/final.odb | tee $(BACKEND_BUILD)/reports/check_clock_tree.txt; \
		exit $${PIPESTATUS[0]}

# the same check on a trunk net without its rule and on a clock slew limit that no pin meets, both of
# which it must refuse
backend-clock-check-fault: $(BACKEND_BUILD)/cts.odb
	FAULT_INPUT=$(BACKEND_BUILD)/cts.odb FAULT_OUTPUT=$(BACKEND_BUILD)/fault_trunk_rule.odb \
		openroad -no_init -no_splash -exit scripts/clock_tree_fault.tcl
	{ cat constraints/hodonin_roc.func.sdc; echo 'set_max_transition -clock_path 0.05 [all_clocks]'; } \
		> $(BACKEND_BUILD)/fault_clock_slew.sdc
	$(PYTHON) scripts/check_clock_tree.py --odb $(BACKEND_BUILD)/fault_trunk_rule.odb \
		--sdc func=$(BACKEND_BUILD)/fault_clock_slew.sdc --corners slow \
		> $(BACKEND_BUILD)/logs/check_clock_tree_fault.log 2>&1; \
		status=$$?; cat $(BACKEND_BUILD)/logs/check_clock_tree_fault.log; \
		test $$status -ne 0 && grep -q '^FAIL trunk_rule' $(BACKEND_BUILD)/logs/check_clock_tree_fault.log \
		&& grep -q '^FAIL clock_slew/func/slow' $(BACKEND_BUILD)/logs/check_clock_tree_fault.log

# parasitics of the final database, extracted as sign-off extracts them
$(BACKEND_BUILD)/final.slow.spef: $(BACKEND_BUILD)/final.gds flow/final_parasitics.tcl
	$(call backend_run,flow/final_parasitics.tcl,,final_parasitics)

# slew against the constraints' limits at every corner and mode: pins over a limit pass only on the
# board nets of the pad pins listed under [[timing.macro_pin]], within the pad's transition tables.
# It stands in for sign-off's slew items, which refuse the bond pads' pins in that list.
BACKEND_BOARD_CHECK = $(PYTHON) scripts/check_board_pins.py --odb $(BACKEND_BUILD)/final.odb \
	--spef $(BACKEND_BUILD)/final.CORNER.spef --config $(SIGNOFF_CONFIG)

backend-board-check: $(BACKEND_BUILD)/final.slow.spef
	$(BACKEND_BOARD_CHECK) --sdc func=constraints/hodonin_roc.func.sdc --sdc shift=constraints/hodonin_roc.shift.sdc \
		| tee $(BACKEND_BUILD)/reports/check_board_pins.txt; exit $${PIPESTATUS[0]}

# the same check with the spi_miso pad left out of the list, and with a design limit of 0.3 ns that
# core pins break, each of which it must refuse
backend-board-check-fault: $(BACKEND_BUILD)/final.slow.spef
	$(BACKEND_BOARD_CHECK) --sdc func=constraints/hodonin_roc.func.sdc --corners slow --drop u_pad_spi_miso \
		> $(BACKEND_BUILD)/logs/check_board_pins_fault_list.log 2>&1; \
		status=$$?; cut -c1-300 $(BACKEND_BUILD)/logs/check_board_pins_fault_list.log; \
		test $$status -ne 0 && grep -q '^FAIL board_pins/func/slow: .*spi_miso' $(BACKEND_BUILD)/logs/check_board_pins_fault_list.log
	sed 's/^set_max_transition 1.0 \[current_design\]/set_max_transition 0.3 [current_design]/' \
		constraints/hodonin_roc.func.sdc > $(BACKEND_BUILD)/fault_data_slew.sdc
	grep -q '^set_max_transition 0.3 \[current_design\]' $(BACKEND_BUILD)/fault_data_slew.sdc
	$(BACKEND_BOARD_CHECK) --sdc func=$(BACKEND_BUILD)/fault_data_slew.sdc --corners slow \
		> $(BACKEND_BUILD)/logs/check_board_pins_fault_limit.log 2>&1; \
		status=$$?; cut -c1-300 $(BACKEND_BUILD)/logs/check_board_pins_fault_limit.log; \
		test $$status -ne 0 && grep -q '^FAIL board_pins/func/slow: .*off the board nets' $(BACKEND_BUILD)/logs/check_board_pins_fault_limit.log

# floorplan, keep-out, TopMetal2 spacing and chain check on the final database
backend-floorplan-check: $(BACKEND_BUILD)/final.gds
	CHECK_ODB=$(BACKEND_BUILD)/final.odb openroad -no_init -no_splash -exit scripts/check_floorplan.tcl \
		> $(BACKEND_BUILD)/reports/check_floorplan.txt 2>&1; \
		status=$$?; grep -v '^PASS via4_u' $(BACKEND_BUILD)/reports/check_floorplan.txt; exit $$status

# shift through all eight chains of the final netlist
backend-scan-shift: $(BACKEND_BUILD)/final.gds
	$(PYTHON) scripts/scan_shift_sim.py --netlist $(BACKEND_BUILD)/final.v --chains build/scan/chains.txt \
		--threads 3 --work $(BACKEND_BUILD)/shift_sim

backend-clean:
	rm -rf $(BACKEND_BUILD)
