# ECO 3: slots without a carrier, the APB reset judged over the whole core reset, and clock trunks held to
# M6 and M7, as a gate patch on the routed ECO 2 layout
#
# The frozen sources stay as they are. A copy under build/eco3/src takes ECO 1's patches, then ECO 3's
# bench patch and RTL patch; a second copy takes all but ECO 3's RTL patch, so that the new tests run on
# the RTL of ECO 1.

ECO3 := build/eco3
ECO3_SRC := $(ECO3)/src
ECO3_BENCH_ONLY := $(ECO3)/src-eco1-rtl
ECO3_RESULTS := $(ECO3)/results
ECO3_REPORTS := $(ECO3)/reports
ECO3_LOGS := $(ECO3)/logs
ECO3_RTL_FILES = $(addprefix $(ECO3_SRC)/,$(RTL_FILES))

SOURCES_eco3_src = eco/bench.patch eco/rtl.patch eco/eco3_bench.patch eco/eco3_rtl.patch $(RTL_FILES) \
                   $(wildcard tb/*.sv tb/models/*.sv model/*.py) $(wildcard tests/unit/config/*) tests/bench.mk
SOURCES_eco3_synth = eco/rtl.patch eco/eco3_rtl.patch $(RTL_FILES) $(SDC_FILES) tools/synth.tcl
SOURCES_eco3_patch = eco/gate_patch.py eco/difference.py
SOURCES_eco3_layout = eco/eco3.tcl flow/setup.tcl scripts/check_rules.py scripts/layout_db.py
SOURCES_eco3_gds = flow/gds.py

ECO3_FLOW_ENV = PLATFORM_DIR=$(PLATFORM_DIR) KIT_DIR=$(KIT) RESULTS_DIR=$(ECO3_RESULTS) REPORTS_DIR=$(ECO3_REPORTS) \
                SDC_FILE=constraints/func.sdc THREADS=$(THREADS)
RULES_ENV = PLATFORM_DIR=$(PLATFORM_DIR) KIT_DIR=$(KIT)

.PHONY: eco3-src eco3-synth eco3-patch eco3-patch-bad eco3-layout eco3-layout-bad eco3-final eco3-bench \
        eco3-bench-eco1-rtl eco3-bench-weak eco3-bench-sim4 eco3-model eco3-xcheck eco3-trunks-eco2 eco3-views \
        eco3-check-views eco3-check-floorplan eco3-check-rules eco3-check-clock eco3-scan-shift eco3-equivalence \
        eco3-port-hold eco3-report eco3-gate eco3-image

# patched copies
eco3-src: $(ECO3_SRC)/.patched
$(ECO3_SRC)/.patched: $(STAMPS)/eco3_src.sum
	rm -rf $(ECO3_SRC) $(ECO3_BENCH_ONLY)
	mkdir -p $(ECO3_SRC) $(ECO3_BENCH_ONLY)
	for copy in $(ECO3_SRC) $(ECO3_BENCH_ONLY); do \
	  cp -r $(ECO_COPIED) $$copy/ && \
	  patch -s -p1 -d $$copy < eco/bench.patch && \
	  patch -s -p1 -d $$copy < eco/rtl.patch && \
	  patch -s -p1 -d $$copy < eco/eco3_bench.patch || exit 1; \
	done
	patch -s -p1 -d $(ECO3_SRC) < eco/eco3_rtl.patch
	touch $@

# tests of the patch: every bench run on the patched copy, and the new cases on ECO 1's RTL, where each
# must fail
ECO3_NEW_CASES := empty_qpsk empty_64qam reset_both reset_reload powerup_apb_first reload_cancel
# the check of weight-store half ownership, bound into the design in these runs only (the sign-off bench
# reads the ports alone)
ECO3_MONITOR := BENCH_EXTRA=$(CURDIR)/tests/eco3/half_monitor.sv
eco3-bench: $(ECO3_SRC)/.patched
	$(MAKE) -C $(ECO3_SRC) -f $(CURDIR)/tests/bench.mk bench BENCH_DIR=$(CURDIR)/$(ECO3)/bench $(ECO3_MONITOR)

eco3-bench-sim4: $(ECO3_SRC)/.patched
	$(MAKE) -C $(ECO3_SRC) -f $(CURDIR)/tools/tools.mk -f $(CURDIR)/tests/bench.mk bench-sim4 \
	  BENCH_DIR=$(CURDIR)/$(ECO3)/bench

eco3-bench-eco1-rtl: $(ECO3_SRC)/.patched
	! $(MAKE) -C $(ECO3_BENCH_ONLY) -f $(CURDIR)/tests/bench.mk bench BENCH_DIR=$(CURDIR)/$(ECO3)/bench-eco1-rtl $(ECO3_MONITOR) \
	  > $(ECO3)/bench-eco1-rtl.log 2>&1
	grep FAIL $(ECO3)/bench-eco1-rtl.log
	for case in $(ECO3_NEW_CASES); do \
	  grep -h "BENCH FAIL .*$$case" $(ECO3)/bench-eco1-rtl/log/*.log > /dev/null \
	    || { echo "eco3-bench-eco1-rtl: case $$case did not fail"; exit 1; }; \
	done

# the new bench checks against weaker copies of the patched sources (eco/weak3/*.patch on the patched
# copy): each run named after "must fail:" in the first line of a patch must fail, and where the line
# names a message after "message:" (a grep pattern), the run must fail with it
ECO3_WEAK := $(ECO3)/weak
eco3-bench-weak: $(ECO3_SRC)/.patched
	for patch in eco/weak3/*.patch; do \
	  name=$$(basename $$patch .patch); dir=$(ECO3_WEAK)/$$name; \
	  must=$$(head -n 1 $$patch | sed -n 's/.*must fail: \([a-z0-9_ ]*\).*/\1/p'); \
	  message=$$(head -n 1 $$patch | sed -n 's/.*; message: \([^)]*\)).*/\1/p'); \
	  [ -n "$$must" ] || { echo "eco3-bench-weak: $$name: no run named to fail"; exit 1; }; \
	  rm -rf $$dir; mkdir -p $$dir; cp -r $(addprefix $(ECO3_SRC)/,$(ECO_COPIED)) $$dir/; \
	  patch -s -p1 -d $$dir < $$patch || exit 1; \
	  $(MAKE) --no-print-directory -C $$dir -f $(CURDIR)/tests/bench.mk bench BENCH_DIR=$(CURDIR)/$$dir/bench $(ECO3_MONITOR) \
	    BENCH_RUNS="$$must" > $$dir/bench.log 2>&1; \
	  echo "$$name (must fail: $$must):"; \
	  for run in $$must; do \
	    grep -E "^$$run " $$dir/bench.log || { tail -n 20 $$dir/bench.log; exit 1; }; \
	    grep -q "^$$run *FAIL" $$dir/bench.log || { echo "eco3-bench-weak: $$name: $$run passed"; exit 1; }; \
	    [ -z "$$message" ] || grep -q "BENCH FAIL $$run: .*$$message" $$dir/bench/log/$$run.log \
	      || { echo "eco3-bench-weak: $$name: $$run failed without the message $$message"; exit 1; }; \
	  done; \
	done

