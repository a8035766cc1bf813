ECO2_BUILD ?= build/eco2
ECO2_THREADS ?= 3
# release 1.2's final database (the frozen design with ECO 1), which ECO 2 starts from
ECO2_START ?= $(ECO1_BACKEND)/final.odb
ECO2_START_SPEF ?= $(ECO1_BACKEND)/final
ECO2_RTL ?= $(addprefix $(ECO2_BUILD)/src/rtl/,spi_slave.sv clock_reset.sv timebin_counter.sv write_capture.sv)
ECO2_SYNTH ?= $(ECO2_BUILD)/flow/synth.v
# the register that ECO 1 changed, whose new cone the start database holds already
ECO2_SKIP ?= u_spi_slave.ready_reference
# nets routed again with the patch, where the router reports a held wire at a new pin (on release 1.2's
# database, Metal2 shorts of the held trigger queue entry bit, net17519 and _21769_ at the gates' pins);
# the braces keep the name's escapes through the stage's list
ECO2_RELEASE ?= {u_readout_core.u_trigger_queue.entries\[247\]} net17519 _21769_
# signal nets within this distance (um) of a new cell are routed with the patch
ECO2_WINDOW ?= 0

ECO2_FLOW = $(ECO2_BUILD)/flow
ECO2_BACKEND = $(ECO2_BUILD)/backend
ECO2_OPENROAD = FLOW_BUILD=$(ECO2_FLOW) BACKEND_BUILD=$(ECO2_BACKEND) FROZEN_ODB=$(abspath $(ECO2_START)) \
	openroad -no_init -no_splash -threads $(ECO2_THREADS) -exit

define eco2_run
	@mkdir -p $(ECO2_BACKEND)/logs
	$(2) $(ECO2_OPENROAD) $(1) > $(ECO2_BACKEND)/logs/$(3).log 2>&1 || { tail -30 $(ECO2_BACKEND)/logs/$(3).log; exit 1; }
endef

.PHONY: eco2-layout-synth eco2-cones eco2-route eco2-finish eco2-timing eco2-timing-start eco2-patch-paths

ifneq ($(abspath $(FLOW_BUILD)),$(abspath $(ECO2_FLOW)))

$(ECO2_BUILD)/design.json: $(FLOW_DESIGN) $(ECO2_RTL) FORCE
	$(call eco_design_json,$(ECO2_RTL))

$(ECO2_FLOW)/synth.v: $(ECO2_BUILD)/design.json FORCE
	$(MAKE) --no-print-directory -f Makefile FLOW_BUILD=$(ECO2_FLOW) FLOW_DESIGN=$(ECO2_BUILD)/design.json \
		FLOW_THREADS=$(ECO2_THREADS) $(ECO2_FLOW)/synth.odb

$(ECO2_FLOW)/kit.tcl: FORCE
	@$(MAKE) --no-print-directory -f Makefile FLOW_BUILD=$(ECO2_FLOW) $@

endif

eco2-layout-synth: $(ECO2_SYNTH)

# The start database is made by ECO 1's rules, which run before these and are not called from here, so
# that a background ECO 2 never remakes it. Its digest stands in for its date.
$(ECO2_BACKEND)/start.stamp: FORCE
	@test -f $(ECO2_START) || { echo "$(ECO2_START) is missing: make eco1-route first"; exit 1; }
	@mkdir -p $(@D)
	@md5sum < $(ECO2_START) > $@.new
	@cmp -s $@.new $@ && rm -f $@.new || mv $@.new $@

# changed cones, from the frozen synthesis (whose names the database keeps) and the synthesis of both
# patches; ECO 1's register is skipped, and only cells that the start database still holds are reused
$(ECO2_BACKEND)/patch.tcl: $(ECO2_BACKEND)/start.stamp $(FROZEN_SYNTH) $(ECO2_SYNTH) $(ECO2_FLOW)/kit.tcl flow/eco_inventory.tcl \
		scripts/eco_cones.py
	$(call eco2_run,flow/eco_inventory.tcl,,inventory)
	$(ECO1_PYTHON) scripts/eco_cones.py --frozen $(FROZEN_SYNTH) --synth $(ECO2_SYNTH) --prefix eco2_ --rectify \
		--skip $(ECO2_SKIP) --inventory $(ECO2_BACKEND)/inventory.txt \
		--liberty $$(sed -n 's/^set kit(SLOW_LIB_FILES) \[list \(.*\)\]$$/\1/p' $(ECO2_FLOW)/kit.tcl) \
		--patch $@.new --report $(ECO2_BACKEND)/reports/cones.txt
	mv $@.new $@
	@cat $(ECO2_BACKEND)/reports/cones.txt

