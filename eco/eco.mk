ECO1_BUILD ?= build/eco1
ECO1_SOURCE = $(ECO1_BUILD)/src
ECO1_PATCHES = $(wildcard eco/rtl.patch eco/tb.patch eco/model.patch)
ECO1_SIGNOFF_OUT ?= $(ECO1_BUILD)/signoff

.PHONY: eco1-src eco1-design eco1-frozen-design eco1-bench eco1-frozen-bench eco1-frozen-bench-fails eco1-model-test eco1-equiv eco1-synth eco1-clean

# patched copy of the released sources
# Hunks must match exactly: fuzz and offsets are refused, so a patch that no
# longer fits the frozen files stops the build instead of landing elsewhere.
eco1-src: $(ECO1_PATCHES)
	rm -rf $(ECO1_SOURCE)
	mkdir -p $(ECO1_SOURCE)
	cp -r rtl tb tests model $(ECO1_SOURCE)/
	for patch_file in $(ECO1_PATCHES); do \
		log=$$(patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(ECO1_SOURCE) < $$patch_file) || { echo "$$log"; echo "$$patch_file does not apply"; exit 1; }; \
		echo "$$log"; \
		if echo "$$log" | grep -q -e offset -e fuzz; then echo "$$patch_file applies only with an offset"; exit 1; fi; \
	done

# sign-off descriptions: patched RTL with the chained run, and released RTL under the patched bench
eco1-design: eco1-src
	python3 eco/design_eco1.py --source $(ECO1_SOURCE) --out $(ECO1_BUILD)/patched

eco1-frozen-design: eco1-src
	python3 eco/design_eco1.py --source $(ECO1_SOURCE) --out $(ECO1_BUILD)/frozen --frozen-rtl --runs +test=spi_cut_frames

eco1-bench: eco1-design
	signoff run $(ECO1_BUILD)/patched/hodonin_roc.toml --only design,bench -j 2 --out $(ECO1_SIGNOFF_OUT)/patched

# expected to fail: the released RTL returns 0 for the read after a cut frame
eco1-frozen-bench: eco1-frozen-design
	signoff run $(ECO1_BUILD)/frozen/hodonin_roc.toml --only design,bench -j 2 --out $(ECO1_SIGNOFF_OUT)/frozen

# the same run as a check: it passes only if the released RTL fails the cut-frame run, with reads of 0
eco1-frozen-bench-fails: eco1-frozen-design
	! signoff run $(ECO1_BUILD)/frozen/hodonin_roc.toml --only design,bench -j 2 --out $(ECO1_SIGNOFF_OUT)/frozen \
		> $(ECO1_BUILD)/frozen_bench.log 2>&1
	grep -q '^BENCH FAIL' $(ECO1_SIGNOFF_OUT)/frozen/bench/run.test=spi_cut_frames.log
	grep -q 'spi error: ID reads 0000' $(ECO1_SIGNOFF_OUT)/frozen/bench/run.test=spi_cut_frames.log
	@echo "PASS eco1-frozen-bench-fails: the released RTL fails the cut-frame run: $$(grep -E '^(run |BENCH)' \
		$(ECO1_SIGNOFF_OUT)/frozen/bench/run.test=spi_cut_frames.log | tr '\n' ' ')"

eco1-model-test: eco1-src
	cd $(ECO1_SOURCE) && python3 -m pytest -q model

# next-state functions of the SPI slave, released against patched, registers matched by name
ECO1_EQUIV_READ = hierarchy -top spi_slave; proc; flatten; opt_clean
ECO1_EQUIV = read_slang rtl/synchronizer.sv rtl/spi_slave.sv --top spi_slave; $(ECO1_EQUIV_READ); rename spi_slave gold; design -stash gold;
ECO1_EQUIV += read_slang rtl/synchronizer.sv $(ECO1_SOURCE)/rtl/spi_slave.sv --top spi_slave; $(ECO1_EQUIV_READ);
ECO1_EQUIV += rename spi_slave gate; design -stash gate;
ECO1_EQUIV += design -copy-from gold -as gold gold; design -copy-from gate -as gate gate; async2sync;
ECO1_EQUIV += equiv_make gold gate equiv; hierarchy -top equiv; equiv_simple -seq 2; equiv_induct -seq 2;
ECO1_EQUIV += tee -o $(ECO1_BUILD)/spi_equiv.txt equiv_status

eco1-equiv: eco1-src
	yosys -q -l $(ECO1_BUILD)/spi_equiv.log -p '$(ECO1_EQUIV)'
	cat $(ECO1_BUILD)/spi_equiv.txt

# flat synthesis of both sources as the flow runs it, and the registers whose mapped cones differ
eco1-synth: eco1-design
	$(MAKE) --no-print-directory FLOW_BUILD=$(ECO1_BUILD)/flow_frozen FLOW_THREADS=1 $(ECO1_BUILD)/flow_frozen/synth.odb
	$(MAKE) --no-print-directory FLOW_BUILD=$(ECO1_BUILD)/flow_patched FLOW_DESIGN=$(ECO1_BUILD)/patched/design.json FLOW_THREADS=1 \
		$(ECO1_BUILD)/flow_patched/synth.odb
	python3 eco/cone_diff.py $(ECO1_BUILD)/flow_frozen/synth.v $(ECO1_BUILD)/flow_patched/synth.v \
		--show u_spi_slave.ready_reference > $(ECO1_BUILD)/cone_diff.txt

eco1-clean:
	rm -rf $(ECO1_BUILD)
