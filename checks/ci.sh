#!/bin/bash
# Continuous integration steps

cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
failures=()

# Run one step, keep its log, and count it
step() {
    local name=$1
    shift
    echo "ci: $name"
    local started=$SECONDS
    if "$@" > "build/ci/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "ci: $name passed in $((SECONDS - started)) s"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "ci: $name FAILED in $((SECONDS - started)) s, last lines of build/ci/$name.log:"
        tail -25 "build/ci/$name.log"
    fi
}

step model make model-test
step reciprocal make reciprocal-check
step cases make cases-check
step function signoff run signoff/dba.toml --only lock,design,bench,mutants
grep -h "^SIGNOFF" build/ci/function.log
step flow make ci-flow
step gates make gate-checks
step early make early
grep -h "^SIGNOFF" build/ci/early.log

for name in "${failures[@]}"; do
    echo "ci: failed step $name"
done
echo "$passed passed, $failed failed"
test "$failed" -eq 0
