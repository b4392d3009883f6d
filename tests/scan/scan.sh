#!/bin/sh
# Scan shift of a netlist with stitched chains: scan.sh NETLIST FOLDER
set -eu

netlist=$1
folder=$2
cells=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}/verilog/stdcell
threads=${SCAN_THREADS:-4}

mkdir -p "$folder"
rm -f "$folder/sim.log"

# chains as stitched; a broken chain, or a scan flop on no chain, fails the run after the shift
trace=pass
if ! python3 tests/scan/chains.py "$netlist" > "$folder/chains.txt"; then
  trace=fail
fi
cat "$folder/chains.txt"
plusargs=$(awk '$1 ~ /^[0-9]+$/ && $2 != "broken" { printf "+length%d=%d +inversions%d=%d ", $1, $2, $1, $3 }' "$folder/chains.txt")

# Scan flops become scan_flop (tests/scan/scan_flop.sv: the kit's UDP flop races in Verilator). The
# kit models RVT only; the L and SL flavours share its function. empty.v stands for taps and fillers.
sed -E -e 's/^( *)SDFHx1_ASAP7_75t_(SL|L|R) /\1scan_flop /' \
  -e 's/_ASAP7_75t_(SL|L)\b/_ASAP7_75t_R/' "$netlist" > "$folder/netlist.v"

# The bench ties scan_en high, and --flatten carries that constant into every cell: the scan mux folds
# to SI, the clock gates to their clock, and the functional logic, which then reaches no flop, drops out.
verilator --binary --timing --x-initial unique --x-assign unique \
  -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps --flatten \
  --verilate-jobs 1 --build-jobs "$threads" \
  -MAKEFLAGS OPT_FAST=-O0 -MAKEFLAGS OPT_SLOW=-O0 -MAKEFLAGS OPT_GLOBAL=-O0 \
  --top-module scan_tb -Mdir "$folder/verilator" -o scan_tb \
  "$cells"/asap7sc7p5t_*.v "$cells"/empty.v \
  $(ls tb/models/*.sv | grep -v ICGx1_ASAP7_75t_R) \
  tests/scan/scan_flop.sv "$folder/netlist.v" tests/scan/scan_tb.sv > "$folder/build.log" 2>&1 \
  || { tail -n 30 "$folder/build.log"; echo "BENCH FAIL: scan bench did not build"; exit 1; }

"$folder/verilator/scan_tb" +verilator+rand+reset+2 $plusargs > "$folder/sim.log" 2>&1 || true
cat "$folder/sim.log"
if [ "$trace" = fail ]; then
  echo "BENCH FAIL: chain trace: a chain is broken or a scan flop is on no chain ($folder/chains.txt)"
  exit 1
fi
last=$(grep -v '^- ' "$folder/sim.log" | tail -n 1)
[ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error' "$folder/sim.log"
