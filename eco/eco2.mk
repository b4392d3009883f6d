# ECO 2: straps and via stacks that feed the VDD drop spot, as a metal-only change on the routed ECO 1
# layout
#
# The spots come from sign-off's drop analysis of ECO 1's layout (eco/eco2_spots.tsv, written by
# eco/ir_spots.py). No cell changes and no routed net is cut, so the netlist and the patched sources
# stay ECO 1's.

ECO2 := build/eco2
ECO2_RESULTS := $(ECO2)/results
ECO2_REPORTS := $(ECO2)/reports
ECO2_LOGS := $(ECO2)/logs

SOURCES_eco2_patch = eco/grid_patch.py eco/eco2_spots.tsv scripts/layout_db.py
SOURCES_eco2_layout = eco/eco2.tcl eco/check_grid.py flow/setup.tcl
SOURCES_eco2_gds = flow/gds.py

ECO2_FLOW_ENV = PLATFORM_DIR=$(PLATFORM_DIR) KIT_DIR=$(KIT) RESULTS_DIR=$(ECO2_RESULTS) REPORTS_DIR=$(ECO2_REPORTS) \
                SDC_FILE=constraints/func.sdc THREADS=$(THREADS)

.PHONY: eco2-patch eco2-layout eco2-final eco2-layout-bad eco2-ir eco2-report eco2-gate eco2-image eco2-views \
        eco2-check-views eco2-check-floorplan eco2-check-rules eco2-check-clock eco2-scan-shift eco2-equivalence \
        eco2-port-hold

# the new straps, V8 arrays and pillars, found on ECO 1's routed layout
eco2-patch: $(ECO2)/grid_patch.tcl
$(ECO2)/grid_patch.tcl: $(ECO_RESULTS)/6_final.odb $(STAMPS)/eco2_patch.sum
	mkdir -p $(ECO2)
	PLATFORM_DIR=$(PLATFORM_DIR) KIT_DIR=$(KIT) openroad -python -exit eco/grid_patch.py $(ECO_RESULTS)/6_final.def \
	  eco/eco2_spots.tsv $@.part $(ECO2)/grid_patch.txt > $(ECO2)/grid_patch.log 2>&1 || (tail -n 20 $(ECO2)/grid_patch.log; false)
	mv $@.part $@

# the stage on ECO 1's routed database, then the check of its new shapes against the start
eco2-layout: $(ECO2_RESULTS)/6_final.odb
$(ECO2_RESULTS)/6_final.odb: $(ECO2)/grid_patch.tcl $(ECO_RESULTS)/6_final.odb $(STAMPS)/eco2_layout.sum
	mkdir -p $(ECO2_RESULTS) $(ECO2_REPORTS) $(ECO2_LOGS)
	cp $(ECO_RESULTS)/6_final.odb $(ECO2_RESULTS)/0_start.odb
	cp $(ECO_RESULTS)/6_final.def $(ECO2)/start.def
	$(ECO2_FLOW_ENV) GRID_PATCH=$(ECO2)/grid_patch.tcl FLOW_STAGE=eco2 FLOW_INPUT=0_start \
	  $(call LAYOUT,eco/eco2.tcl) > $(ECO2_LOGS)/eco2.log 2>&1 || (tail -n 20 $(ECO2_LOGS)/eco2.log; false)
	PLATFORM_DIR=$(PLATFORM_DIR) KIT_DIR=$(KIT) openroad -python -exit eco/check_grid.py $(ECO2)/start.def \
	  $(ECO2_RESULTS)/6_final.def > $(ECO2_REPORTS)/check_grid.txt 2>&1 \
	  || (grep -E '^(pass|FAIL)' $(ECO2_REPORTS)/check_grid.txt; rm -f $@; false)
	grep -E '^(pass|FAIL)' $(ECO2_REPORTS)/check_grid.txt

