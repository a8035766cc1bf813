ECO1_BUILD ?= build/eco1
ECO1_SOURCE = $(ECO1_BUILD)/src
ECO1_PATCHES = $(wildcard eco/rtl.patch eco/tb.patch eco/model.patch)
ECO1_SIGNOFF_OUT ?= $(ECO1_BUILD)/signoff

.PHONY: eco1-src eco1-design eco1-frozen-design eco1-bench eco1-frozen-bench eco1-frozen-bench-fails eco1-model-test eco1-equiv eco1-synth eco1-clean

# patched copy of the released sources, in the order given
# Hunks must match exactly: fuzz and offsets are refused, so a patch that no
# longer fits the frozen files stops the build instead of landing elsewhere.
define eco_apply
	rm -rf $(1)
	mkdir -p $(1)
	cp -r rtl tb tests model $(1)/
	for patch_file in $(2); do \
		log=$$(patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(1) < $$patch_file) || { echo "$$log"; echo "$$patch_file does not apply"; exit 1; }; \
		echo "$$log"; \
		if echo "$$log" | grep -q -e offset -e fuzz; then echo "$$patch_file applies only with an offset"; exit 1; fi; \
	done
endef

eco1-src: $(ECO1_PATCHES)
	$(call eco_apply,$(ECO1_SOURCE),$(ECO1_PATCHES))

# sign-off descriptions: patched RTL with the chained run, and released RTL under the patched bench
eco1-design: eco1-src
	python3 eco/design_eco.py --eco 1 --source $(ECO1_SOURCE) --out $(ECO1_BUILD)/patched

eco1-frozen-design: eco1-src
	python3 eco/design_eco.py --eco 1 --source $(ECO1_SOURCE) --out $(ECO1_BUILD)/frozen --frozen-rtl --runs +test=spi_cut_frames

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

# ECO 2 on release 1.2: both patches in turn, and release 1.2's RTL under ECO 2's bench
ECO2_BUILD ?= build/eco2
ECO2_SOURCE = $(ECO2_BUILD)/src
ECO2_RELEASED_SOURCE = $(ECO2_BUILD)/released_src
ECO2_PATCHES = eco/rtl.patch eco/tb.patch eco/eco2_rtl.patch eco/eco2_tb.patch
ECO2_RELEASED_PATCHES = eco/rtl.patch eco/tb.patch eco/eco2_tb.patch
ECO2_SIGNOFF_OUT ?= $(ECO2_BUILD)/signoff

.PHONY: eco2-src eco2-released-src eco2-design eco2-released-design eco2-bench eco2-released-bench-fails

eco2-src: $(ECO2_PATCHES)
	$(call eco_apply,$(ECO2_SOURCE),$(ECO2_PATCHES))

eco2-released-src: $(ECO2_RELEASED_PATCHES)
	$(call eco_apply,$(ECO2_RELEASED_SOURCE),$(ECO2_RELEASED_PATCHES))

# sign-off descriptions: patched RTL with the chained runs, and release 1.2's RTL with only the new runs
ECO2_NEW_RUNS = "+test=test_mode +then=bist_end_triggers" "+test=overlap_busy +then=link_reset_bin0"

eco2-design: eco2-src
	python3 eco/design_eco.py --eco 2 --source $(ECO2_SOURCE) --out $(ECO2_BUILD)/patched

eco2-released-design: eco2-released-src
	python3 eco/design_eco.py --eco 2 --source $(ECO2_RELEASED_SOURCE) --out $(ECO2_BUILD)/released --runs $(ECO2_NEW_RUNS)

eco2-bench: eco2-design
	signoff run $(ECO2_BUILD)/patched/hodonin_roc.toml --only design,bench -j 4 --out $(ECO2_SIGNOFF_OUT)/patched

# passes only if release 1.2's RTL fails both new runs: a trigger accepted as the BIST ends without the
# unwritten flag, and zeros in the sample words of bin 0 after the link reset
ECO2_RELEASED_LOGS = $(ECO2_SIGNOFF_OUT)/released/bench/run.test=

eco2-released-bench-fails: eco2-released-design
	! signoff run $(ECO2_BUILD)/released/hodonin_roc.toml --only design,bench -j 2 --out $(ECO2_SIGNOFF_OUT)/released \
		> $(ECO2_BUILD)/released_bench.log 2>&1
	grep -q '^BENCH FAIL' '$(ECO2_RELEASED_LOGS)test_mode,then=bist_end_triggers.log'
	grep -q 'was never written since reset or BIST .*, no unwritten flag' '$(ECO2_RELEASED_LOGS)test_mode,then=bist_end_triggers.log'
	grep -q '^BENCH FAIL' '$(ECO2_RELEASED_LOGS)overlap_busy,then=link_reset_bin0.log'
	grep -q 'scoreboard error: event .* words differ' '$(ECO2_RELEASED_LOGS)overlap_busy,then=link_reset_bin0.log'
	@echo "PASS eco2-released-bench-fails: release 1.2's RTL fails both new runs: $$(cat $(ECO2_RELEASED_LOGS)*.log \
		| grep -E '^(run |BENCH)' | tr '\n' ' ')"

# link reset crossings of the patched RTL: every register that samples state which the link reset clears
# is held in that reset from the same cycle, is a single flop, or is listed with its reason
LINK_RESET_CHECK = $(PYTHON) scripts/check_link_reset.py

.PHONY: link-reset-check link-reset-released-fails

link-reset-check: eco2-src
	$(LINK_RESET_CHECK) --source $(ECO2_SOURCE) --work $(ECO2_BUILD)/link_reset_patched

# the same check on release 1.2's RTL, passing only if it fails there on the bin count and the write capture
link-reset-released-fails: eco2-released-src
	mkdir -p $(ECO2_BUILD)/link_reset_released
	! $(LINK_RESET_CHECK) --source $(ECO2_RELEASED_SOURCE) --work $(ECO2_BUILD)/link_reset_released \
		> $(ECO2_BUILD)/link_reset_released.log
	cat $(ECO2_BUILD)/link_reset_released.log
	grep -q '^FAIL link reset: .* [1-9][0-9]* offending' $(ECO2_BUILD)/link_reset_released.log
	grep -q '^offending *u_link_frontend\.u_timebin_counter\.bin ' $(ECO2_BUILD)/link_reset_released.log
	grep -q '^offending *u_readout_core\.u_write_capture\.write_data ' $(ECO2_BUILD)/link_reset_released.log
	grep -q '^offending *u_readout_core\.u_write_capture\.write_bin ' $(ECO2_BUILD)/link_reset_released.log
	@echo "PASS link-reset-released-fails: release 1.2's RTL fails the link reset check on the bin count and the write capture"
