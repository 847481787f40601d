#!/usr/bin/env bash
# Register bridge testbench around core resets

set -u
cd "$(dirname "$0")/../../.."
root=$(pwd)

bridge=${BRIDGE:-v21}
v201_source=${V201_SOURCE:-build/v201/source}
four_state=${FOUR_STATE:-0}
short=${SHORT:-0}
jobs=3
case "$bridge" in
  v21)
    bridge_file=rtl/v21/dba_bridge.sv
    define=""
    ;;
  v20)
    bridge_file=rtl/dba_bridge.sv
    define="+define+BRIDGE_V20"
    ;;
  v201)
    # Release 2.0.1's bridge, which has release 2.1's ports, from the patched copy that make v201-source writes or V201_SOURCE names
    bridge_file=$v201_source/rtl/dba_bridge.sv
    define=""
    ;;
  v22)
    # Release 2.2's bridge, the one that its file list names
    bridge_file=$(grep '/dba_bridge\.sv$' rtl/v22/files.f)
    define=""
    if [ -z "$bridge_file" ]; then
      echo "FAIL: rtl/v22/files.f names no bridge"
      exit 1
    fi
    ;;
  *)
    echo "usage: [BRIDGE=v21|v20|v201|v22] [FOUR_STATE=1] [SHORT=1] $0"
    exit 2
    ;;
esac
label=$bridge
if [ -n "${BRIDGE_FILE:-}" ]; then
  bridge_file=$BRIDGE_FILE
  label=$bridge-file
fi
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

build=build/bridge-bench
name=$label-$simulator-$mode
logs=$build/logs/$name
list=$build/files-$label.f
rm -rf "$logs"
mkdir -p "$logs"
started=$(date +%s.%N)

# List the cell models, the RTL and the bench
sources=(sim/models/asap7_cells.v rtl/dba_sync.sv rtl/dba_reset_sync.sv rtl/dba_clock_gate.sv rtl/dba_ahb.sv
         "$bridge_file" tests/v21/bridge/dba_bridge_pkg.sv tests/v21/bridge/dba_regs_model.sv
         tests/v21/bridge/dba_bridge_harness.sv tests/v21/bridge/dba_bridge_tb.sv)
for file in "${sources[@]}"; do
  if [ ! -f "$file" ]; then
    echo "FAIL: $file is missing"
    exit 1
  fi
done
{
  [ -n "$define" ] && echo "$define"
  for file in "${sources[@]}"; do
    case "$file" in
      /*) echo "$file" ;;
      *) echo "$root/$file" ;;
    esac
  done
} > "$list"
echo "bridge $bridge ($bridge_file), $simulator, $mode runs, $jobs at a time"

# Pick the clock pairs and the sweep steps
if [ "$mode" = short ]; then
  pairs=("1.111 5.0" "1.3 4.8" "1.111 1.5")
  settings="+coarse +step_ns=0.5 +offset_step_ns=1.0"
else
  pairs=()
  for core in 1.0 1.111 1.2 1.25 1.3; do
    for fabric in 4.8 5.0 5.3; do
      pairs+=("$core $fabric")
    done
  done
  pairs+=("1.111 1.5")
  settings="+step_ns=0.1 +offset_step_ns=0.25"
fi
tests=(short_resets release_sweep back_to_back fabric_reset long_reset)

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
  echo "building with Verilator in $build/verilator-$label"
  if ! verilator --binary --timing -j "$jobs" --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
      --top-module dba_bridge_tb -Mdir "$build/verilator-$label" -f "$list" > "$logs/build.log" 2>&1; then
    tail -n 20 "$logs/build.log"
    echo "FAIL: the bench could not be built"
    exit 1
  fi
  printf 'built in %.1f s\n' "$(echo "$(date +%s.%N) - $started" | bc)"
fi

# Run one entry into its log, and note its status and time beside it
run_one() {
  local run=$1 core=$2 fabric=$3
  local log=$logs/$run.log
  local start
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  set -- +test="${run%%-*}" +core_period_ns="$core" +fabric_period_ns="$fabric" $settings
  if [ "$four_state" = 1 ]; then
    mkdir -p "$build/work/$name/$run"
    SIMULATION_THREADS=1 tools/simulate.sh "$build/work/$name/$run" dba_bridge_tb "$root/$list" "$@" > "$log" 2>&1
  else
    "$build/verilator-$label/Vdba_bridge_tb" "$@" > "$log" 2>&1
  fi
  echo "$? $(echo "$(date +%s.%N) - $start" | bc)" > "$logs/$run.status"
}

runs=()
for pair in "${pairs[@]}"; do
  read -r core fabric <<< "$pair"
  for test in "${tests[@]}"; do
    runs+=("$test-$core-$fabric")
  done
done

# Keep at most three runs going
echo "running ${#runs[@]} runs"
for run in "${runs[@]}"; do
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    wait -n
  done
  IFS=- read -r test core fabric <<< "$run"
  run_one "$run" "$core" "$fabric" &
done
wait

# Judge each run by its own last line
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
    last=$(grep -v '^- ' "$log" | tail -n 1)
  fi
  if [ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    first=$(grep -m 1 '^ERROR' "$log" 2> /dev/null | cut -c 1-160)
    [ -n "$first" ] && last="$last | $first"
  fi
  printf '%-32s %7.1f s  %s\n' "$run" "$seconds" "$last"
done

printf 'total %.1f s, logs in %s\n' "$(echo "$(date +%s.%N) - $started" | bc)" "$logs"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
