#!/usr/bin/env bash
# Core resets with release 2.2's clock gates closed

set -u
cd "$(dirname "$0")/../../.."
root=$(pwd)

four_state=${FOUR_STATE:-0}
rtl_checks=${RTL_CHECKS:-1}
jobs=4
run_seconds=600
usage="usage: [RTL_ROOT=DIR] [FOUR_STATE=1] [RTL_CHECKS=0] $0"
if ! rtl_root=$(cd "${RTL_ROOT:-$root}" 2> /dev/null && pwd); then
  echo "FAIL: RTL root ${RTL_ROOT:-} is not a folder"
  exit 1
fi
case "$four_state" in
  0) simulator=verilator ;;
  1) simulator=four-state ;;
  *) echo "$usage"; exit 2 ;;
esac
case "$rtl_checks" in
  1) checks=with-rtl-checks ;;
  0) checks=without-rtl-checks ;;
  *) echo "$usage"; exit 2 ;;
esac

tag=$(basename "$rtl_root")
build=build/gate-reset/runs/$tag
list=$build/files-$checks.f
log=$build/logs/$simulator-$checks.log
mkdir -p "$build/logs"
rm -f "$log"
started=$(date +%s.%N)
echo "release 2.2 from $rtl_root, $simulator, $checks"

# List the macro and cell models, the release's RTL and the testbench
# Without the RTL checks the units' checks behind SYNTHESIS are left out, as in the sign-off's mutant builds, so
# that the testbench's port checks decide the run.
file_list=rtl/v22/files.f
if [ ! -f "$rtl_root/$file_list" ]; then
  echo "FAIL: $rtl_root/$file_list is missing"
  exit 1
fi
sources=("$rtl_root/sim/models/fakeregfile_128x64.v" "$rtl_root/sim/models/fakeram_256x64.v"
         "$rtl_root/sim/models/asap7_cells.v")
while read -r file; do
  [ -n "$file" ] && sources+=("$rtl_root/$file")
done < "$rtl_root/$file_list"
sources+=("$root/tests/v22/gate_reset/gate_reset_tb.sv")
for file in "${sources[@]}"; do
  if [ ! -f "$file" ]; then
    echo "FAIL: $file is missing"
    exit 1
  fi
done
{
  [ "$rtl_checks" = 0 ] && echo "+define+SYNTHESIS"
  printf '%s\n' "${sources[@]}"
} > "$list"

# Build with Verilator and run, or compile and run at once in the four-state simulator
if [ "$four_state" = 1 ]; then
  if [ ! -x tools/simulate.sh ]; then
    echo "FAIL: tools/simulate.sh is missing"
    exit 1
  fi
  work=$build/work/$checks
  rm -rf "$work"
  mkdir -p "$work"
  echo "running in the four-state simulator in $work"
  timeout "$run_seconds" tools/simulate.sh "$work" gate_reset_tb "$root/$list" > "$log" 2>&1
  status=$?
else
  if ! command -v verilator > /dev/null; then
    echo "FAIL: verilator is not on PATH"
    exit 1
  fi
  # Build without C++ optimization, which halves the build and leaves a run of about a second
  objects=$build/verilator-$checks
  echo "building with Verilator in $objects"
  rm -rf "$objects"
  if ! verilator --binary --timing -j "$jobs" --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
      -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
      --top-module gate_reset_tb -Mdir "$objects" -f "$list" > "$build/logs/build-$checks.log" 2>&1 ||
     [ ! -x "$objects/Vgate_reset_tb" ]; then
    tail -n 20 "$build/logs/build-$checks.log"
    echo "FAIL: the testbench could not be built, see $build/logs/build-$checks.log"
    exit 1
  fi
  printf 'built in %.1f s\n' "$(echo "$(date +%s.%N) - $started" | bc)"

  # Drop the precompiled headers, 150 MB a build, which the run does not need
  rm -f "$objects"/*.gch

  # Switch off the few assertions outside SYNTHESIS too, since Verilator stops at the first that fires
  run_options=()
  [ "$rtl_checks" = 0 ] && run_options=(+verilator+noassert)
  timeout "$run_seconds" "$objects/Vgate_reset_tb" "${run_options[@]}" > "$log" 2>&1
  status=$?
fi

# Judge the run by its exit status, its verdict line and the absence of any failure or error line
grep -E '^[a-z0-9]+: ' "$log" | grep -v '^checks: '
verdict=$(grep -E '^GATE RESET (PASS|FAIL)' "$log" | tail -n 1)
failures=$(grep -c '^FAIL ' "$log")
errors=$(grep -ciE '^(%error|error)' "$log")
if [ "$failures" -gt 0 ]; then
  grep '^FAIL ' "$log" | head -n 40
  [ "$failures" -gt 40 ] && echo "... $((failures - 40)) more FAIL lines in $log"
fi
if [ "$errors" -gt 0 ]; then
  grep -iE '^(%error|error)' "$log" | head -n 10
fi
grep '^checks: ' "$log"
printf 'run took %.1f s in all, exit %s, log %s\n' "$(echo "$(date +%s.%N) - $started" | bc)" "$status" "$log"
if [ "$status" -eq 0 ] && [ "$verdict" = "GATE RESET PASS" ] && [ "$failures" -eq 0 ] && [ "$errors" -eq 0 ]; then
  echo "$verdict"
  echo "release 2.2 from $rtl_root, $simulator, $checks: PASS"
  exit 0
fi
echo "${verdict:-GATE RESET FAIL no verdict line: $(tail -n 1 "$log" | cut -c 1-120)}"
echo "release 2.2 from $rtl_root, $simulator, $checks: FAIL (exit $status, $failures FAIL lines, $errors error lines)"
exit 1