eco3-model: $(ECO3_SRC)/.patched
	cd $(ECO3_SRC) && python3 model/test_model.py && python3 model/gen_cases.py --check

eco3-xcheck: $(ECO3_SRC)/.patched
	sed 's#^rtl/#$(ECO3_SRC)/rtl/#' tests/xcheck/xcheck.f > $(ECO3)/xcheck.f
	$(MAKE) xcheck XCHECK_FILES=$(ECO3)/xcheck.f XCHECK_DIR=$(ECO3)/xcheck

# synthesis of the patched RTL, with the frozen script and constraints
eco3-synth: $(ECO3)/synth/ulrx.v
$(ECO3)/synth/ulrx.v: $(ECO3_SRC)/.patched $(STAMPS)/eco3_synth.sum
	mkdir -p $(ECO3)/synth
	$(call SYNTHESIZE,$@,$(ECO3)/synth,constraints/func.sdc,$(ECO3_RTL_FILES)) > $(ECO3)/synth/log.txt 2>&1 \
	  || (tail -n 20 $(ECO3)/synth/log.txt; false)

# the gate patch against ECO 2's routed netlist (eco/gate_patch.py)
eco3-patch: $(ECO3)/gate_patch.tcl
$(ECO3)/gate_patch.tcl: $(ECO3)/synth/ulrx.v $(ECO2_RESULTS)/6_final.odb $(STAMPS)/eco3_patch.sum
	python3 eco/gate_patch.py $(ECO2_RESULTS)/6_final.v $(ECO3)/synth/ulrx.v $(PLATFORM_DIR) eco/eco3_rtl.patch \
	  $(ECO3_SRC)/rtl eco3 $@.part $(ECO3)/gate_patch.txt > $(ECO3)/gate_patch.log 2>&1 \
	  || (tail -n 20 $(ECO3)/gate_patch.log; false)
	mv $@.part $@

