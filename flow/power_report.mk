POWER_REPORT_SIGNOFF ?= build/signoff/hodonin_roc
POWER_REPORT_BUILD ?= build/power_report
POWER_REPORT_RUN ?=
POWER_REPORT_IO ?= $(POWER_IO_BUILD)/io_supply.log
POWER_REPORT_BEFORE ?= runs/release_1_0/power_figures.csv
POWER_REPORT_BEFORE_NAME ?= release 1.0
POWER_REPORT_OUT ?= doc/power_figures.rst
POWER_REPORT_FAULT = $(POWER_REPORT_BUILD)/fault
PYTHON ?= python3
POWER_REPORT = $(PYTHON) scripts/power_report.py --em $(POWER_REPORT_BUILD)/em_items.log

.PHONY: power-report power-report-fault

# power report figures from a sign-off run's output, e.g. POWER_REPORT_RUN="full sign-off, commit abc1234"
# check_em.py exits 1 when an item is over its limit, which the report then shows. A run that did not
# finish leaves no verdict line, and the generator refuses the log.
# The I/O supply log must come from the same run, so run power-io with POWER_SIGNOFF set to this run's folder
# first. The generator compares its I/O current with the run's instance table.
power-report:
	@test -n "$(POWER_REPORT_RUN)" || { echo "error: POWER_REPORT_RUN names no run"; exit 1; }
	mkdir -p $(POWER_REPORT_BUILD)
	$(PYTHON) scripts/check_em.py --odb $(POWER_REPORT_SIGNOFF)/layout/final.odb --currents $(POWER_REPORT_SIGNOFF)/ir \
		--worst 10000000 > $(POWER_REPORT_BUILD)/em_items.log || true
	$(POWER_REPORT) --run $(POWER_REPORT_SIGNOFF) --name "$(POWER_REPORT_RUN)" --io $(POWER_REPORT_IO) \
		--before $(POWER_REPORT_BEFORE) --before-name "$(POWER_REPORT_BEFORE_NAME)" \
		--csv $(POWER_REPORT_BUILD)/power_figures.csv --out $(POWER_REPORT_OUT)

# bad inputs: a cut line in the instance table, a specification without its power grid section, then a cut
# line and a missing section in the I/O supply log
power-report-fault:
	rm -rf $(POWER_REPORT_FAULT)
	mkdir -p $(POWER_REPORT_FAULT)/run/power
	ln -s $(abspath $(POWER_REPORT_SIGNOFF))/ir $(abspath $(POWER_REPORT_SIGNOFF))/activity $(POWER_REPORT_FAULT)/run/
	ln -s $(abspath $(POWER_REPORT_SIGNOFF))/power/clocks.log $(POWER_REPORT_FAULT)/run/power/
	awk -F'\t' -v OFS='\t' 'NR == 1000 { NF = 3 } 1' $(POWER_REPORT_SIGNOFF)/power/instances.tsv \
		> $(POWER_REPORT_FAULT)/run/power/instances.tsv
	! $(POWER_REPORT) --run $(POWER_REPORT_FAULT)/run --name fault --out $(POWER_REPORT_FAULT)/cut.rst \
		2> $(POWER_REPORT_FAULT)/cut.log
	grep -q "^error: .*instances.tsv:1000: not parsed" $(POWER_REPORT_FAULT)/cut.log
	sed '/^Power grid$$/,+1d' doc/specification.rst > $(POWER_REPORT_FAULT)/specification.rst
	! $(POWER_REPORT) --run $(POWER_REPORT_SIGNOFF) --name fault --spec $(POWER_REPORT_FAULT)/specification.rst \
		--out $(POWER_REPORT_FAULT)/section.rst 2> $(POWER_REPORT_FAULT)/section.log
	grep -q "^error: .*section 'Power grid' not found" $(POWER_REPORT_FAULT)/section.log
	line=$$(grep -n "^IOVSS ring " $(POWER_REPORT_IO) | head -1 | cut -d: -f1) && test -n "$$line" && \
	awk -v line=$$line 'NR == line { $$0 = substr($$0, 1, 30) } 1' $(POWER_REPORT_IO) > $(POWER_REPORT_FAULT)/io_cut.log && \
	! $(POWER_REPORT) --run $(POWER_REPORT_SIGNOFF) --name fault --io $(POWER_REPORT_FAULT)/io_cut.log \
		--csv $(POWER_REPORT_FAULT)/io_cut.csv --out $(POWER_REPORT_FAULT)/io_cut.rst 2> $(POWER_REPORT_FAULT)/io_cut.err && \
	grep -q "^error: .*io_cut.log:$$line: not parsed" $(POWER_REPORT_FAULT)/io_cut.err
	grep -v "^IOVSS drop" $(POWER_REPORT_IO) > $(POWER_REPORT_FAULT)/io_section.log
	! $(POWER_REPORT) --run $(POWER_REPORT_SIGNOFF) --name fault --io $(POWER_REPORT_FAULT)/io_section.log \
		--out $(POWER_REPORT_FAULT)/io_section.rst 2> $(POWER_REPORT_FAULT)/io_section.err
	grep -q "^error: .*io_section.log: no IOVSS drop line" $(POWER_REPORT_FAULT)/io_section.err
	test ! -e $(POWER_REPORT_FAULT)/cut.rst -a ! -e $(POWER_REPORT_FAULT)/section.rst
	test ! -e $(POWER_REPORT_FAULT)/io_cut.rst -a ! -e $(POWER_REPORT_FAULT)/io_cut.csv -a ! -e $(POWER_REPORT_FAULT)/io_section.rst
	cat $(POWER_REPORT_FAULT)/cut.log $(POWER_REPORT_FAULT)/section.log $(POWER_REPORT_FAULT)/io_cut.err \
		$(POWER_REPORT_FAULT)/io_section.err
