FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
THREADS ?= 8
PLACE_DENSITY ?= 0.65

BUILD := build/flow
RESULTS := $(BUILD)/results
REPORTS := $(BUILD)/reports
LOGS := $(BUILD)/logs
KIT := $(BUILD)/kit

RTL_FILES = rtl/ulrx_pkg.sv $(filter-out rtl/ulrx_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SDC_FILES = $(wildcard constraints/*.sdc)

include tools/tools.mk
include tests/bench.mk

FLOW_ENV = PLATFORM_DIR=$(PLATFORM_DIR) KIT_DIR=$(KIT) RESULTS_DIR=$(RESULTS) REPORTS_DIR=$(REPORTS) \
           NETLIST=$(BUILD)/synth/ulrx.v SDC_FILE=constraints/func.sdc THREADS=$(THREADS) \
           PLACE_DENSITY=$(PLACE_DENSITY)

# one layout step: $(1) script, $(2) step name, $(3) database it starts from
define layout_step
	mkdir -p $(LOGS)
	$(FLOW_ENV) FLOW_STAGE=$(2) FLOW_INPUT=$(3) $(call LAYOUT,$(1)) > $(LOGS)/$(2).log 2>&1 \
	  || (tail -n 20 $(LOGS)/$(2).log; false)
endef

.PHONY: synth kit floorplan place cts route eco final views views-of check-views check-views-bad port-hold image check check-floorplan check-rules check-clock signoff early equivalence equivalence-bad clean

# content stamps
# A stage depends on a stamp of its source files, which is rewritten only when
# their content changes, so a new date alone (a checkout, a touch) redoes nothing.
STAMPS := $(BUILD)/stamps
SOURCES_synth = $(RTL_FILES) $(SDC_FILES) tools/synth.tcl
SOURCES_kit = flow/rules.tcl
SOURCES_floorplan = $(SDC_FILES) flow/setup.tcl flow/floorplan.tcl flow/scan.tcl flow/pdn.tcl tools/layout_hooks.tcl
SOURCES_place = flow/setup.tcl flow/place.tcl flow/scan.tcl
SOURCES_cts = flow/setup.tcl flow/cts.tcl
SOURCES_route = flow/setup.tcl flow/route.tcl tools/layout_hooks.tcl
SOURCES_eco = flow/setup.tcl flow/eco.tcl
SOURCES_gds = flow/gds.py
SOURCES_report = flow/setup.tcl flow/report.tcl

$(STAMPS)/%.sum: FORCE
	@mkdir -p $(STAMPS)
	@sha256sum $(SOURCES_$*) > $@.$$$$; if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi

.PHONY: FORCE
FORCE:

synth: $(BUILD)/synth/ulrx.v
$(BUILD)/synth/ulrx.v: $(STAMPS)/synth.sum
	mkdir -p $(BUILD)/synth
	$(call SYNTHESIZE,$@,$(BUILD)/synth,constraints/func.sdc,$(RTL_FILES)) > $(BUILD)/synth/log.txt 2>&1 \
	  || (tail -n 20 $(BUILD)/synth/log.txt; false)
	scripts/cells_by_unit.py $@ > $(BUILD)/synth/units.txt
	scripts/vt_share.py $@

kit: $(KIT)/make_tracks.tcl
$(KIT)/make_tracks.tcl: $(STAMPS)/kit.sum
	tclsh flow/rules.tcl $(PLATFORM_DIR) $(KIT)

floorplan: $(RESULTS)/2_floorplan.odb
$(RESULTS)/2_floorplan.odb: $(BUILD)/synth/ulrx.v $(KIT)/make_tracks.tcl $(STAMPS)/floorplan.sum
	$(call layout_step,flow/floorplan.tcl,floorplan,none)

place: $(RESULTS)/3_place.odb
$(RESULTS)/3_place.odb: $(RESULTS)/2_floorplan.odb $(STAMPS)/place.sum
	$(call layout_step,flow/place.tcl,place,2_floorplan)

cts: $(RESULTS)/4_cts.odb
$(RESULTS)/4_cts.odb: $(RESULTS)/3_place.odb $(STAMPS)/cts.sum
	$(call layout_step,flow/cts.tcl,cts,3_place)

route: $(RESULTS)/5_route.odb
$(RESULTS)/5_route.odb: $(RESULTS)/4_cts.odb $(STAMPS)/route.sum
	$(call layout_step,flow/route.tcl,route,4_cts)

# repair on the extracted routed layout, then fill: 6_final is the last database
eco: $(RESULTS)/6_final.odb
$(RESULTS)/6_final.odb: $(RESULTS)/5_route.odb $(STAMPS)/eco.sum
	$(call layout_step,flow/eco.tcl,eco,5_route)

final: $(RESULTS)/6_final.gds
$(RESULTS)/6_final.gds: $(RESULTS)/6_final.odb $(STAMPS)/gds.sum
	klayout -zz -r flow/gds.py -rd platform=$(PLATFORM_DIR) -rd def=$(RESULTS)/6_final.def -rd out=$@ \
	  > $(LOGS)/gds.log 2>&1 || (tail -n 20 $(LOGS)/gds.log; false)

# hand-off views: GDS, netlists, LEF, SPEF and Liberty of each corner, SDC of each mode
# The abstract, netlists, parasitics and clock arrivals come from one session, then the SDC of each
# mode, then the Liberty of each corner in a session of its own.
VIEWS := $(BUILD)/views
VIEW_CORNERS := slow typical fast
views: $(RESULTS)/6_final.gds
	$(MAKE) views-of

# the views of the layout in RESULTS, which a second make can point at another layout
views-of:
	mkdir -p $(VIEWS) $(LOGS)
	$(FLOW_ENV) VIEWS_DIR=$(VIEWS) FLOW_STAGE=views FLOW_INPUT=6_final $(call LAYOUT,flow/views.tcl) \
	  > $(LOGS)/views.log 2>&1 || (tail -n 20 $(LOGS)/views.log; false)
	for mode in func shift; do \
	  tclsh flow/sdc_view.tcl constraints/$$mode.sdc $(REPORTS)/views_arrival.tcl $(VIEWS)/ulrx_$$mode.sdc || exit 1; \
	done
	for corner in $(VIEW_CORNERS); do \
	  $(FLOW_ENV) VIEWS_DIR=$(VIEWS) VIEWS_CORNER=$$corner FLOW_STAGE=views FLOW_INPUT=6_final \
	    $(call LAYOUT,flow/timing_model.tcl) > $(LOGS)/views_$$corner.log 2>&1 \
	    || { tail -n 20 $(LOGS)/views_$$corner.log; exit 1; }; \
	done
	cp $(RESULTS)/6_final.gds $(VIEWS)/ulrx.gds

# the views against the layout: outline, notch, pins and reserved tracks of the LEF, ports of the
# Liberty, and its arcs against routed timing at each corner, taken by scripts/port_timing.tcl
CHECK_VIEWS := $(BUILD)/check-views
check-views:
	mkdir -p $(CHECK_VIEWS)
	for corner in $(VIEW_CORNERS); do \
	  $(FLOW_ENV) VIEWS_DIR=$(VIEWS) VIEWS_CORNER=$$corner FLOW_INPUT=6_final PORT_TIMING=$(CHECK_VIEWS)/routed_$$corner.txt \
	    $(call LAYOUT,scripts/port_timing.tcl) > $(CHECK_VIEWS)/routed_$$corner.log 2>&1 \
	    || { tail -n 20 $(CHECK_VIEWS)/routed_$$corner.log; exit 1; }; \
	done
	scripts/check_views.py $(VIEWS) $(CHECK_VIEWS) --def $(RESULTS)/6_final.def --floorplan flow/floorplan.tcl \
	  --tracks $(KIT)/reserved_tracks.tcl --tech $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef

# hold budgets at the ports of the routed layout, from the views' constraints and parasitics, one
# corner and mode a session (scripts/port_hold.tcl); the figures of the integration notes
PORT_HOLD := $(BUILD)/port-hold
port-hold:
	mkdir -p $(PORT_HOLD)
	for mode in func shift; do for corner in $(VIEW_CORNERS); do \
	  $(FLOW_ENV) VIEWS_DIR=$(VIEWS) VIEWS_CORNER=$$corner FLOW_INPUT=6_final PORT_HOLD_MODE=$$mode \
	    PORT_HOLD=$(PORT_HOLD)/$${mode}_$$corner.txt \
	    $(call LAYOUT,scripts/port_hold.tcl) > $(PORT_HOLD)/$${mode}_$$corner.log 2>&1 \
	    || { tail -n 20 $(PORT_HOLD)/$${mode}_$$corner.log; exit 1; }; \
	  grep -q "^end $$mode $$corner" $(PORT_HOLD)/$${mode}_$$corner.txt || exit 1; \
	done; done
	cat $(PORT_HOLD)/*.txt | grep -v '^end'

# the same check on a copy of the views with the notch open in the LEF and one clock-to-output arc of
# the slow Liberty 30 ps late; passes only when the check reports both
check-views-bad:
	scripts/check_views.py --break $(VIEWS)-bad $(VIEWS)
	! $(MAKE) --no-print-directory check-views VIEWS=$(VIEWS)-bad CHECK_VIEWS=$(CHECK_VIEWS)-bad \
	  > $(CHECK_VIEWS)-bad.log 2>&1
	cat $(CHECK_VIEWS)-bad.log
	grep -q '^FAIL  notch' $(CHECK_VIEWS)-bad.log
	grep -q '^FAIL  timing slow' $(CHECK_VIEWS)-bad.log

# picture of the routed layout
image: $(REPORTS)/layout.png
$(REPORTS)/layout.png: $(RESULTS)/6_final.odb scripts/layout_picture.py scripts/layout_db.py
	PLATFORM_DIR=$(PLATFORM_DIR) openroad -python -exit scripts/layout_picture.py $(RESULTS)/6_final.def $@ \
	  > $(LOGS)/image.log 2>&1 || (tail -n 20 $(LOGS)/image.log; false)

# project checks on the placed design and the flow settings
check: check-floorplan check-rules check-clock
check-floorplan: $(RESULTS)/3_place.odb
	PLATFORM_DIR=$(PLATFORM_DIR) KIT_DIR=$(KIT) REPORTS_DIR=$(REPORTS) \
	  openroad -python -exit scripts/check_floorplan.py $(RESULTS)/2_floorplan.def $(RESULTS)/3_place.def
	scripts/vt_share.py $(RESULTS)/3_place.def

# rule check and clock figures on the final layout
check-rules: $(RESULTS)/6_final.odb
	PLATFORM_DIR=$(PLATFORM_DIR) KIT_DIR=$(KIT) \
	  openroad -python -exit scripts/check_rules.py $(RESULTS)/6_final.def

# skew and insertion delay of the routed tree, from the extracted layout
check-clock: $(RESULTS)/6_final.odb
	PLATFORM_DIR=$(PLATFORM_DIR) KIT_DIR=$(KIT) LAYOUT_DEF=$(RESULTS)/6_final.def SPEF=$(RESULTS)/6_final.spef \
	  openroad -exit scripts/check_clock.tcl

early: $(RESULTS)/3_place.odb
	signoff run signoff/ulrx.toml --early $(RESULTS)/3_place.def

# the routed netlist against the rtl
equivalence: $(RESULTS)/6_final.odb
	$(call EQUIVALENCE,$(BUILD)/equivalence,$(RESULTS)/6_final.v,$(BUILD)/synth/stages)

# the proof must find the difference in a copy with one gate changed (exit 1)
EQUIVALENCE_BREAK ?= u_apb_regs
equivalence-bad: $(RESULTS)/6_final.odb
	mkdir -p $(BUILD)/equivalence-bad-netlist
	tests/equivalence/break.py $(RESULTS)/6_final.v $(BUILD)/equivalence-bad-netlist/6_final.v $(EQUIVALENCE_BREAK)
	status=0; $(call EQUIVALENCE,$(BUILD)/equivalence-bad,$(BUILD)/equivalence-bad-netlist/6_final.v,$(BUILD)/synth/stages) \
	  || status=$$?; echo "equivalence-bad: exit $$status"; test $$status -eq 1

include eco/eco.mk
include eco/eco2.mk
include eco/eco3.mk

# the whole sign-off from a clean build of the frozen level and the three ECOs, then the project's own
# checks on ECO 3's layout; all run before the verdict
# The configurations run one after the other, 8 checks at a time. Side by side at 4 checks each, with the
# own checks beside them, the machine ran out of memory and the second run was stopped (record "ECO 1");
# one run alone at 8 checks fitted in release 1.1's release run, in about half the time of 4. The layouts
# of route-9, ECO 1 and ECO 2 are rebuilt exactly as they were signed off, and their own checks are those
# of their releases, so the own checks run on ECO 3's layout alone.
SIGNOFF_ARGS ?=
SIGNOFF_JOBS ?= 8
ECO3_CHECKS := eco3-check-floorplan eco3-check-rules eco3-check-clock eco3-xcheck eco3-scan-shift eco3-equivalence \
               eco3-views eco3-check-views
signoff: $(RESULTS)/6_final.gds $(ECO_RESULTS)/6_final.gds $(ECO2_RESULTS)/6_final.gds $(ECO3_RESULTS)/6_final.gds
	sha256sum $(RESULTS)/6_final.def $(ECO_RESULTS)/6_final.def $(ECO2_RESULTS)/6_final.def $(ECO3_RESULTS)/6_final.def
	status=0; \
	signoff run signoff/ulrx.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || status=1; \
	signoff run signoff/ulrx_eco1.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || status=1; \
	signoff run signoff/ulrx_eco2.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || status=1; \
	signoff run signoff/ulrx_eco3.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) -k $(ECO3_CHECKS) THREADS=4 || status=1; \
	exit $$status

clean:
	rm -rf $(BUILD)

# unit benches, report and gate of the routed layout, landing checks
include ci.mk
include tests/xcheck/xcheck.mk
include tests/scan/scan.mk