# the same comparison against ECO 1's synthesized netlist, which has none of the change, must fail
eco3-patch-bad: $(ECO2_RESULTS)/6_final.odb $(ECO3_SRC)/.patched $(ECO)/synth/ulrx.v
	mkdir -p $(ECO3)/patch-bad
	! python3 eco/gate_patch.py $(ECO2_RESULTS)/6_final.v $(ECO)/synth/ulrx.v $(PLATFORM_DIR) eco/eco3_rtl.patch \
	  $(ECO3_SRC)/rtl eco3 $(ECO3)/patch-bad/patch.tcl $(ECO3)/patch-bad/report.txt > $(ECO3)/patch-bad/log.txt 2>&1
	grep 'no endpoint of the region changes its function' $(ECO3)/patch-bad/log.txt

# the rule check on ECO 2's layout, which lists the clock trunks with wire below M6; it must fail there
eco3-trunks-eco2: $(ECO3)/low_trunks.txt
$(ECO3)/low_trunks.txt: $(ECO2_RESULTS)/6_final.odb $(STAMPS)/eco3_layout.sum
	mkdir -p $(ECO3)
	! $(RULES_ENV) openroad -python -exit scripts/check_rules.py $(ECO2_RESULTS)/6_final.def > $(ECO3)/rules_eco2.txt 2>&1
	grep -E '^(FAIL|low trunk)' $(ECO3)/rules_eco2.txt
	grep -q '^FAIL  clock trunks on M6 and M7' $(ECO3)/rules_eco2.txt
	sed -n 's/^low trunk \([^:]*\):.*/\1/p' $(ECO3)/rules_eco2.txt > $@

# the stage on ECO 2's routed database, then the rule check of its layout
eco3-layout: $(ECO3_RESULTS)/6_final.odb
$(ECO3_RESULTS)/6_final.odb: $(ECO3)/gate_patch.tcl $(ECO3)/low_trunks.txt $(ECO2_RESULTS)/6_final.odb $(STAMPS)/eco3_layout.sum
	mkdir -p $(ECO3_RESULTS) $(ECO3_REPORTS) $(ECO3_LOGS)
	cp $(ECO2_RESULTS)/6_final.odb $(ECO3_RESULTS)/0_start.odb
	cp $(ECO2_RESULTS)/6_final.def $(ECO3)/start.def
	$(ECO3_FLOW_ENV) ECO_PATCH=$(ECO3)/gate_patch.tcl LOW_TRUNKS=$(ECO3)/low_trunks.txt FLOW_STAGE=eco3 FLOW_INPUT=0_start \
	  $(call LAYOUT,eco/eco3.tcl) > $(ECO3_LOGS)/eco3.log 2>&1 || (tail -n 20 $(ECO3_LOGS)/eco3.log; false)
	$(RULES_ENV) openroad -python -exit scripts/check_rules.py $(ECO3_RESULTS)/6_final.def > $(ECO3_REPORTS)/rules.txt 2>&1 \
	  || (grep -E '^(pass|FAIL|low)' $(ECO3_REPORTS)/rules.txt; rm -f $@; false)
	grep -E '^(pass|FAIL)' $(ECO3_REPORTS)/rules.txt

