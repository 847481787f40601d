#!/usr/bin/env bash
# ONU_CONFIG accesses across a short core reset

set -u
cd "$(dirname "$0")/../.."
root=$(pwd)

release=${RELEASE:-2.1}
four_state=${FOUR_STATE:-0}
short=${SHORT:-0}
jobs=4
if ! rtl_root=$(cd "${RTL_ROOT:-$root}" 2> /dev/null && pwd); then
  echo "FAIL: RTL root ${RTL_ROOT:-} is not a folder"
  exit 1
fi
case "$release" in
  2.0.1) file_list=rtl/v2/files.f ;;
  2.1) file_list=rtl/v21/files.f ;;
  2.2) file_list=rtl/v22/files.f ;;
  *)
    echo "usage: [RELEASE=2.0.1|2.1|2.2] [RTL_ROOT=DIR] [FOUR_STATE=1] [SHORT=1] $0"
    exit 2
    ;;
esac
if [ "$four_state" = 1 ]; then
  simulator=four-state
else
  simulator=verilator
fi
if [ "$short" = 1 ]; then
  mode=short
else
  mode=full
fi

tag=$(basename "$rtl_root")
build=build/core-reset-access/$release-$tag
logs=$build/logs/$simulator-$mode
list=$build/files.f
rm -rf "$logs"
mkdir -p "$logs"
started=$(date +%s.%N)
echo "release $release from $rtl_root, $simulator, $mode set, $jobs runs at a time"

# Patch a copy of the RTL for release 2.0.1
source_root=$rtl_root
if [ "$release" = 2.0.1 ]; then
  source_root=$root/$build/source
  rm -rf "$source_root"
  mkdir -p "$source_root"
  if ! cp -r "$rtl_root/rtl" "$source_root/" ||
     ! patch -p1 -s --no-backup-if-mismatch -d "$source_root" < "$rtl_root/eco/bridge_201.patch"; then
    echo "FAIL: release 2.0.1's bridge patch does not apply to $rtl_root"
    exit 1
  fi
  echo "patched a copy of $rtl_root/rtl with eco/bridge_201.patch in $source_root"
fi

# List the macro and cell models, the release's RTL and the testbench
if [ ! -f "$rtl_root/$file_list" ]; then
  echo "FAIL: $rtl_root/$file_list is missing"
  exit 1
fi
sources=("$rtl_root/sim/models/fakeregfile_128x64.v" "$rtl_root/sim/models/fakeram_256x64.v"
         "$rtl_root/sim/models/asap7_cells.v")
while read -r file; do
  [ -n "$file" ] && sources+=("$source_root/$file")
done < "$rtl_root/$file_list"
sources+=("$root/tests/core_reset_access/core_reset_access_tb.sv")
for file in "${sources[@]}"; do
  if [ ! -f "$file" ]; then
    echo "FAIL: $file is missing"
    exit 1
  fi
done
printf '%s\n' "${sources[@]}" > "$list"

# Pick the clock pairs and the sweep
if [ "$mode" = short ]; then
  pairs=("1.25 5.0" "1.0 1.5")
  phases=(0)
  settings="+step_ns=0.5 +min_steps=50 +widths=short"
else
  pairs=("1.25 5.0" "1.0 1.5" "1.111 5.0" "1.25 2.5" "1.3 4.8")
  phases=(0 0.3 0.6 0.9)
  settings="+step_ns=0.25 +min_steps=100 +widths=all"
fi

# Build once with Verilator, or let the four-state simulator compile each run
if [ "$four_state" = 1 ]; then
  if [ ! -x tools/simulate.sh ]; then
    echo "FAIL: tools/simulate.sh is missing"
    exit 1
  fi
else
  if ! command -v verilator > /dev/null; then
    echo "FAIL: verilator is not on PATH"
    exit 1
  fi
  echo "building with Verilator in $build/verilator"
  rm -rf "$build/verilator"
  if ! verilator --binary --timing -j "$jobs" --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
      --top-module core_reset_access_tb -Mdir "$build/verilator" -f "$list" > "$logs/build.log" 2>&1; then
    tail -n 20 "$logs/build.log"
    echo "FAIL: the testbench could not be built"
    exit 1
  fi
  printf 'built in %.1f s\n' "$(echo "$(date +%s.%N) - $started" | bc)"
fi

# Run one entry into its log, and note its status and time beside it
run_one() {
  local run=$1 access=$2 core=$3 fabric=$4 phase=$5
  local log=$logs/$run.log
  local start summary
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  set -- +access="$access" +core_period_ns="$core" +fabric_period_ns="$fabric" +fabric_phase_ns="$phase" $settings
  if [ "$four_state" = 1 ]; then
    mkdir -p "$build/work/$simulator-$mode/$run"
    SIMULATION_THREADS=1 tools/simulate.sh "$build/work/$simulator-$mode/$run" core_reset_access_tb "$root/$list" "$@" \
      > "$log" 2>&1
  else
    "$build/verilator/Vcore_reset_access_tb" "$@" > "$log" 2>&1
  fi
  echo "$? $(echo "$(date +%s.%N) - $start" | bc)" > "$logs/$run.status"
  summary=$(grep '^CORE RESET ACCESS ' "$log" | tail -n 1)
  echo "finished $run: ${summary:-no summary line}"
}

runs=()
for pair in "${pairs[@]}"; do
  read -r core fabric <<< "$pair"
  for phase in "${phases[@]}"; do
    for access in write read; do
      runs+=("$access-$core-$fabric-$phase")
    done
  done
done

# Keep at most four runs going
echo "running ${#runs[@]} runs"
for run in "${runs[@]}"; do
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    wait -n
  done
  IFS=- read -r access core fabric phase <<< "$run"
  run_one "$run" "$access" "$core" "$fabric" "$phase" &
done
wait

# Judge each run by its own summary line
passed=0
failed=0
for run in "${runs[@]}"; do
  log=$logs/$run.log
  status=1
  seconds=0
  if [ -f "$logs/$run.status" ]; then
    read -r status seconds < "$logs/$run.status"
  fi
  last="no log"
  if [ -s "$log" ]; then
    last=$(grep '^CORE RESET ACCESS ' "$log" | tail -n 1)
    [ -z "$last" ] && last="no summary line: $(tail -n 1 "$log" | cut -c 1-120)"
  fi
  if [ "$status" -eq 0 ] && [[ "$last" =~ ^CORE\ RESET\ ACCESS\ PASS\ ([0-9]+)\ of\ ([0-9]+)$ ]] &&
     [ "${BASH_REMATCH[1]}" = "${BASH_REMATCH[2]}" ] && ! grep -q '^CORE RESET ACCESS FAIL' "$log"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
  printf '%-24s %7.1f s  exit %s  %s\n' "$run" "$seconds" "$status" "$last"
  grep '^pulse ' "$log" 2> /dev/null | sed 's/^/    /'
done

printf 'total %.1f s, logs in %s\n' "$(echo "$(date +%s.%N) - $started" | bc)" "$logs"
echo "release $release from $rtl_root, $simulator, $mode set: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
