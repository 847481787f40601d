#!/usr/bin/env bash
# Release 2.1 frame timer at 900 MHz

set -u
cd "$(dirname "$0")/../../.."
root=$(pwd)

build=build/v21-frame
logs=$build/logs
source=$build/src/source
list=$build/files.f
period_ns=1.111
frame_cycles=112500
closes=4
mode=${1:-}
if [ -n "$mode" ] && [ "$mode" != --bad ]; then
  echo "usage: $0 [--bad]"
  exit 2
fi
four_state=${FOUR_STATE:-0}
if [ "$four_state" = 1 ]; then
  simulator=four-state
else
  simulator=verilator
fi
mkdir -p "$logs"

# Start a build or a simulation only with 4 GB free, since a sign-off run can take most of the memory
memory_gb=${FRAME_MEMORY_GB:-4}
wait_for_memory() {
  local free waited=0
  while true; do
    free=$(awk '/MemAvailable/{print int($2/1048576)}' /proc/meminfo)
    [ "$free" -ge "$memory_gb" ] && return
    if [ "$waited" -ge 60 ]; then
      echo "FAIL: fewer than $memory_gb GB free for an hour" >&2
      exit 1
    fi
    echo "waiting: $free GB free, $memory_gb GB needed" >&2
    sleep 60
    waited=$((waited + 1))
  done
}

# Copy the sources as release 2.1 builds them
echo "copying the sources of release 2.1 into $build/src"
if ! make --no-print-directory V21_BUILD=$build/src v21-source > "$logs/source.log" 2>&1; then
  tail -n 20 "$logs/source.log"
  echo "FAIL: the sources could not be copied"
  exit 1
fi

# List the copy's models and RTL, then the bench
if [ ! -f "$source/tb/files.f" ]; then
  echo "FAIL: $source/tb/files.f is missing"
  exit 1
fi
grep -v '^tb/' "$source/tb/files.f" | sed "s|^|$root/$source/|" > "$list"
rtl_count=$(grep -c "/$source/rtl/" "$list")
missing=0
while read -r file; do
  [ -f "$file" ] || { echo "FAIL: $file is listed but missing"; missing=1; }
done < "$list"
if [ "$rtl_count" -eq 0 ] || [ "$missing" -ne 0 ]; then
  echo "FAIL: the file list $list is incomplete ($rtl_count RTL files)"
  exit 1
fi
echo "$root/tests/v21/frame/dba_frame_tb.sv" >> "$list"
echo "$list: $(wc -l < "$list") files, $rtl_count of them RTL"

# Build once with Verilator, or let the four-state simulator compile each run
if [ "$four_state" = 1 ]; then
  if [ ! -x tools/simulate.sh ]; then
    echo "FAIL: tools/simulate.sh is missing"
    exit 1
  fi
  echo "running with the four-state simulator at 4 threads"
else
  if ! command -v verilator > /dev/null; then
    echo "FAIL: verilator is not on PATH"
    exit 1
  fi
  wait_for_memory
  echo "building with Verilator in $build/verilator"
  start=$(date +%s.%N)
  if ! verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
      --top-module dba_frame_tb -Mdir "$build/verilator" -f "$list" > "$logs/build.log" 2>&1; then
    tail -n 20 "$logs/build.log"
    echo "FAIL: the bench could not be built"
    exit 1
  fi
  printf 'built in %.1f s\n' "$(echo "$(date +%s.%N) - $start" | bc)"
fi

# Run one entry, print its closes, and set status, last and seconds
simulate() {
  local name=$1
  shift
  log=$logs/$name.log
  local start
  wait_for_memory
  echo "$name: $simulator, $*"
  start=$(date +%s.%N)
  if [ "$four_state" = 1 ]; then
    SIMULATION_THREADS=4 tools/simulate.sh "$build" dba_frame_tb "$root/$list" "$@" > "$log" 2>&1
  else
    "$build/verilator/Vdba_frame_tb" "$@" > "$log" 2>&1
  fi
  status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  if [ ! -s "$log" ]; then
    last="no log"
    return
  fi
  grep "close [0-9]*:\|after the core reset\|^ERROR\|^FRAME\|^RESET" "$log"
  last=$(grep -v '^- ' "$log" | tail -n 1)
}

# The wrong setting must fail the 125 us check, and nothing else
if [ "$mode" = --bad ]; then
  name=bad_reset_$simulator
  simulate "$name" +period_ns=$period_ns +closes=$closes
  errors=$(grep -c '^ERROR' "$log" 2> /dev/null)
  outside=$(grep -c '^ERROR: cycle [0-9]*: channel [0-3] close [0-9]*: interval .* is outside 125 us' "$log" 2> /dev/null)
  printf '%-24s %6.1f s  %s\n' "$name" "$seconds" "$last"
  if [ "$status" -eq 0 ] && [[ "$last" == "BENCH FAIL: "*" errors" ]] && grep -q '^FRAME FAIL' "$log" \
      && [ "${outside:-0}" -gt 0 ] && [ "${errors:-0}" -eq "${outside:-0}" ]; then
    echo "bad run: PASS, FRAME_CYCLES at its reset value failed the 125 us check in $outside intervals and nothing else"
    exit 0
  fi
  echo "bad run: FAIL, the 125 us check was not seen to fail alone ($outside of ${errors:-0} errors, status $status)"
  exit 1
fi

# FRAME_CYCLES written for 125 us at 900 MHz
passed=0
failed=0
name=frame_${frame_cycles}_$simulator
simulate "$name" +period_ns=$period_ns +frame_cycles=$frame_cycles +closes=$closes
printf '%-24s %6.1f s  %s\n' "$name" "$seconds" "$last"
if [ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log" \
    && grep -q '^FRAME PASS' "$log"; then
  passed=$((passed + 1))
else
  failed=$((failed + 1))
fi

# Core reset after those frames: 100,000 cycles until the same value is written again
name=core_reset_$simulator
simulate "$name" +period_ns=$period_ns +frame_cycles=$frame_cycles +closes=$closes +core_reset
printf '%-24s %6.1f s  %s\n' "$name" "$seconds" "$last"
if [ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log" \
    && grep -q '^FRAME PASS' "$log" && grep -q '^RESET PASS' "$log"; then
  passed=$((passed + 1))
else
  failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
