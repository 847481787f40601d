#!/usr/bin/env bash
# Register bridge from the first fabric edge, release 2.0.1 rules

set -u
cd "$(dirname "$0")/../../.."
root=$(pwd)

bridge=${BRIDGE:-v201}
v201_source=${V201_SOURCE:-build/v201/source}
four_state=${FOUR_STATE:-0}
short=${SHORT:-0}
jobs=2
case "$bridge" in
  v201)
    bridge_file=$v201_source/rtl/dba_bridge.sv
    define=""
    ;;
  v20)
    bridge_file=rtl/dba_bridge.sv
    define="+define+BRIDGE_V20"
    ;;
  v21)
    bridge_file=rtl/v21/dba_bridge.sv
    define="+define+BRIDGE_V21"
    ;;
  *)
    echo "usage: [BRIDGE=v201|v20|v21] [FOUR_STATE=1] [SHORT=1] $0"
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

build=build/first-edge
name=$bridge-$simulator-$mode
logs=$build/logs/$name
list=$build/files-$bridge.f
rm -rf "$logs"
mkdir -p "$logs"
started=$(date +%s.%N)

# List the cell models, the RTL and the bench
sources=(sim/models/asap7_cells.v rtl/dba_sync.sv rtl/dba_reset_sync.sv rtl/dba_clock_gate.sv rtl/dba_ahb.sv
         "$bridge_file" tests/v21/bridge/dba_bridge_pkg.sv tests/v21/bridge/dba_regs_model.sv
         tests/v21/bridge/dba_bridge_harness.sv tests/v201/first_edge/dba_first_edge_tb.sv)
for file in "${sources[@]}"; do
  if [ ! -f "$file" ]; then
    echo "FAIL: $file is missing"
    [ "$file" = "$v201_source/rtl/dba_bridge.sv" ] && echo "run make v201-source first, or name a patched copy in V201_SOURCE"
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

# Pick the clock pairs, the phases of the fabric clock and the placement step
# A first_edge pair has a fabric period of at least twice the core period, a fast_fabric pair less.
# The phase, in core cycles, moves the first fabric edge, since at a whole ratio it never drifts.
if [ "$mode" = short ]; then
  slow_pairs=("1.25 2.5" "1.25 3.0" "1.25 5.0" "1.0 4.8" "1.111 2.4")
  fast_pairs=("1.25 1.25" "1.25 1.5" "1.111 1.5" "1.25 2.0")
  phases=(0)
  settings="+coarse +offset_step_ns=0.1"
else
  slow_pairs=("1.25 2.5" "1.25 3.0" "1.25 5.0" "1.0 4.8" "1.111 2.4" "1.111 5.0" "1.3 5.3")
  fast_pairs=("1.25 1.25" "1.25 1.5" "1.111 1.5" "1.25 2.0" "1.25 2.4" "1.0 1.3")
  phases=(0 0.25 0.5 0.75)
  settings="+offset_step_ns=0.025"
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
  echo "building with Verilator in $build/verilator-$bridge"
  if ! verilator --binary --timing -j "$jobs" --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
      --top-module dba_first_edge_tb -Mdir "$build/verilator-$bridge" -f "$list" > "$logs/build.log" 2>&1; then
    tail -n 20 "$logs/build.log"
    echo "FAIL: the bench could not be built"
    exit 1
  fi
  printf 'built in %.1f s\n' "$(echo "$(date +%s.%N) - $started" | bc)"
fi

# Run one entry into its log, and note its status and time beside it
run_one() {
  local run=$1 test=$2 core=$3 fabric=$4 phase=$5
  local log=$logs/$run.log
  local start
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  set -- +test="$test" +core_period_ns="$core" +fabric_period_ns="$fabric" +fabric_phase="$phase" $settings
  if [ "$four_state" = 1 ]; then
    mkdir -p "$build/work/$name/$run"
    SIMULATION_THREADS=1 tools/simulate.sh "$build/work/$name/$run" dba_first_edge_tb "$root/$list" "$@" > "$log" 2>&1
  else
    "$build/verilator-$bridge/Vdba_first_edge_tb" "$@" > "$log" 2>&1
  fi
  echo "$? $(echo "$(date +%s.%N) - $start" | bc)" > "$logs/$run.status"
  echo "finished $run: $(grep -v '^- ' "$log" | tail -n 1)"
}

runs=()
for phase in "${phases[@]}"; do
  for pair in "${slow_pairs[@]}"; do
    read -r core fabric <<< "$pair"
    runs+=("first_edge-$core-$fabric-$phase")
  done
  for pair in "${fast_pairs[@]}"; do
    read -r core fabric <<< "$pair"
    runs+=("fast_fabric-$core-$fabric-$phase")
  done
done

# Keep at most two runs going
echo "running ${#runs[@]} runs"
for run in "${runs[@]}"; do
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    wait -n
  done
  IFS=- read -r test core fabric phase <<< "$run"
  run_one "$run" "$test" "$core" "$fabric" "$phase" &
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
