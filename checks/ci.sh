#!/bin/bash
# Continuous integration steps

cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
failures=()

# Count one finished step by its exit status
count() {
    local name=$1
    local status=$2
    local seconds=$3
    if [ "$status" -eq 0 ]; then
        passed=$((passed + 1))
        echo "ci: $name passed in $seconds s"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "ci: $name FAILED in $seconds s, last lines of build/ci/$name.log:"
        tail -25 "build/ci/$name.log"
    fi
}

# Run one step in the foreground, keeping its log
step() {
    local name=$1
    shift
    echo "ci: $name"
    local started=$SECONDS
    "$@" > "build/ci/$name.log" 2>&1
    count "$name" $? $((SECONDS - started))
}

step model make model-test
step reciprocal make reciprocal-check
step cases make cases-check

# Start the sign-off function checks beside the flow, which needs no simulation
echo "ci: function (in the background)"
function_started=$SECONDS
signoff run signoff/dba.toml --only lock,design,bench,coverage,mutants -j 6 --out build/signoff/function > build/ci/function.log 2>&1 &
function_job=$!

step flow make ci-flow FLOW_THREADS=8
step patch make patch-bench
step patch-function signoff run signoff/dba_eco.toml --only design,bench -j 4 --out build/signoff/patch-function
step gates make gate-checks
step v2-bench make v2-bench
step v2-unit make v2-unit
step v2-hold env HOLD_JOBS=4 make v2-hold
step v2-function signoff run signoff/dba2.toml --only design,bench -j 4 --out build/signoff/v2-function
step v2-flow make v2-ci-flow FLOW_THREADS=8
step early signoff run signoff/dba.toml --early build/flow/5_place.def -j 8 --out build/signoff/early
grep -h "^SIGNOFF" build/ci/early.log

wait $function_job
count function $? $((SECONDS - function_started))
grep -h "^PASS\|^FAIL\|^OPEN\|^SIGNOFF\|^figures" build/ci/function.log

for name in "${failures[@]}"; do
    echo "ci: failed step $name"
done
echo "$passed passed, $failed failed"
test "$failed" -eq 0
