VIEWS_BUILD ?= build/views
VIEWS_THREADS ?= 4
VIEWS_CORNERS = slow typ fast
VIEWS_MODES = func shift capture
VIEWS_OPENROAD = FLOW_BUILD=$(FLOW_BUILD) BACKEND_BUILD=$(BACKEND_BUILD) VIEWS_BUILD=$(VIEWS_BUILD) \
	openroad -no_init -no_splash -threads $(VIEWS_THREADS) -exit

# capacitance scale of each corner on the nominal extraction, resistance unscaled
VIEWS_CAP_slow = 1.12
VIEWS_CAP_typ = 1
VIEWS_CAP_fast = 0.88

VIEWS_FILES = $(VIEWS_BUILD)/hodonin_roc.gds $(VIEWS_BUILD)/hodonin_roc.lef \
	$(VIEWS_BUILD)/hodonin_roc.v $(VIEWS_BUILD)/hodonin_roc.power.v \
	$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_BUILD)/hodonin_roc.$(corner).spef $(VIEWS_BUILD)/hodonin_roc.$(corner).lib) \
	$(foreach mode,$(VIEWS_MODES),$(VIEWS_BUILD)/hodonin_roc.$(mode).sdc)

define views_run
	@mkdir -p $(VIEWS_BUILD)/logs
	VIEWS_STEP=$(1) $(VIEWS_OPENROAD) flow/views.tcl > $(VIEWS_BUILD)/logs/$(1).log 2>&1 \
		|| { tail -30 $(VIEWS_BUILD)/logs/$(1).log; exit 1; }
endef

.PHONY: views views-clean views-check views-check-fault

$(VIEWS_BUILD)/views.stamp: $(BACKEND_BUILD)/final.gds flow/views.tcl $(BACKEND_COMMON) \
	constraints/hodonin_roc.capture.sdc FORCE
	$(flow_stamp)

# layout, netlists and constraints as they are
$(VIEWS_BUILD)/hodonin_roc.gds: $(VIEWS_BUILD)/views.stamp
	cp $(BACKEND_BUILD)/final.gds $@

$(VIEWS_BUILD)/hodonin_roc.v: $(VIEWS_BUILD)/views.stamp
	cp $(BACKEND_BUILD)/final.v $@

$(VIEWS_BUILD)/hodonin_roc.power.v: $(VIEWS_BUILD)/views.stamp
	cp $(BACKEND_BUILD)/final_power.v $@

$(VIEWS_BUILD)/hodonin_roc.%.sdc: constraints/hodonin_roc.%.sdc
	@mkdir -p $(@D)
	cp $< $@

# nominal extraction and the abstract
$(VIEWS_BUILD)/work/hodonin_roc.nominal.spef $(VIEWS_BUILD)/hodonin_roc.lef &: $(VIEWS_BUILD)/views.stamp
	@mkdir -p $(VIEWS_BUILD)/work
	$(call views_run,layout)

# corner parasitics
# Only the header's capacitance unit changes, so a unit line that is not exactly 1 PF stops the copy.
$(VIEWS_BUILD)/hodonin_roc.%.spef: $(VIEWS_BUILD)/work/hodonin_roc.nominal.spef
	sed '1,/^\*C_UNIT/s/^\*C_UNIT 1 PF$$/*C_UNIT $(VIEWS_CAP_$*) PF/' $< > $@.new
	head -20 $@.new | grep -qx '\*C_UNIT $(VIEWS_CAP_$*) PF' || { echo "no *C_UNIT 1 PF in $<"; rm $@.new; exit 1; }
	mv $@.new $@

# typical Liberty, which the kit settings leave out
$(VIEWS_BUILD)/work/kit_typical.tcl: flow/config.mk
	@mkdir -p $(@D)
	$(FLOW_ORFS) print-TYP_LIB_FILES | sed -n 's/^\(TYP_LIB_FILES\): *\(.*\)$$/set kit(\1) [list \2]/p' > $@
	grep -q '^set kit(TYP_LIB_FILES) \[list /' $@

# The board driver is left out of the model's constraints, because write_timing_model adds the driving
# cell's delay into every arc from a clock port. The forwarded clock is left out too, because the model
# then relates out_clk to itself, and a reader drops those arcs (STA-1212). Without it out_clk is timed
# from clk.
$(VIEWS_BUILD)/work/hodonin_roc.func.model.sdc: constraints/hodonin_roc.func.sdc
	@mkdir -p $(@D)
	grep -v -e '^set_driving_cell ' -e '-name out_clk ' -e 'get_clocks out_clk\]' -e '-clock out_clk ' $< > $@.new
	! grep -q -e set_driving_cell -e '-name out_clk' -e 'clocks out_clk' -e '-clock out_clk' $@.new
	mv $@.new $@

