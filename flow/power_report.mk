POWER_REPORT_SIGNOFF ?= build/signoff/hodonin_roc
POWER_REPORT_BUILD ?= build/power_report
POWER_REPORT_RUN ?=
POWER_REPORT_FAULT = $(POWER_REPORT_BUILD)/fault
PYTHON ?= python3

.PHONY: power-report power-report-fault

# power report figures from a sign-off run's output, e.g. POWER_REPORT_RUN="full sign-off, commit abc1234"
# check_em.py exits 1 when an item is over its limit, which the report then shows. A run that did not
# finish leaves no verdict line, and the generator refuses the log.
power-report:
	@test -n "$(POWER_REPORT_RUN)" || { echo "error: POWER_REPORT_RUN names no run"; exit 1; }
	mkdir -p $(POWER_REPORT_BUILD)
	$(PYTHON) scripts/check_em.py --odb $(POWER_REPORT_SIGNOFF)/layout/final.odb --currents $(POWER_REPORT_SIGNOFF)/ir \
		--worst 10000000 > $(POWER_REPORT_BUILD)/em_items.log || true
	$(PYTHON) scripts/power_report.py --run $(POWER_REPORT_SIGNOFF) --name "$(POWER_REPORT_RUN)" \
		--em $(POWER_REPORT_BUILD)/em_items.log --out doc/power_figures.rst

# bad inputs: a cut line in the instance table, then a specification without its power grid section
power-report-fault:
	rm -rf $(POWER_REPORT_FAULT)
	mkdir -p $(POWER_REPORT_FAULT)/run/power
	ln -s $(abspath $(POWER_REPORT_SIGNOFF))/ir $(abspath $(POWER_REPORT_SIGNOFF))/activity $(POWER_REPORT_FAULT)/run/
	ln -s $(abspath $(POWER_REPORT_SIGNOFF))/power/clocks.log $(POWER_REPORT_FAULT)/run/power/
	awk -F'\t' -v OFS='\t' 'NR == 1000 { NF = 3 } 1' $(POWER_REPORT_SIGNOFF)/power/instances.tsv \
		> $(POWER_REPORT_FAULT)/run/power/instances.tsv
	! $(PYTHON) scripts/power_report.py --run $(POWER_REPORT_FAULT)/run --name fault --em $(POWER_REPORT_BUILD)/em_items.log \
		--out $(POWER_REPORT_FAULT)/cut.rst 2> $(POWER_REPORT_FAULT)/cut.log
	grep -q "^error: .*instances.tsv:1000: not parsed" $(POWER_REPORT_FAULT)/cut.log
	sed '/^Power grid$$/,+1d' doc/specification.rst > $(POWER_REPORT_FAULT)/specification.rst
	! $(PYTHON) scripts/power_report.py --run $(POWER_REPORT_SIGNOFF) --name fault --em $(POWER_REPORT_BUILD)/em_items.log \
		--spec $(POWER_REPORT_FAULT)/specification.rst --out $(POWER_REPORT_FAULT)/section.rst 2> $(POWER_REPORT_FAULT)/section.log
	grep -q "^error: .*section 'Power grid' not found" $(POWER_REPORT_FAULT)/section.log
	test ! -e $(POWER_REPORT_FAULT)/cut.rst -a ! -e $(POWER_REPORT_FAULT)/section.rst
	cat $(POWER_REPORT_FAULT)/cut.log $(POWER_REPORT_FAULT)/section.log
