#!/usr/bin/env bash
# Planted gate faults, each of which the testbench must fail

set -u
cd "$(dirname "$0")/../../.."
here=tests/v22/gate_reset
faults=build/gate-reset/faults
started=$(date +%s)
passed=0
failed=0
problems=()
mkdir -p "$faults"

simulator_name() {
  if [ "$1" = 1 ]; then echo four-state; else echo verilator; fi
}

# Run the real tree without the RTL checks, as the planted trees run, in both simulators
for four_state in 0 1; do
  simulator=$(simulator_name "$four_state")
  log=$faults/control-$simulator.log
  RTL_CHECKS=0 FOUR_STATE=$four_state "$here/run.sh" > "$log" 2>&1
  status=$?
  if [ "$status" -eq 0 ] && grep -qx 'GATE RESET PASS' "$log"; then
    passed=$((passed + 1))
    echo "PASS control $simulator: this tree passes without the RTL checks"
  else
    failed=$((failed + 1))
    problems+=("control $simulator: this tree fails without the RTL checks, see $log")
    echo "FAIL control $simulator: exit $status, $(grep '^GATE RESET' "$log" | tail -n 1 | cut -c 1-160)"
  fi
done

# Apply each patch to a copy of the tree, and require a failed run that names every check the patch lists, on its
# Fails line for both simulators and on a Fails line of the simulator's own
if [ -n "${PATCHES:-}" ]; then
  read -r -a patches <<< "$PATCHES"
else
  patches=("$here"/*.patch)
fi
for patch in "${patches[@]}"; do
  if [ ! -f "$patch" ]; then
    echo "FAIL: no patch $patch"
    exit 1
  fi
done
for patch in "${patches[@]}"; do
  name=$(basename "$patch" .patch)
  tree=$faults/$name
  rm -rf "$tree"
  mkdir -p "$tree"
  if ! cp -r rtl tb sim eco tests "$tree/" ||
     ! patch -p1 -s --no-backup-if-mismatch -F 0 -d "$tree" < "$patch"; then
    failed=$((failed + 2))
    problems+=("$name: the patch does not apply")
    echo "FAIL $name: the patch does not apply"
    continue
  fi
  for four_state in 0 1; do
    simulator=$(simulator_name "$four_state")
    expected=$(sed -n -e 's/^Fails: //p' -e "s/^Fails $simulator: //p" "$patch" | tr '\n' ' ' | sed 's/ *$//')
    log=$faults/$name-$simulator.log
    if [ -z "$expected" ]; then
      failed=$((failed + 1))
      problems+=("$name $simulator: the patch names no check that must fail")
      echo "FAIL $name $simulator: the patch names no check that must fail"
      continue
    fi
    RTL_ROOT=$tree RTL_CHECKS=0 FOUR_STATE=$four_state "$here/run.sh" > "$log" 2>&1
    status=$?
    verdict=$(grep '^GATE RESET FAIL ' "$log" | tail -n 1)
    missing=""
    for check in $expected; do
      case ", ${verdict#GATE RESET FAIL }," in
        *", $check,"*) ;;
        *) missing="$missing $check" ;;
      esac
    done
    if [ "$status" -ne 0 ] && [ -n "$verdict" ] && [ -z "$missing" ]; then
      passed=$((passed + 1))
      echo "PASS $name $simulator: $(echo "$verdict" | tr ',' '\n' | wc -l) checks fail, among them $expected"
    else
      failed=$((failed + 1))
      problems+=("$name $simulator: exit $status, missing:${missing:- none}, see $log")
      echo "FAIL $name $simulator: exit $status, missing:${missing:- none}, ${verdict:-no verdict line}"
    fi
  done
done

echo "wall time $(($(date +%s) - started)) s, logs in $faults"
for problem in "${problems[@]}"; do
  echo "  $problem"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