# timing models in func mode, one session a corner
$(VIEWS_BUILD)/hodonin_roc.%.lib: $(VIEWS_BUILD)/hodonin_roc.%.spef $(VIEWS_BUILD)/work/hodonin_roc.func.model.sdc \
	$(VIEWS_BUILD)/work/kit_typical.tcl
	$(call views_run,$*)

views: $(VIEWS_FILES)
	@cd $(VIEWS_BUILD) && ls -l $(notdir $(VIEWS_FILES))

views-clean:
	rm -rf $(VIEWS_BUILD)

# output link timing of each view against the final database, one session a corner and source
# The check reads the views as they stand, so that it can be pointed at another build: make views first.
# A view's slack must lie between the database's signed-off slack and its slack without reconvergence
# credit, and its clk to out_clk delays must equal the database's, each within the tolerance. The view
# keeps one nominal value an arc, the later analysis', and its clk pin is driven ideally where the board
# driver slows the clk pad's input, which moved the out_clk delays by up to 11 ps.
VIEWS_CHECK_TOLERANCE = 0.05
VIEWS_CHECK = CHECK_WORK=$(VIEWS_BUILD)/check CHECK_SDC=constraints/hodonin_roc.func.sdc \
	CHECK_KIT="$(FLOW_BUILD)/kit.tcl $(VIEWS_BUILD)/work/kit_typical.tcl" CHECK_TOLERANCE=$(VIEWS_CHECK_TOLERANCE) \
	CHECK_ODB=$(BACKEND_BUILD)/final.odb CHECK_LEF=$(VIEWS_BUILD)/hodonin_roc.lef \
	openroad -no_init -no_splash -threads $(VIEWS_THREADS) -exit scripts/check_views.tcl

# corner, view, name of the run
define views_check
	{ CHECK_SOURCE=database CHECK_CORNER=$(1) CHECK_SPEF=$(VIEWS_BUILD)/hodonin_roc.$(1).spef \
		CHECK_OUTPUT=$(VIEWS_BUILD)/check/$(3).database.txt $(VIEWS_CHECK) > $(VIEWS_BUILD)/check/$(3).database.log 2>&1; \
	  CHECK_SOURCE=view CHECK_CORNER=$(1) CHECK_LIB=$(2) \
		CHECK_OUTPUT=$(VIEWS_BUILD)/check/$(3).view.txt $(VIEWS_CHECK) > $(VIEWS_BUILD)/check/$(3).view.log 2>&1; \
	  grep -h '^FAIL' $(VIEWS_BUILD)/check/$(3).database.log $(VIEWS_BUILD)/check/$(3).view.log; \
	  rm -f $(VIEWS_BUILD)/check/$(3).compare.txt; \
	  CHECK_SOURCE=compare CHECK_CORNER=$(1) CHECK_VIEW_FIGURES=$(VIEWS_BUILD)/check/$(3).view.txt \
		CHECK_DATABASE_FIGURES=$(VIEWS_BUILD)/check/$(3).database.txt $(VIEWS_CHECK) \
		> $(VIEWS_BUILD)/check/$(3).compare.txt 2>&1; \
	  status=$$?; cat $(VIEWS_BUILD)/check/$(3).compare.txt; test $$status -eq 0; }
endef

views-check:
	@mkdir -p $(VIEWS_BUILD)/check
	@status=0; for corner in $(VIEWS_CORNERS); do \
		rm -f $(VIEWS_BUILD)/check/$$corner.*.txt; \
		$(call views_check,$$corner,$(VIEWS_BUILD)/hodonin_roc.$$corner.lib,$$corner) || status=1; \
	done; exit $$status

# the typical model as write_timing_model writes it, which the check must refuse
views-check-fault:
	@mkdir -p $(VIEWS_BUILD)/check
	@rm -f $(VIEWS_BUILD)/check/fault.*.txt
	@$(call views_check,typ,$(VIEWS_BUILD)/work/hodonin_roc.typ.raw.lib,fault); \
		status=$$?; test $$status -ne 0 && grep -q '^FAIL views/typ: setup of out_data' $(VIEWS_BUILD)/check/fault.compare.txt
