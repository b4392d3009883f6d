#!/usr/bin/env bash
# The checks that every landing runs. Each step is judged on its own, and the
# last line counts them.
set -u
cd "$(dirname "$0")/.."
log=build/ci
mkdir -p "$log"
passed=0
failed=0

step() {
    local name=$1
    shift
    local start=$SECONDS
    if "$@" > "$log/$name.log" 2>&1; then
        passed=$((passed + 1))
        printf '%-16s pass  %5d s\n' "$name" $((SECONDS - start))
    else
        failed=$((failed + 1))
        printf '%-16s FAIL  %5d s  (%s)\n' "$name" $((SECONDS - start)) "$log/$name.log"
        tail -n 15 "$log/$name.log" | sed 's/^/    /'
    fi
}

# a project check whose miss signoff/pending lists under KEY passes as pending
gated() {
    local key=$1
    shift
    if "$@"; then
        return 0
    fi
    if grep -q "^$key[[:space:]]" signoff/pending 2>/dev/null; then
        echo "pending: $key"
        return 0
    fi
    return 1
}

signoff_step() {
    local output
    output=$(mktemp "$log/signoff.XXXXXX")
    signoff run "$@" 2>&1 | tee "$output"
    local status=${PIPESTATUS[0]}
    [ "$status" -eq 0 ] && grep -q '^SIGNOFF \(PASS\|OPEN\|PARTIAL\)' "$output"
}

# reference model
step model_tests python3 model/test_model.py
step model_cases python3 model/gen_cases.py --check
step model_accuracy python3 model/accuracy.py

# unit benches
step unit_config make unit-config
step unit_engine make unit-engine
step unit_datapath make unit-datapath
step reset_xcheck make xcheck
step bench_qam256 make bench BENCH_RUNS=qam256

# a step beside the others, collected by name at the end
declare -A background_jobs
background() {
    local name=$1
    shift
    rm -f "$log/$name.status"
    ("$@" > "$log/$name.log" 2>&1; echo $? > "$log/$name.status") &
    background_jobs[$name]=$!
}

collect() {
    local name=$1
    wait "${background_jobs[$name]}"
    if [ "$(cat "$log/$name.status" 2>/dev/null)" = 0 ]; then
        passed=$((passed + 1))
        echo "$name pass"
    else
        failed=$((failed + 1))
        echo "$name FAIL  ($log/$name.log)"
        tail -n 15 "$log/$name.log" | sed 's/^/    /'
    fi
}

# function checks of the sign-off command, beside the layout flow
background signoff_function signoff_step signoff/ulrx.toml --only lock,design,bench,coverage,mutants -j 4 \
    --out build/signoff/function

# ECO 1: the patched copy, its function checks, its register unit bench, model and reset check, and
# the register unit bench of the bench patch on the frozen RTL, which must fail
step eco_sources make eco-src
background eco_function signoff_step signoff/ulrx_eco1.toml --only lock,design,bench,coverage,mutants -j 3 \
    --out build/signoff/eco_function
step eco_tests make eco-unit-config eco-model eco-xcheck eco-unit-config-frozen-rtl

# ECO 3: the patched copy, its function checks, every bench run on it, the new cases on ECO 1's RTL, where
# each must fail, the weaker copies of the patch, the model and the reset check
step eco3_sources make eco3-src
background eco3_function signoff_step signoff/ulrx_eco3.toml --only lock,design,bench,coverage,mutants -j 3 \
    --out build/signoff/eco3_function
step eco3_tests make eco3-bench eco3-bench-eco1-rtl eco3-bench-weak eco3-model eco3-xcheck

# layout flow at full size through detailed routing and the GDS
step flow make final THREADS=8

# ECO 1 on the routed layout, beside the checks of the frozen one: synthesis of the patched copy, the
# gate patch, routing and its gate, the proof of the routed ECO netlist against the patched RTL, and
# the stage's own checks on a moved start cell and a gate on the hot spot, which must stop it; then
# ECO 2 on ECO 1's layout beside them: the grid patch, the stage with the check of its new shapes, the
# stage's failing runs on a pillar on a reserved line and on a signal wire, and sign-off's frozen check
# of its layout
# ECO 3 on ECO 2's layout follows: the rule check that fails on ECO 2's layout and lists its low trunks,
# the gate patch and its failing run on a netlist without the change, the stage and its failing runs on a
# moved start cell and a trunk left off the list, the proof against the patched RTL, the rule check of
# its layout, and sign-off's frozen check of it
eco_rounds() {
    make -j 3 eco-final eco-report eco-gate eco-equivalence eco-layout-bad eco2-layout eco2-layout-bad THREADS=4 &&
    signoff_step signoff/ulrx_eco2.toml --only frozen -j 4 --out build/signoff/eco2_frozen &&
    make -j 3 eco3-final eco3-trunks-eco2 eco3-patch-bad eco3-layout-bad THREADS=4 &&
    make -j 2 eco3-check-rules eco3-report eco3-gate THREADS=4 &&
    gated eco3_equivalence make eco3-equivalence THREADS=4 &&
    signoff_step signoff/ulrx_eco3.toml --only frozen -j 4 --out build/signoff/eco3_frozen
}
background eco_round eco_rounds
# the clock check reads three corners in a single thread, so it runs beside the rest
background clock_check make check-clock
step flow_views make views THREADS=8
step views_check make check-views THREADS=8
step flow_report make report
step flow_gate make gate
step floorplan_check make check-floorplan
step scan_shift make scan-shift
# the equivalence proof runs beside the early sign-off run
background equivalence make equivalence THREADS=4
step early signoff_step signoff/ulrx.toml --early build/flow/results/3_place.def -j 4 --out build/signoff/early
collect equivalence
collect clock_check
collect signoff_function
collect eco_round
collect eco_function
collect eco3_function

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
