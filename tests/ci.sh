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
    signoff run "$@" 2>&1 | tee "$log/last_signoff.log"
    ! grep -q '^SIGNOFF \(FAIL\|ERROR\)' "$log/last_signoff.log"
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

# function checks of the sign-off command, beside the layout flow
(signoff_step signoff/ulrx.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/function \
    > "$log/signoff_function.log" 2>&1; echo $? > "$log/signoff_function.status") &
function_job=$!

# layout flow at full size through detailed routing and the GDS
step flow make final THREADS=8
step flow_views make views THREADS=8
step views_check make check-views THREADS=8
step flow_report make report
step flow_gate make gate
step floorplan_check make check-floorplan
step rules_check make check-rules
step clock_check make check-clock
step scan_shift make scan-shift
# the equivalence proof runs beside the early sign-off run
(make equivalence THREADS=4 > "$log/equivalence.log" 2>&1; echo $? > "$log/equivalence.status") &
equivalence_job=$!
step early signoff_step signoff/ulrx.toml --early build/flow/results/3_place.def -j 4 --out build/signoff/early
wait $equivalence_job
if [ "$(cat "$log/equivalence.status")" = 0 ]; then
    passed=$((passed + 1))
    echo "equivalence pass"
else
    failed=$((failed + 1))
    echo "equivalence FAIL  ($log/equivalence.log)"
    tail -n 15 "$log/equivalence.log" | sed 's/^/    /'
fi

wait $function_job
if [ "$(cat "$log/signoff_function.status")" = 0 ]; then
    passed=$((passed + 1))
    echo "signoff_function pass"
else
    failed=$((failed + 1))
    echo "signoff_function FAIL  ($log/signoff_function.log)"
    tail -n 15 "$log/signoff_function.log" | sed 's/^/    /'
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
