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

# Run a list of steps one after the other in the background, each with its own log and a status file
lane() {
    local spec name started status
    for spec in "$@"; do
        name=${spec%%:*}
        started=$SECONDS
        bash -c "${spec#*:}" > "build/ci/$name.log" 2>&1
        status=$?
        echo "$status $((SECONDS - started))" > "build/ci/$name.status"
    done
}

# Count the steps of a finished lane from their status files
collect() {
    local spec name status seconds
    for spec in "$@"; do
        name=${spec%%:*}
        if [ -f "build/ci/$name.status" ]; then
            read -r status seconds < "build/ci/$name.status"
        else
            status=1
            seconds=0
            echo "no status" >> "build/ci/$name.log"
        fi
        count "$name" "$status" "$seconds"
    done
}
rm -f build/ci/*.status

# Release 1.0's sign-off function checks beside the flow; its mutant check runs in make signoff, not here
function_lane=("function:signoff run signoff/dba.toml --only lock,design,bench,coverage -j 4 --out build/signoff/function")
lane "${function_lane[@]}" &
function_job=$!

# The simulation-only steps of releases 2.0 and 2.1 in a second lane, with source copies of their own
# The flow steps copy the sources into build/v2 and build/v21, so the lane must not share those folders.
bench_lane=(
    "v2-hold:env HOLD_JOBS=4 make v2-hold"
    "v2-unit:make v2-unit"
    "v21-frame:make v21-frame"
    "v2-bench:make V2_BUILD=build/ci-v2 v2-bench"
    "v21-bench:make V21_BUILD=build/ci-v21 v21-bench && make V21_BUILD=build/ci-v21 v21-bench-misses-bad"
    "v21-bridge:make v21-bridge-short && make v21-bridge-v20"
    "v21-ratio:make v21-ratio-short"
    "v201-ratio:python3 tests/v21/ratio/ratio.py --release 2.0.1 --short"
)
lane "${bench_lane[@]}" &
bench_job=$!

# Release 2.2's testbench, the short port trace comparison, the short reset and close-bound testbenches and the
# gate-reset testbench, each with its planted faults, in a third lane
v22_lane=(
    "v22-bench:make V22_BUILD=build/ci-v22 v22-bench && make V22_BUILD=build/ci-v22 v22-bench-logs-bad"
    "v22-trace:make v22-trace-short"
    "fabric-reset:make fabric-reset-short && make fabric-reset-bad"
    "core-reset-access:make core-reset-access-short && make core-reset-access-bad"
    "close-bound:tests/close_bound/run.sh 1.0 2.2 && make close-bound-bad"
    "gate-reset:make gate-reset && make gate-reset-bad"
)
lane "${v22_lane[@]}" &
v22_job=$!

step flow make ci-flow FLOW_THREADS=8
step sources make v2-source v21-source v201-source v22-source
step patch make patch-bench
step patch-function signoff run signoff/dba_eco.toml --only design,bench -j 4 --out build/signoff/patch-function
step gates make gate-checks
step v2-function signoff run signoff/dba2.toml --only design,bench -j 4 --out build/signoff/v2-function
step v2-flow make v2-ci-flow FLOW_THREADS=8
step v21-function signoff run signoff/dba2_900.toml --only lock,design,bench -j 4 --out build/signoff/v21-function
step v21-flow make v21-ci-flow FLOW_THREADS=8
step v201-function signoff run signoff/dba2_eco.toml --only design,bench -j 4 --out build/signoff/v201-function
step v201-bridge make v201-bridge-short
step v201-first-edge make v201-first-edge-short
step v22-function signoff run signoff/dba2_low_power.toml --only lock,design,bench -j 4 --out build/signoff/v22-function
step v22-flow make v22-ci-flow FLOW_THREADS=8
step early signoff run signoff/dba.toml --early build/flow/5_place.def -j 8 --out build/signoff/early
grep -h "^SIGNOFF" build/ci/early.log

wait $bench_job
collect "${bench_lane[@]}"
wait $v22_job
collect "${v22_lane[@]}"
wait $function_job
collect "${function_lane[@]}"
grep -h "^PASS\|^FAIL\|^OPEN\|^SIGNOFF\|^figures" build/ci/function.log

for name in "${failures[@]}"; do
    echo "ci: failed step $name"
done
echo "$passed passed, $failed failed"
test "$failed" -eq 0
