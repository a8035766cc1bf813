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

POWER_IO_BUILD ?= $(POWER_BUILD)/io_supply
POWER_IO_FAULT = $(POWER_BUILD)/io_supply_fault
POWER_IO = $(PYTHON) scripts/check_io_supply.py --odb $(POWER_ODB) --blockages $(dir $(POWER_ODB))fill_blockages.json \
	--lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
POWER_IO_FEEDS = u_pad_iovdd_east0 u_pad_iovdd_east1 u_pad_iovdd_north0 u_pad_iovdd_north1

.PHONY: power-io power-io-fault

# I/O supply rings at 1.25 times the workload's power, from the instance table of power-ir
# The log is read by power-report, so it is written even when the check fails.
power-io:
	mkdir -p $(POWER_IO_BUILD)
	set -o pipefail; $(POWER_IO) --power $(POWER_SIGNOFF)/power/instances.tsv | tee $(POWER_IO_BUILD)/io_supply.log

# bad inputs: IOVDD fed at north0 only with the workload at 25 times its power, then a cut table line
# One pad alone keeps the drop within its limit at 1.25 times the workload, so the load is raised as well. The
# second run shows that all four pads hold the drop at that load.
power-io-fault:
	rm -rf $(POWER_IO_FAULT)
	mkdir -p $(POWER_IO_FAULT)
	! $(POWER_IO) --power $(POWER_SIGNOFF)/power/instances.tsv --scale 25 \
		--without $(filter-out u_pad_iovdd_north0,$(POWER_IO_FEEDS)) > $(POWER_IO_FAULT)/one_feed.log
	grep -q "^IOVDD drop: .* OVER$$" $(POWER_IO_FAULT)/one_feed.log
	! $(POWER_IO) --power $(POWER_SIGNOFF)/power/instances.tsv --scale 25 > $(POWER_IO_FAULT)/four_feeds.log
	grep -q "^IOVDD drop: .*%)$$" $(POWER_IO_FAULT)/four_feeds.log
	awk -F'\t' -v OFS='\t' '$$1 == "u_pad_out_clk.u_cell" { NF = 4; print NR > "$(POWER_IO_FAULT)/cut_line" } 1' \
		$(POWER_SIGNOFF)/power/instances.tsv > $(POWER_IO_FAULT)/instances.tsv
	! $(POWER_IO) --power $(POWER_IO_FAULT)/instances.tsv > $(POWER_IO_FAULT)/cut.log
	grep -q "^error: instances.tsv:$$(cat $(POWER_IO_FAULT)/cut_line): not read" $(POWER_IO_FAULT)/cut.log
	grep -h "^IOVDD drop" $(POWER_IO_FAULT)/one_feed.log $(POWER_IO_FAULT)/four_feeds.log
	tail -1 $(POWER_IO_FAULT)/one_feed.log
	head -1 $(POWER_IO_FAULT)/cut.log | cut -c 1-60
