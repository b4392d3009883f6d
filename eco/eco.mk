# ECO 1: the SYMBOLS range refused at APPLY, as a gate patch on the routed release 1.1 layout
#
# The frozen sources stay as they are. A copy under build/eco1/src takes the bench patch and the RTL
# patch, and a second copy takes the bench patch alone, so that the new tests can be run on the
# frozen RTL.

ECO := build/eco1
ECO_SRC := $(ECO)/src
ECO_BENCH_ONLY := $(ECO)/src-frozen-rtl
ECO_RESULTS := $(ECO)/results
ECO_REPORTS := $(ECO)/reports
ECO_LOGS := $(ECO)/logs
ECO_RTL_FILES = $(addprefix $(ECO_SRC)/,$(RTL_FILES))
ECO_COPIED := rtl tb model tests design.json

SOURCES_eco1_src = eco/bench.patch eco/rtl.patch $(RTL_FILES) $(wildcard tb/*.sv tb/models/*.sv model/*.py) \
                   $(wildcard tests/unit/config/*) tests/bench.mk
SOURCES_eco1_synth = eco/rtl.patch $(RTL_FILES) $(SDC_FILES) tools/synth.tcl
SOURCES_eco1_difference = eco/difference.py
SOURCES_eco1_layout = eco/eco1.tcl flow/setup.tcl
SOURCES_eco1_gds = flow/gds.py

ECO_FLOW_ENV = PLATFORM_DIR=$(PLATFORM_DIR) KIT_DIR=$(KIT) RESULTS_DIR=$(ECO_RESULTS) REPORTS_DIR=$(ECO_REPORTS) \
               SDC_FILE=constraints/func.sdc THREADS=$(THREADS)

.PHONY: equivalence-of eco-difference-bad eco-src eco-synth eco-difference eco-layout eco-final eco-bench eco-bench-frozen-rtl eco-unit-config \
        eco-model eco-views eco-check-views eco-check-floorplan eco-check-rules eco-check-clock eco-xcheck \
        eco-scan-shift eco-equivalence eco-report eco-gate eco-image eco-layout-bad eco-port-hold eco-bench-weak eco-unit-config-frozen-rtl

# patched copies
eco-src: $(ECO_SRC)/.patched
$(ECO_SRC)/.patched: $(STAMPS)/eco1_src.sum
	rm -rf $(ECO_SRC) $(ECO_BENCH_ONLY)
	mkdir -p $(ECO_SRC) $(ECO_BENCH_ONLY)
	cp -r $(ECO_COPIED) $(ECO_SRC)/
	cp -r $(ECO_COPIED) $(ECO_BENCH_ONLY)/
	patch -s -p1 -d $(ECO_BENCH_ONLY) < eco/bench.patch
	patch -s -p1 -d $(ECO_SRC) < eco/bench.patch
	patch -s -p1 -d $(ECO_SRC) < eco/rtl.patch
	touch $@

# synthesis of the patched RTL, with the frozen script and constraints
eco-synth: $(ECO)/synth/ulrx.v
$(ECO)/synth/ulrx.v: $(ECO_SRC)/.patched $(STAMPS)/eco1_synth.sum
	mkdir -p $(ECO)/synth
	$(call SYNTHESIZE,$@,$(ECO)/synth,constraints/func.sdc,$(ECO_RTL_FILES)) > $(ECO)/synth/log.txt 2>&1 \
	  || (tail -n 20 $(ECO)/synth/log.txt; false)

# the gate patch: the resynthesized logic that the routed netlist lacks (eco/difference.py)
eco-difference: $(ECO)/difference.tcl
$(ECO)/difference.tcl: $(ECO)/synth/ulrx.v $(RESULTS)/6_final.v $(STAMPS)/eco1_difference.sum
	python3 eco/difference.py $(RESULTS)/6_final.v $(ECO)/synth/ulrx.v $(PLATFORM_DIR) eco/rtl.patch $(ECO_SRC)/rtl \
	  $@.part $(ECO)/difference.txt > $(ECO)/difference.log 2>&1 || (tail -n 20 $(ECO)/difference.log; false)
	mv $@.part $@

# the same comparison against the frozen synthesized netlist, which has no change, must fail
eco-difference-bad: $(RESULTS)/6_final.v $(ECO_SRC)/.patched
	mkdir -p $(ECO)/difference-bad
	! python3 eco/difference.py $(RESULTS)/6_final.v $(BUILD)/synth/ulrx.v $(PLATFORM_DIR) eco/rtl.patch $(ECO_SRC)/rtl \
	  $(ECO)/difference-bad/patch.tcl $(ECO)/difference-bad/report.txt > $(ECO)/difference-bad/log.txt 2>&1
	grep 'no endpoint of the region changes its function' $(ECO)/difference-bad/log.txt

# the ECO on the routed database of the frozen flow
eco-layout: $(ECO_RESULTS)/6_final.odb
$(ECO_RESULTS)/6_final.odb: $(ECO)/difference.tcl $(RESULTS)/6_final.odb $(STAMPS)/eco1_layout.sum
	mkdir -p $(ECO_RESULTS) $(ECO_REPORTS) $(ECO_LOGS)
	cp $(RESULTS)/6_final.odb $(ECO_RESULTS)/0_start.odb
	cp $(RESULTS)/6_final.def $(ECO)/start.def
	$(ECO_FLOW_ENV) ECO_PATCH=$(ECO)/difference.tcl FLOW_STAGE=eco1 FLOW_INPUT=0_start \
	  $(call LAYOUT,eco/eco1.tcl) > $(ECO_LOGS)/eco1.log 2>&1 || (tail -n 20 $(ECO_LOGS)/eco1.log; false)

# the stage's own checks on bad inputs: a patch copy that moves one start cell after legalization
# (eco/bad_moved.tcl), and one that puts a new gate on the VDD hot spot (eco/bad_hot_spot.tcl); the
# stage must stop on each with its check's message
ECO_BAD := $(ECO)/layout-bad
eco-layout-bad: $(ECO)/difference.tcl $(RESULTS)/6_final.odb
	for case in moved:'start cells moved' hot_spot:"within the hot spot's radius"; do \
	  name=$${case%%:*}; message=$${case#*:}; dir=$(ECO_BAD)/$$name; \
	  rm -rf $$dir; mkdir -p $$dir/results $$dir/reports; \
	  cp $(RESULTS)/6_final.odb $$dir/results/0_start.odb; \
	  cat $(ECO)/difference.tcl eco/bad_$$name.tcl > $$dir/patch.tcl; \
	  if $(ECO_FLOW_ENV) RESULTS_DIR=$$dir/results REPORTS_DIR=$$dir/reports ECO_PATCH=$$dir/patch.tcl \
	    FLOW_STAGE=eco1 FLOW_INPUT=0_start $(call LAYOUT,eco/eco1.tcl) > $$dir/log.txt 2>&1; then \
	    echo "eco-layout-bad: $$name: the stage passed"; exit 1; fi; \
	  grep -q "eco-bad:" $$dir/log.txt || { echo "eco-layout-bad: $$name: no fault injected"; exit 1; }; \
	  grep "$$message" $$dir/log.txt || { echo "eco-layout-bad: $$name: stopped without the check"; tail -n 20 $$dir/log.txt; exit 1; }; \
	done

eco-final: $(ECO_RESULTS)/6_final.gds
$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_final.odb $(STAMPS)/eco1_gds.sum
	klayout -zz -r flow/gds.py -rd platform=$(PLATFORM_DIR) -rd def=$(ECO_RESULTS)/6_final.def -rd out=$@ \
	  > $(ECO_LOGS)/gds.log 2>&1 || (tail -n 20 $(ECO_LOGS)/gds.log; false)

# tests of the patch: the patched copy, and the bench patch alone on the frozen RTL, which must fail
eco-bench: $(ECO_SRC)/.patched
	$(MAKE) -C $(ECO_SRC) -f $(CURDIR)/tests/bench.mk bench BENCH_DIR=$(CURDIR)/$(ECO)/bench

eco-bench-frozen-rtl: $(ECO_SRC)/.patched
	! $(MAKE) -C $(ECO_BENCH_ONLY) -f $(CURDIR)/tests/bench.mk bench BENCH_DIR=$(CURDIR)/$(ECO)/bench-frozen-rtl \
	  > $(ECO)/bench-frozen-rtl.log 2>&1
	grep FAIL $(ECO)/bench-frozen-rtl.log

# the new bench checks against weaker copies of the patched sources (eco/weak/*.patch, applied on top of
# the patched copy): the runs registers, cfgchange and apb_reset are run on each, and the run that the
# patch's first line names after "must fail:" must fail
ECO_WEAK := $(ECO)/weak
eco-bench-weak: $(ECO_SRC)/.patched
	for patch in eco/weak/*.patch; do \
	  name=$$(basename $$patch .patch); dir=$(ECO_WEAK)/$$name; \
	  must=$$(head -n 1 $$patch | sed -n 's/.*must fail: \([a-z0-9_]*\).*/\1/p'); \
	  [ -n "$$must" ] || { echo "eco-bench-weak: $$name: no run named to fail"; exit 1; }; \
	  rm -rf $$dir; mkdir -p $$dir; cp -r $(addprefix $(ECO_SRC)/,$(ECO_COPIED)) $$dir/; \
	  patch -s -p1 -d $$dir < $$patch || exit 1; \
	  $(MAKE) --no-print-directory -C $$dir -f $(CURDIR)/tests/bench.mk bench BENCH_DIR=$(CURDIR)/$$dir/bench \
	    BENCH_RUNS="registers cfgchange apb_reset" > $$dir/bench.log 2>&1; \
	  echo "$$name (must fail: $$must):"; \
	  grep -E '^(registers|cfgchange|apb_reset) ' $$dir/bench.log || { tail -n 20 $$dir/bench.log; exit 1; }; \
	  grep -q "^$$must *FAIL" $$dir/bench.log || { echo "eco-bench-weak: $$name: $$must passed"; exit 1; }; \
	done

eco-unit-config: $(ECO_SRC)/.patched
	mkdir -p $(ECO)/unit
	sed -e 's#^rtl/#$(ECO_SRC)/rtl/#' -e 's#^tests/#$(ECO_SRC)/tests/#' tests/unit/config/config.f > $(ECO)/unit/config.f
	verilator --binary --timing --assert -Wno-fatal -j 4 --top-module config_tb \
	  -Mdir $(ECO)/unit/config -o config_tb -f $(ECO)/unit/config.f > $(ECO)/unit/build.log 2>&1
	$(ECO)/unit/config/config_tb > $(ECO)/unit/run.log 2>&1 || (tail -n 20 $(ECO)/unit/run.log; false)
	tail -n 1 $(ECO)/unit/run.log
	$(call UNIT_SIM4,$(ECO)/unit/config.f,config_tb,) > $(ECO)/unit/run4.log 2>&1 \
	  || (tail -n 20 $(ECO)/unit/run4.log; false)
	tail -n 1 $(ECO)/unit/run4.log

# the register unit bench of the bench patch on the frozen RTL, which must fail
eco-unit-config-frozen-rtl: $(ECO_SRC)/.patched
	mkdir -p $(ECO)/unit-frozen-rtl
	sed -e 's#^rtl/#$(ECO_BENCH_ONLY)/rtl/#' -e 's#^tests/#$(ECO_BENCH_ONLY)/tests/#' tests/unit/config/config.f \
	  > $(ECO)/unit-frozen-rtl/config.f
	verilator --binary --timing --assert -Wno-fatal -j 4 --top-module config_tb \
	  -Mdir $(ECO)/unit-frozen-rtl/config -o config_tb -f $(ECO)/unit-frozen-rtl/config.f \
	  > $(ECO)/unit-frozen-rtl/build.log 2>&1
	! $(ECO)/unit-frozen-rtl/config/config_tb > $(ECO)/unit-frozen-rtl/run.log 2>&1
	grep -m 1 FAIL $(ECO)/unit-frozen-rtl/run.log
	grep 'CONFIG UNIT FAIL' $(ECO)/unit-frozen-rtl/run.log

eco-model: $(ECO_SRC)/.patched
	cd $(ECO_SRC) && python3 model/test_model.py && python3 model/gen_cases.py --check

# the project's checks on the ECO's layout
eco-check-floorplan: $(ECO_RESULTS)/6_final.odb
	PLATFORM_DIR=$(PLATFORM_DIR) KIT_DIR=$(KIT) REPORTS_DIR=$(REPORTS) \
	  openroad -python -exit scripts/check_floorplan.py $(RESULTS)/2_floorplan.def $(ECO_RESULTS)/6_final.def
	scripts/vt_share.py $(ECO_RESULTS)/6_final.def

eco-check-rules: $(ECO_RESULTS)/6_final.odb
	PLATFORM_DIR=$(PLATFORM_DIR) KIT_DIR=$(KIT) \
	  openroad -python -exit scripts/check_rules.py $(ECO_RESULTS)/6_final.def

eco-check-clock: $(ECO_RESULTS)/6_final.odb
	PLATFORM_DIR=$(PLATFORM_DIR) KIT_DIR=$(KIT) LAYOUT_DEF=$(ECO_RESULTS)/6_final.def SPEF=$(ECO_RESULTS)/6_final.spef \
	  openroad -exit scripts/check_clock.tcl

eco-xcheck: $(ECO_SRC)/.patched
	sed 's#^rtl/#$(ECO_SRC)/rtl/#' tests/xcheck/xcheck.f > $(ECO)/xcheck.f
	$(MAKE) xcheck XCHECK_FILES=$(ECO)/xcheck.f XCHECK_DIR=$(ECO)/xcheck

eco-scan-shift: $(ECO_RESULTS)/6_final.odb
	$(MAKE) scan-shift SCAN_NETLIST=$(ECO_RESULTS)/6_final.v SCAN_DIR=$(ECO)/scan

# the routed ECO netlist against the patched RTL, guided by the stages of its synthesis
# A second make reads the patched RTL as RTL_FILES and builds nothing else.
eco-equivalence: $(ECO_RESULTS)/6_final.odb
	$(MAKE) equivalence-of RTL_FILES="$(ECO_RTL_FILES)" EQUIVALENCE_DIR=$(ECO)/equivalence \
	  EQUIVALENCE_NETLIST=$(ECO_RESULTS)/6_final.v EQUIVALENCE_STAGES=$(ECO)/synth/stages

equivalence-of:
	$(call EQUIVALENCE,$(EQUIVALENCE_DIR),$(EQUIVALENCE_NETLIST),$(EQUIVALENCE_STAGES))

eco-views: $(ECO_RESULTS)/6_final.gds
	$(MAKE) views-of RESULTS=$(ECO_RESULTS) REPORTS=$(ECO_REPORTS) LOGS=$(ECO_LOGS) VIEWS=$(ECO)/views

eco-check-views:
	$(MAKE) check-views RESULTS=$(ECO_RESULTS) VIEWS=$(ECO)/views CHECK_VIEWS=$(ECO)/check-views

# hold budgets at the ports of the ECO's layout, from its views (make port-hold)
eco-port-hold:
	$(MAKE) port-hold RESULTS=$(ECO_RESULTS) REPORTS=$(ECO_REPORTS) VIEWS=$(ECO)/views PORT_HOLD=$(ECO)/port-hold

eco-report: $(ECO_REPORTS)/report.log
$(ECO_REPORTS)/report.log: $(ECO_RESULTS)/6_final.odb $(STAMPS)/report.sum
	$(ECO_FLOW_ENV) FLOW_STAGE=report FLOW_INPUT=6_final $(call LAYOUT,flow/report.tcl) > $@.part 2>&1 \
	  || (tail -n 20 $@.part; false)
	mv $@.part $@

eco-gate: $(ECO_REPORTS)/report.log
	scripts/flow_gate.py $(ECO_REPORTS)/report.log $(ECO_REPORTS)/eco_drc.rpt signoff/pending

eco-image: $(ECO_RESULTS)/6_final.odb scripts/layout_picture.py scripts/layout_db.py
	PLATFORM_DIR=$(PLATFORM_DIR) openroad -python -exit scripts/layout_picture.py $(ECO_RESULTS)/6_final.def \
	  $(ECO_REPORTS)/layout.png > $(ECO_LOGS)/image.log 2>&1 || (tail -n 20 $(ECO_LOGS)/image.log; false)
