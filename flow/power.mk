POWER_BUILD ?= build/power
POWER_SIGNOFF ?= $(POWER_BUILD)/signoff
POWER_ODB ?= build/backend/final.odb
POWER_THREADS ?= 4
PYTHON ?= python3
FLOW_HOME ?= /opt/orfs/flow
SIGNOFF_CONFIG ?= signoff/hodonin_roc.toml
POWER_FAULT = $(POWER_BUILD)/em_fault
POWER_EM = $(PYTHON) scripts/check_em.py --odb $(POWER_ODB) --lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef

.PHONY: power-ir power-em power-em-fault

# power and static drop at the workload, on the final database that the configuration names
# The checks below read this run's output and never rebuild the layout, so run this target first.
power-ir:
	signoff run $(SIGNOFF_CONFIG) --only power,ir -j $(POWER_THREADS) --out $(POWER_SIGNOFF)

# supply current density at 1.25 times the workload's power
power-em:
	$(POWER_EM) --currents $(POWER_SIGNOFF)/ir

# bad inputs: the busiest VDD wire segment at 100 times its current, then a cut line
power-em-fault:
	rm -rf $(POWER_FAULT)
	mkdir -p $(POWER_FAULT)/scaled $(POWER_FAULT)/cut
	cp $(POWER_SIGNOFF)/ir/VSS.current.csv $(POWER_FAULT)/scaled/
	cp $(POWER_SIGNOFF)/ir/VSS.current.csv $(POWER_FAULT)/cut/
	line=$$(awk -F, 'NR > 1 && $$1 == $$4 && $$7 + 0 > worst { worst = $$7 + 0; line = NR } END { print line }' \
		$(POWER_SIGNOFF)/ir/VDD.current.csv); \
	awk -F, -v OFS=, -v line=$$line 'NR == line { $$7 = $$7 * 100 } 1' $(POWER_SIGNOFF)/ir/VDD.current.csv \
		> $(POWER_FAULT)/scaled/VDD.current.csv
	awk -F, -v OFS=, 'NR == 100 { NF = 5 } 1' $(POWER_SIGNOFF)/ir/VDD.current.csv > $(POWER_FAULT)/cut/VDD.current.csv
	! $(POWER_EM) --currents $(POWER_FAULT)/scaled > $(POWER_FAULT)/scaled.log
	grep -q "^EM FAIL: .* 1 over 60% of the DC limit, 0 not judged" $(POWER_FAULT)/scaled.log
	! $(POWER_EM) --currents $(POWER_FAULT)/cut > $(POWER_FAULT)/cut.log
	grep -q "^error: VDD.current.csv:100: not read" $(POWER_FAULT)/cut.log
	tail -1 $(POWER_FAULT)/scaled.log
	tail -1 $(POWER_FAULT)/cut.log
