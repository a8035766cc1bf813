ECO1_BUILD ?= build/eco1
ECO1_THREADS ?= 3
FROZEN_ODB ?= build/backend/final.odb
FROZEN_SYNTH ?= $(dir $(FROZEN_ODB))../flow/synth.v
ECO1_RTL ?= $(ECO1_BUILD)/src/rtl/spi_slave.sv
ECO1_SYNTH ?= $(ECO1_BUILD)/flow/synth.v
ECO1_PYTHON ?= $(PYTHON_EXE)
# nets routed again with the patch, where the router reports a held wire at a new pin
# (on the release database, two Metal2 spacing markers between the held _27290_ and the rerouted _03981_)
ECO1_RELEASE ?= _27290_

ECO1_FLOW = $(ECO1_BUILD)/flow

# design description in which each changed file replaces the file of the same name
define eco_design_json
	@mkdir -p $(@D)
	@python3 -c 'import json, os, sys; \
		design = json.load(open(sys.argv[1])); changed = {os.path.basename(p): os.path.abspath(p) for p in sys.argv[2:]}; \
		unknown = set(changed) - {os.path.basename(p) for p in design["files"]}; \
		sys.exit("not in the design: " + " ".join(sorted(unknown))) if unknown else None; \
		design["files"] = [changed.get(os.path.basename(p), p) for p in design["files"]]; \
		print(json.dumps(design, indent=2))' $(FLOW_DESIGN) $(1) > $@.new
	@cmp -s $@.new $@ && rm -f $@.new || mv $@.new $@
endef
ECO1_BACKEND = $(ECO1_BUILD)/backend
ECO1_OPENROAD = FLOW_BUILD=$(ECO1_FLOW) BACKEND_BUILD=$(ECO1_BACKEND) FROZEN_ODB=$(abspath $(FROZEN_ODB)) \
	openroad -no_init -no_splash -threads $(ECO1_THREADS) -exit

define eco1_run
	@mkdir -p $(ECO1_BACKEND)/logs
	$(2) $(ECO1_OPENROAD) $(1) > $(ECO1_BACKEND)/logs/$(3).log 2>&1 || { tail -30 $(ECO1_BACKEND)/logs/$(3).log; exit 1; }
endef

.PHONY: eco1-layout-synth eco1-cones eco1-route eco1-finish eco1-timing eco1-timing-frozen

# The sub-makes below run the flow's own rules with FLOW_BUILD at the ECO folder. They read this file
# too, where these rules would then stand in for the flow's and call themselves.
ifneq ($(abspath $(FLOW_BUILD)),$(abspath $(ECO1_FLOW)))

# design description of the changed RTL, in which each file of ECO1_RTL replaces the file of the same name
$(ECO1_BUILD)/design.json: $(FLOW_DESIGN) $(ECO1_RTL) FORCE
	$(call eco_design_json,$(ECO1_RTL))

# synthesis of the changed RTL with the flow's own settings
$(ECO1_FLOW)/synth.v: $(ECO1_BUILD)/design.json FORCE
	$(MAKE) --no-print-directory -f Makefile FLOW_BUILD=$(ECO1_FLOW) FLOW_DESIGN=$(ECO1_BUILD)/design.json \
		FLOW_THREADS=$(ECO1_THREADS) $(ECO1_FLOW)/synth.odb

$(ECO1_FLOW)/kit.tcl: FORCE
	@$(MAKE) --no-print-directory -f Makefile FLOW_BUILD=$(ECO1_FLOW) $@

endif

eco1-layout-synth: $(ECO1_SYNTH)

# changed cones, from the frozen database's cells and both synthesis netlists
$(ECO1_BACKEND)/patch.tcl: $(FROZEN_ODB) $(FROZEN_SYNTH) $(ECO1_SYNTH) $(ECO1_FLOW)/kit.tcl flow/eco_inventory.tcl \
		scripts/eco_cones.py
	$(call eco1_run,flow/eco_inventory.tcl,,inventory)
	$(ECO1_PYTHON) scripts/eco_cones.py --frozen $(FROZEN_SYNTH) --synth $(ECO1_SYNTH) \
		--inventory $(ECO1_BACKEND)/inventory.txt --liberty $$(sed -n 's/^set kit(SLOW_LIB_FILES) \[list \(.*\)\]$$/\1/p' \
		$(ECO1_FLOW)/kit.tcl) --patch $@.new --report $(ECO1_BACKEND)/reports/cones.txt
	mv $@.new $@
	@cat $(ECO1_BACKEND)/reports/cones.txt