# the stage's own checks on bad inputs: a patch copy that moves one start cell after legalization
# (eco/bad_moved.tcl), which the stage must refuse, and one that leaves the first low trunk out of the
# list and out of the nets held to M6 and M7 (eco/bad_trunk.tcl), whose wire then stays below M6 and
# fails the rule check of the layout that the stage saves; the router holds every trunk to its layers,
# so leaving a net off the list alone changes nothing
ECO3_BAD := $(ECO3)/layout-bad
eco3-layout-bad: $(ECO3)/gate_patch.tcl $(ECO3)/low_trunks.txt $(ECO2_RESULTS)/6_final.odb
	for case in moved:'start cells moved' trunk:'FAIL  clock trunks on M6 and M7'; do \
	  name=$${case%%:*}; message=$${case#*:}; dir=$(ECO3_BAD)/$$name; \
	  rm -rf $$dir; mkdir -p $$dir/results $$dir/reports; \
	  cp $(ECO2_RESULTS)/6_final.odb $$dir/results/0_start.odb; \
	  cp $(ECO3)/gate_patch.tcl $$dir/patch.tcl; cp $(ECO3)/low_trunks.txt $$dir/low_trunks.txt; \
	  if [ $$name = moved ]; then cat eco/bad_moved.tcl >> $$dir/patch.tcl; \
	  else cat eco/bad_trunk.tcl >> $$dir/patch.tcl; tail -n +2 $(ECO3)/low_trunks.txt > $$dir/low_trunks.txt; \
	    cp $(ECO3)/low_trunks.txt $$dir/low_trunks.txt.all; fi; \
	  status=0; $(ECO3_FLOW_ENV) RESULTS_DIR=$$dir/results REPORTS_DIR=$$dir/reports ECO_PATCH=$$dir/patch.tcl \
	    LOW_TRUNKS=$$dir/low_trunks.txt FLOW_STAGE=eco3 FLOW_INPUT=0_start $(call LAYOUT,eco/eco3.tcl) >> $$dir/log.txt 2>&1 || status=1; \
	  if [ -f $$dir/results/6_final.def ]; then \
	    $(RULES_ENV) openroad -python -exit scripts/check_rules.py $$dir/results/6_final.def >> $$dir/log.txt 2>&1 || status=1; \
	  fi; \
	  [ $$status -eq 1 ] || { echo "eco3-layout-bad: $$name: the stage and its check passed"; exit 1; }; \
	  grep -q "eco-bad:" $$dir/log.txt || { echo "eco3-layout-bad: $$name: no fault injected"; exit 1; }; \
	  grep "$$message" $$dir/log.txt || { echo "eco3-layout-bad: $$name: stopped without the check"; tail -n 20 $$dir/log.txt; exit 1; }; \
	done

eco3-final: $(ECO3_RESULTS)/6_final.gds
$(ECO3_RESULTS)/6_final.gds: $(ECO3_RESULTS)/6_final.odb $(STAMPS)/eco3_gds.sum
	klayout -zz -r flow/gds.py -rd platform=$(PLATFORM_DIR) -rd def=$(ECO3_RESULTS)/6_final.def -rd out=$@ \
	  > $(ECO3_LOGS)/gds.log 2>&1 || (tail -n 20 $(ECO3_LOGS)/gds.log; false)

# the project's checks on ECO 3's layout
eco3-check-floorplan: $(ECO3_RESULTS)/6_final.odb
	PLATFORM_DIR=$(PLATFORM_DIR) KIT_DIR=$(KIT) REPORTS_DIR=$(REPORTS) \
	  openroad -python -exit scripts/check_floorplan.py $(RESULTS)/2_floorplan.def $(ECO3_RESULTS)/6_final.def
	scripts/vt_share.py $(ECO3_RESULTS)/6_final.def

eco3-check-rules: $(ECO3_RESULTS)/6_final.odb
	$(RULES_ENV) openroad -python -exit scripts/check_rules.py $(ECO3_RESULTS)/6_final.def

eco3-check-clock: $(ECO3_RESULTS)/6_final.odb
	PLATFORM_DIR=$(PLATFORM_DIR) KIT_DIR=$(KIT) LAYOUT_DEF=$(ECO3_RESULTS)/6_final.def SPEF=$(ECO3_RESULTS)/6_final.spef \
	  openroad -exit scripts/check_clock.tcl

eco3-scan-shift: $(ECO3_RESULTS)/6_final.odb
	$(MAKE) scan-shift SCAN_NETLIST=$(ECO3_RESULTS)/6_final.v SCAN_DIR=$(ECO3)/scan

# the routed ECO 3 netlist against the patched RTL, guided by the stages of its synthesis
# A register whose inferred kind changed keeps its routed name in the layout (gate_patch.txt lists it),
# so a copy of the netlist takes the synthesized name, which the stages know. Under the routed name
# the proof found no answer within its 15 minutes.
eco3-equivalence: $(ECO3_RESULTS)/6_final.odb $(ECO3)/synth/ulrx.v
	mkdir -p $(ECO3)/equivalence-netlist
	python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
	  pairs = re.findall(r"^register (\S+) of the new netlist is the routed (\S+)$$", open(sys.argv[2]).read(), re.M); \
	  [text := text.replace(routed + " ", synthesized + " ") for synthesized, routed in pairs]; \
	  open(sys.argv[3], "w").write(text); print(len(pairs), "registers renamed")' \
	  $(ECO3_RESULTS)/6_final.v $(ECO3)/gate_patch.txt $(ECO3)/equivalence-netlist/6_final.v
	$(MAKE) equivalence-of RTL_FILES="$(ECO3_RTL_FILES)" EQUIVALENCE_DIR=$(ECO3)/equivalence \
	  EQUIVALENCE_NETLIST=$(ECO3)/equivalence-netlist/6_final.v EQUIVALENCE_STAGES=$(ECO3)/synth/stages

eco3-views: $(ECO3_RESULTS)/6_final.gds
	$(MAKE) views-of RESULTS=$(ECO3_RESULTS) REPORTS=$(ECO3_REPORTS) LOGS=$(ECO3_LOGS) VIEWS=$(ECO3)/views

eco3-check-views:
	$(MAKE) check-views RESULTS=$(ECO3_RESULTS) VIEWS=$(ECO3)/views CHECK_VIEWS=$(ECO3)/check-views

eco3-port-hold:
	$(MAKE) port-hold RESULTS=$(ECO3_RESULTS) REPORTS=$(ECO3_REPORTS) VIEWS=$(ECO3)/views PORT_HOLD=$(ECO3)/port-hold

eco3-report: $(ECO3_REPORTS)/report.log
$(ECO3_REPORTS)/report.log: $(ECO3_RESULTS)/6_final.odb $(STAMPS)/report.sum
	$(ECO3_FLOW_ENV) FLOW_STAGE=report FLOW_INPUT=6_final $(call LAYOUT,flow/report.tcl) > $@.part 2>&1 \
	  || (tail -n 20 $@.part; false)
	mv $@.part $@

eco3-gate: $(ECO3_REPORTS)/report.log
	scripts/flow_gate.py $(ECO3_REPORTS)/report.log $(ECO3_REPORTS)/eco_drc.rpt signoff/pending

eco3-image: $(ECO3_RESULTS)/6_final.odb scripts/layout_picture.py scripts/layout_db.py
	PLATFORM_DIR=$(PLATFORM_DIR) openroad -python -exit scripts/layout_picture.py $(ECO3_RESULTS)/6_final.def \
	  $(ECO3_REPORTS)/layout.png > $(ECO3_LOGS)/image.log 2>&1 || (tail -n 20 $(ECO3_LOGS)/image.log; false)
