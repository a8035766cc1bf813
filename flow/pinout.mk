PINOUT_ODB ?= build/backend/final.odb
PINOUT_FAULT_DIR ?= build/backend
PINOUT = openroad -python -no_init -no_splash scripts/pinout.py

.PHONY: pinout pinout-check pinout-fault

# pinout document and supply rule from the final database
doc/pinout.rst: $(PINOUT_ODB) scripts/pinout.py
	$(PINOUT) --odb $(PINOUT_ODB) --output $@

pinout: doc/pinout.rst

# the same supply rule and chain check with the document written to the build
pinout-check: $(PINOUT_ODB) scripts/pinout.py
	@mkdir -p build/reports
	$(PINOUT) --odb $(PINOUT_ODB) --output build/reports/pinout.rst

# the same check on a copy of the database without the north VDD pad, which it must refuse
pinout-fault: $(PINOUT_ODB)
	@mkdir -p $(PINOUT_FAULT_DIR)
	rm -f $(PINOUT_FAULT_DIR)/pinout_fault.rst
	echo 'read_db $(PINOUT_ODB); set block [ord::get_db_block]; \
		foreach name {u_pad_vdd_north0.u_cell IO_BOND_u_pad_vdd_north0.u_cell} { odb::dbInst_destroy [$$block findInst $$name] }; \
		write_db $(PINOUT_FAULT_DIR)/pinout_fault.odb' | openroad -no_init -no_splash -exit > /dev/null
	$(PINOUT) --odb $(PINOUT_FAULT_DIR)/pinout_fault.odb --output $(PINOUT_FAULT_DIR)/pinout_fault.rst \
		> $(PINOUT_FAULT_DIR)/pinout_fault.log 2>&1; \
		status=$$?; cat $(PINOUT_FAULT_DIR)/pinout_fault.log; \
		test $$status -ne 0 && grep -q '^FAIL supply_pair/north' $(PINOUT_FAULT_DIR)/pinout_fault.log \
		&& grep -q '^FAIL core_vdd' $(PINOUT_FAULT_DIR)/pinout_fault.log && test ! -e $(PINOUT_FAULT_DIR)/pinout_fault.rst