eco2-cones: $(ECO2_BACKEND)/patch.tcl

# patch, placement, repair, incremental route and filler cells on release 1.2's database, with its
# extracted parasitics as the start
$(ECO2_BACKEND)/final.odb: $(ECO2_BACKEND)/patch.tcl $(ECO2_BACKEND)/start.stamp flow/eco_patch.tcl flow/eco_check.tcl \
		$(BACKEND_COMMON)
	@rm -f $@
	$(call eco2_run,flow/eco_patch.tcl,ECO_NAME=eco2 FROZEN_SPEF=$(abspath $(ECO2_START_SPEF)) ECO_RELEASE='$(ECO2_RELEASE)' ECO_WINDOW=$(ECO2_WINDOW),eco2)
	ECO_NAME=eco2 $(ECO2_OPENROAD) flow/eco_check.tcl > $(ECO2_BACKEND)/logs/eco2_check.log 2>&1 \
		|| { tail -5 $(ECO2_BACKEND)/logs/eco2_check.log; rm -f $@; exit 1; }
	@grep '^eco2 checked' $(ECO2_BACKEND)/logs/eco2_check.log
	@grep -E '^(eco2|open|cells|nets|wire)' $(ECO2_BACKEND)/logs/eco2.log

eco2-route: $(ECO2_BACKEND)/final.odb

# paths through the patch on the ECO's own parasitics, one mode and corner a session; any miss stops
# the build, since the stage repaired only on the start parasitics
eco2-patch-paths: $(ECO2_BACKEND)/final.odb
	@for mode in func shift; do for corner in slow fast; do \
		FLOW_BUILD=$(ECO2_FLOW) BACKEND_BUILD=$(ECO2_BACKEND) TIMING_MODE=$$mode TIMING_CORNER=$$corner \
			openroad -no_init -no_splash -threads $(ECO2_THREADS) -exit flow/eco_paths.tcl \
			> $(ECO2_BACKEND)/logs/patch_paths_$${mode}_$$corner.log 2>&1 \
			|| { tail -20 $(ECO2_BACKEND)/logs/patch_paths_$${mode}_$$corner.log; exit 1; }; \
		grep -h '^patch' $(ECO2_BACKEND)/logs/patch_paths_$${mode}_$$corner.log; \
	done; done

# stream, seal ring and fill, as for ECO 1
eco2-finish: $(ECO2_BACKEND)/final.odb
	ln -sf final.odb $(ECO2_BACKEND)/eco.odb
	cp $(BACKEND_BUILD)/fill_blockages.json $(BACKEND_BUILD)/die_size.txt $(ECO2_BACKEND)/
	$(MAKE) --no-print-directory -f Makefile FLOW_BUILD=$(ECO2_FLOW) BACKEND_BUILD=$(ECO2_BACKEND) \
		BACKEND_THREADS=$(ECO2_THREADS) BACKEND_OPENROAD=true -o $(ECO2_BACKEND)/eco.odb $(ECO2_BACKEND)/final.gds

eco2-timing-start: $(ECO2_BACKEND)/start.stamp
	@mkdir -p $(ECO2_BUILD)/start_layout/logs
	ln -sf $(abspath $(ECO2_START)) $(ECO2_BUILD)/start_layout/final.odb
	for corner in slow fast; do ln -sf $(abspath $(ECO2_START_SPEF)).$$corner.spef $(ECO2_BUILD)/start_layout/final.$$corner.spef; done
	$(call eco1_timing,$(ECO2_BUILD)/start_layout)

eco2-timing: $(ECO2_BACKEND)/final.odb
	$(call eco1_timing,$(ECO2_BACKEND))