eco1-cones: $(ECO1_BACKEND)/patch.tcl

# parasitics and timing of the frozen database, at every corner and mode
$(ECO1_BUILD)/frozen_layout/final.slow.spef: $(FROZEN_ODB) $(ECO1_FLOW)/kit.tcl
	@mkdir -p $(@D)/logs
	ln -sf $(abspath $(FROZEN_ODB)) $(@D)/final.odb
	FLOW_BUILD=$(ECO1_FLOW) BACKEND_BUILD=$(@D) openroad -no_init -no_splash -threads $(ECO1_THREADS) -exit \
		flow/final_parasitics.tcl > $(@D)/logs/final_parasitics.log 2>&1 || { tail -30 $(@D)/logs/final_parasitics.log; exit 1; }

# patch, placement, repair, incremental route and filler cells on the frozen database
$(ECO1_BACKEND)/final.odb: $(ECO1_BACKEND)/patch.tcl $(ECO1_BUILD)/frozen_layout/final.slow.spef flow/eco_patch.tcl \
		flow/eco_check.tcl $(BACKEND_COMMON)
	$(call eco1_run,flow/eco_patch.tcl,ECO_NAME=eco1 FROZEN_SPEF=$(abspath $(ECO1_BUILD)/frozen_layout)/final ECO_RELEASE='$(ECO1_RELEASE)',eco1)
	ECO_NAME=eco1 $(ECO1_OPENROAD) flow/eco_check.tcl > $(ECO1_BACKEND)/logs/eco1_check.log 2>&1 \
		|| { tail -5 $(ECO1_BACKEND)/logs/eco1_check.log; rm -f $@; exit 1; }
	@grep '^eco1 checked' $(ECO1_BACKEND)/logs/eco1_check.log
	@grep -E '^(eco1|open|cells|nets|wire)' $(ECO1_BACKEND)/logs/eco1.log

eco1-route: $(ECO1_BACKEND)/final.odb

# The flow's stream, seal ring and fill recipe runs on the ECO folder. Its finish.tcl is skipped, since it
# moves the bond pads out once more and stops on a finished database. Pads, macros and die are frozen, so
# the frozen fill blockages and die size hold. The database is taken as made, or the sub-make would
# build the whole flow behind it in the ECO folder.
eco1-finish: $(ECO1_BACKEND)/final.odb
	ln -sf final.odb $(ECO1_BACKEND)/eco.odb
	cp $(dir $(FROZEN_ODB))fill_blockages.json $(dir $(FROZEN_ODB))die_size.txt $(ECO1_BACKEND)/
	$(MAKE) --no-print-directory -f Makefile FLOW_BUILD=$(ECO1_FLOW) BACKEND_BUILD=$(ECO1_BACKEND) \
		BACKEND_THREADS=$(ECO1_THREADS) BACKEND_OPENROAD=true -o $(ECO1_BACKEND)/eco.odb $(ECO1_BACKEND)/final.gds

# sign-off style timing, one mode and corner a session
eco1_timing = \
	@for mode in func shift; do for corner in slow fast; do \
		FLOW_BUILD=$(ECO1_FLOW) BACKEND_BUILD=$(1) TIMING_STAGE=final TIMING_MODE=$$mode TIMING_CORNER=$$corner \
			openroad -no_init -no_splash -threads $(ECO1_THREADS) -exit flow/corner_timing.tcl \
			> $(1)/logs/timing_$${mode}_$$corner.log 2>&1 || exit 1; \
	done; done; cat $(1)/reports/final_*_*.slack.txt

eco1-timing-frozen: $(ECO1_BUILD)/frozen_layout/final.slow.spef
	$(call eco1_timing,$(ECO1_BUILD)/frozen_layout)

eco1-timing: $(ECO1_BACKEND)/final.odb
	$(call eco1_timing,$(ECO1_BACKEND))