# the stage's own checks on bad inputs: a patch copy with one pillar moved onto a reserved M6 line
# (eco/bad_reserved.tcl), which the stage must refuse, and one with a pillar added where a signal wire
# runs (eco/bad_signal.tcl), which the check of the new shapes must fail on the layout that the stage
# saves, whether or not the stage ends
ECO2_BAD := $(ECO2)/layout-bad
eco2-layout-bad: $(ECO2)/grid_patch.tcl $(ECO_RESULTS)/6_final.odb
	for case in reserved:"lies on a reserved M6 track" signal:"FAIL  signal clearance"; do \
	  name=$${case%%:*}; message=$${case#*:}; dir=$(ECO2_BAD)/$$name; \
	  rm -rf $$dir; mkdir -p $$dir/results $$dir/reports; \
	  cp $(ECO_RESULTS)/6_final.odb $$dir/results/0_start.odb; \
	  cat $(ECO2)/grid_patch.tcl eco/bad_$$name.tcl > $$dir/patch.tcl; \
	  status=0; $(ECO2_FLOW_ENV) RESULTS_DIR=$$dir/results REPORTS_DIR=$$dir/reports GRID_PATCH=$$dir/patch.tcl \
	    FLOW_STAGE=eco2 FLOW_INPUT=0_start $(call LAYOUT,eco/eco2.tcl) > $$dir/log.txt 2>&1 || status=1; \
	  if [ -f $$dir/results/6_final.def ]; then \
	    PLATFORM_DIR=$(PLATFORM_DIR) KIT_DIR=$(KIT) openroad -python -exit eco/check_grid.py $(ECO_RESULTS)/6_final.def \
	      $$dir/results/6_final.def >> $$dir/log.txt 2>&1 || status=1; \
	  fi; \
	  [ $$status -eq 1 ] || { echo "eco2-layout-bad: $$name: the stage and its check passed"; exit 1; }; \
	  grep -q "eco-bad:" $$dir/log.txt || { echo "eco2-layout-bad: $$name: no fault injected"; exit 1; }; \
	  grep "$$message" $$dir/log.txt || { echo "eco2-layout-bad: $$name: stopped without the check"; tail -n 20 $$dir/log.txt; exit 1; }; \
	done

eco2-final: $(ECO2_RESULTS)/6_final.gds
$(ECO2_RESULTS)/6_final.gds: $(ECO2_RESULTS)/6_final.odb $(STAMPS)/eco2_gds.sum
	klayout -zz -r flow/gds.py -rd platform=$(PLATFORM_DIR) -rd def=$(ECO2_RESULTS)/6_final.def -rd out=$@ \
	  > $(ECO2_LOGS)/gds.log 2>&1 || (tail -n 20 $(ECO2_LOGS)/gds.log; false)

# the project's checks on ECO 2's layout; the reset check reads the patched RTL, which is ECO 1's
eco2-check-floorplan: $(ECO2_RESULTS)/6_final.odb
	PLATFORM_DIR=$(PLATFORM_DIR) KIT_DIR=$(KIT) REPORTS_DIR=$(REPORTS) \
	  openroad -python -exit scripts/check_floorplan.py $(RESULTS)/2_floorplan.def $(ECO2_RESULTS)/6_final.def
	scripts/vt_share.py $(ECO2_RESULTS)/6_final.def

eco2-check-rules: $(ECO2_RESULTS)/6_final.odb
	PLATFORM_DIR=$(PLATFORM_DIR) KIT_DIR=$(KIT) \
	  openroad -python -exit scripts/check_rules.py $(ECO2_RESULTS)/6_final.def

eco2-check-clock: $(ECO2_RESULTS)/6_final.odb
	PLATFORM_DIR=$(PLATFORM_DIR) KIT_DIR=$(KIT) LAYOUT_DEF=$(ECO2_RESULTS)/6_final.def SPEF=$(ECO2_RESULTS)/6_final.spef \
	  openroad -exit scripts/check_clock.tcl

eco2-scan-shift: $(ECO2_RESULTS)/6_final.odb
	$(MAKE) scan-shift SCAN_NETLIST=$(ECO2_RESULTS)/6_final.v SCAN_DIR=$(ECO2)/scan

# the routed ECO 2 netlist against ECO 1's patched RTL, guided by the stages of its synthesis
eco2-equivalence: $(ECO2_RESULTS)/6_final.odb $(ECO_SRC)/.patched
	$(MAKE) equivalence-of RTL_FILES="$(ECO_RTL_FILES)" EQUIVALENCE_DIR=$(ECO2)/equivalence \
	  EQUIVALENCE_NETLIST=$(ECO2_RESULTS)/6_final.v EQUIVALENCE_STAGES=$(ECO)/synth/stages

eco2-views: $(ECO2_RESULTS)/6_final.gds
	$(MAKE) views-of RESULTS=$(ECO2_RESULTS) REPORTS=$(ECO2_REPORTS) LOGS=$(ECO2_LOGS) VIEWS=$(ECO2)/views

eco2-check-views:
	$(MAKE) check-views RESULTS=$(ECO2_RESULTS) VIEWS=$(ECO2)/views CHECK_VIEWS=$(ECO2)/check-views

eco2-port-hold:
	$(MAKE) port-hold RESULTS=$(ECO2_RESULTS) REPORTS=$(ECO2_REPORTS) VIEWS=$(ECO2)/views PORT_HOLD=$(ECO2)/port-hold

eco2-report: $(ECO2_REPORTS)/report.log
$(ECO2_REPORTS)/report.log: $(ECO2_RESULTS)/6_final.odb $(STAMPS)/report.sum
	$(ECO2_FLOW_ENV) FLOW_STAGE=report FLOW_INPUT=6_final $(call LAYOUT,flow/report.tcl) > $@.part 2>&1 \
	  || (tail -n 20 $@.part; false)
	mv $@.part $@

eco2-gate: $(ECO2_REPORTS)/report.log
	scripts/flow_gate.py $(ECO2_REPORTS)/report.log $(ECO_REPORTS)/eco_drc.rpt signoff/pending

eco2-image: $(ECO2_RESULTS)/6_final.odb scripts/layout_picture.py scripts/layout_db.py
	PLATFORM_DIR=$(PLATFORM_DIR) openroad -python -exit scripts/layout_picture.py $(ECO2_RESULTS)/6_final.def \
	  $(ECO2_REPORTS)/layout.png > $(ECO2_LOGS)/image.log 2>&1 || (tail -n 20 $(ECO2_LOGS)/image.log; false)

# the drop of both rails from the analysis of scripts/ir_map.tcl, on ECO 1's layout and on ECO 2's, with
# the instance powers of a sign-off power run of ECO 1 (the netlist of both)
IR_POWER ?= build/signoff/ulrx_eco1/power/instances.tsv
eco2-ir: $(ECO2_RESULTS)/6_final.odb
	test -f $(IR_POWER) || { echo "eco2-ir: no power table $(IR_POWER); run signoff run signoff/ulrx_eco1.toml --only power"; exit 1; }
	mkdir -p $(ECO2)/ir
	for layout in eco1:$(ECO_RESULTS) eco2:$(ECO2_RESULTS); do \
	  name=$${layout%%:*}; folder=$${layout#*:}; \
	  PLATFORM_DIR=$(PLATFORM_DIR) KIT_DIR=$(KIT) IR_DEF=$$folder/6_final.def IR_MAP=$(ECO2)/ir/$$name \
	    IR_POWER=$(IR_POWER) IR_LIMITS=signoff/ulrx_eco2.limits.toml openroad -exit scripts/ir_map.tcl \
	    > $(ECO2)/ir/$$name.log 2>&1 || { tail -n 20 $(ECO2)/ir/$$name.log; exit 1; }; \
	  python3 eco/ir_spots.py $(ECO2)/ir/$$name 0.70 1.5 "scripts/ir_map.tcl on $$folder" > $(ECO2)/ir/$$name.spots.tsv || exit 1; \
	done
	PLATFORM_DIR=$(PLATFORM_DIR) openroad -python -exit eco/drop_picture.py $(ECO2)/ir/drop.png VDD 0.70 24.0 158.0 24.0 \
	  "ECO 1=$(ECO2)/ir/eco1/VDD.voltage.csv" "ECO 2=$(ECO2)/ir/eco2/VDD.voltage.csv"
