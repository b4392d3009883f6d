SCAN_DIR ?= build/scan
SCAN_NETLIST ?= build/flow/results/6_final.v
SCAN_BREAK ?= se

.PHONY: scan-shift scan-shift-bad

# gate-level shift of every chain; the kit's own ICG model stands in for the one in tb/models, and
# tests/scan/scan_flop.sv for the kit's scan flop
scan-shift: $(SCAN_NETLIST)
	PLATFORM_DIR=$(PLATFORM_DIR) tests/scan/scan.sh $(SCAN_NETLIST) $(SCAN_DIR)

# the same shift on a copy of the netlist with one scan fault (tests/scan/break.py, SCAN_BREAK = si,
# swap, se or clk); passes only when the shift itself reports a failing chain
scan-shift-bad: $(SCAN_NETLIST)
	python3 tests/scan/break.py $(SCAN_NETLIST) $(SCAN_DIR)-bad/bad.v $(SCAN_BREAK)
	! PLATFORM_DIR=$(PLATFORM_DIR) tests/scan/scan.sh $(SCAN_DIR)-bad/bad.v $(SCAN_DIR)-bad
	grep 'BENCH FAIL: chain' $(SCAN_DIR)-bad/sim.log
