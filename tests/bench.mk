BENCH_DIR := build/bench
BENCH_TOP := ulrx_tb
BENCH_PERIOD_NS := 0.714
BENCH_RUNS := smoke workload mods backpressure core_reset core_stall apb_reset cfgchange \
              codeblocks pair3 tlasterr registers qam256

# seeds of the runs that draw them, as the sign-off runs take them
BENCH_ARGS_backpressure := +seed=3
BENCH_ARGS_cfgchange := +seed=5

# BENCH_EXTRA: files built with the bench in a project run only, such as a
# monitor bound into the design (never part of the sign-off bench)
BENCH_EXTRA :=
BENCH_FILES = rtl/ulrx_pkg.sv \
              $(filter-out rtl/ulrx_pkg.sv,$(sort $(wildcard rtl/*.sv))) \
              $(sort $(wildcard tb/models/*.sv)) \
              tb/ulrx_tb.sv $(BENCH_EXTRA)

# one run: $(1) log folder, $(2) command, $(3) run name
define bench_run
start=$$(date +%s.%N); \
$(2) +test=$(3) $(BENCH_ARGS_$(3)) +period_ns=$(BENCH_PERIOD_NS) > $(1)/$(3).log 2>&1; \
status=$$?; \
seconds=$$(echo "$$start $$(date +%s.%N)" | awk '{printf "%.1f", $$2 - $$1}'); \
last=$$(grep -v '^- ' $(1)/$(3).log | tail -n 1); \
if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $(1)/$(3).log; then \
  printf '%-14s pass  %6s s\n' $(3) $$seconds; \
else \
  reason=$$(grep -m 1 'BENCH FAIL' $(1)/$(3).log || grep -m 1 -i 'error' $(1)/$(3).log || echo "$$last"); \
  printf '%-14s FAIL  %6s s  %s\n' $(3) $$seconds "$$reason"; \
  echo $(3) >> $(1)/failed; \
fi
endef

$(BENCH_DIR)/files.f: $(BENCH_FILES)
	mkdir -p $(BENCH_DIR)
	printf '%s\n' $(BENCH_FILES) > $@

$(BENCH_DIR)/verilator/$(BENCH_TOP): $(BENCH_FILES)
	mkdir -p $(BENCH_DIR)/verilator
	verilator --binary --timing -Wno-fatal -j 4 --top-module $(BENCH_TOP) \
	  -Mdir $(BENCH_DIR)/verilator -o $(BENCH_TOP) $(BENCH_FILES)

.PHONY: bench bench-sim4

bench: $(BENCH_DIR)/verilator/$(BENCH_TOP)
	mkdir -p $(BENCH_DIR)/log
	rm -f $(BENCH_DIR)/log/failed
	@$(foreach run,$(BENCH_RUNS),$(call bench_run,$(BENCH_DIR)/log,$(BENCH_DIR)/verilator/$(BENCH_TOP),$(run)); ) \
	test ! -f $(BENCH_DIR)/log/failed

# The four-state simulator's command comes from tools/ as BENCH_SIM4, a
# function of the file list and the top module.
bench-sim4: $(BENCH_DIR)/files.f
	$(if $(BENCH_SIM4),,$(error BENCH_SIM4 is not set, tools/ defines the four-state simulator))
	mkdir -p $(BENCH_DIR)/log4
	rm -f $(BENCH_DIR)/log4/failed
	@$(foreach run,$(BENCH_RUNS),$(call bench_run,$(BENCH_DIR)/log4,$(call BENCH_SIM4,$(BENCH_DIR)/files.f,$(BENCH_TOP)),$(run)); ) \
	test ! -f $(BENCH_DIR)/log4/failed
