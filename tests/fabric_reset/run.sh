#!/usr/bin/env bash
# AHB port around fabric resets, on one release's RTL

set -u
cd "$(dirname "$0")/../.."
checkout=$(pwd)

release=${RELEASE:-2.2}
rtl_root=${RTL_ROOT:-$checkout}
four_state=${FOUR_STATE:-0}
short=${SHORT:-0}
fault=${FAULT:-none}

# Run every release in turn
if [ "$release" = all ]; then
  failed=()
  for each in 1.0 1.1 2.0 2.0.1 2.1 2.2; do
    echo "== release $each"
    RELEASE=$each "$0" || failed+=("$each")
  done
  if [ ${#failed[@]} -gt 0 ]; then
    echo "releases failed: ${failed[*]}"
    exit 1
  fi
  echo "every release passed"
  exit 0
fi

if [ ! -d "$rtl_root/rtl" ]; then
  echo "FAIL: $rtl_root has no rtl folder"
  exit 1
fi
rtl_root=$(cd "$rtl_root" && pwd)

# Pick the release's file list and patch
patch_file=""
case "$release" in
  1.0) list_file=$rtl_root/tb/files.f ;;
  1.1) list_file=$rtl_root/tb/files.f; patch_file=$rtl_root/eco/dba_place.patch ;;
  2.0) list_file=$rtl_root/rtl/v2/files.f ;;
  2.0.1) list_file=$rtl_root/rtl/v2/files.f; patch_file=$rtl_root/eco/bridge_201.patch ;;
  2.1) list_file=$rtl_root/rtl/v21/files.f ;;
  2.2) list_file=$rtl_root/rtl/v22/files.f ;;
  *)
    echo "usage: [RELEASE=1.0|1.1|2.0|2.0.1|2.1|2.2|all] [RTL_ROOT=DIR] [FOUR_STATE=1] [SHORT=1] [FAULT=NAME] $0"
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
  settings="+short"
else
  mode=full
  settings=""
fi

tree=$(printf '%s' "$rtl_root" | sed -e 's|^/||' -e 's|/|-|g')
build=build/fabric-reset/$tree/$release
logs=$build/logs/$simulator-$mode-$fault
list=$build/files.f
rm -rf "$logs"
mkdir -p "$logs"
started=$(date +%s.%N)
echo "release $release from $rtl_root, $simulator, $mode set, fault $fault"

# Patch a copy of the RTL where the release needs it
source_root=$rtl_root
if [ -n "$patch_file" ]; then
  source_root=$checkout/$build/source
  rm -rf "$source_root"
  mkdir -p "$source_root"
  cp -r "$rtl_root/rtl" "$source_root/"
  if [ ! -f "$patch_file" ] || ! patch -s -p1 -d "$source_root" < "$patch_file"; then
    echo "FAIL: $patch_file does not apply to $rtl_root/rtl"
    exit 1
  fi
  echo "patched a copy of rtl/ with $patch_file"
fi

# List the macro and cell models, the release's RTL and the bench
if [ ! -f "$list_file" ]; then
  echo "FAIL: $list_file is missing"
  exit 1
fi
sources=("$rtl_root/sim/models/fakeregfile_128x64.v" "$rtl_root/sim/models/fakeram_256x64.v"
         "$rtl_root/sim/models/asap7_cells.v")
while read -r line; do
  sources+=("$source_root/$line")
done < <(grep '^rtl/' "$list_file")
sources+=("$checkout/tests/fabric_reset/dba_fabric_reset_tb.sv")
for file in "${sources[@]}"; do
  if [ ! -f "$file" ]; then
    echo "FAIL: $file is missing"
    exit 1
  fi
done
printf '%s\n' "${sources[@]}" > "$list"
echo "$((${#sources[@]} - 4)) RTL files from $list_file"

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
  if ! verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
      --top-module dba_fabric_reset_tb -Mdir "$build/verilator" -f "$list" > "$logs/build.log" 2>&1; then
    tail -n 20 "$logs/build.log"
    echo "FAIL: the bench could not be built"
    exit 1
  fi
  printf 'built in %.1f s\n' "$(echo "$(date +%s.%N) - $started" | bc)"
fi

# Run one group into its log, and note its status and time beside it
run_group() {
  local group=$1
  local log=$logs/$group.log
  local start
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  set -- +group="$group" +fault="$fault" $settings
  if [ "$four_state" = 1 ]; then
    rm -rf "$build/work/$group"
    mkdir -p "$build/work/$group"
    SIMULATION_THREADS=1 tools/simulate.sh "$build/work/$group" dba_fabric_reset_tb "$checkout/$list" "$@" \
      > "$log" 2>&1
  else
    "$build/verilator/Vdba_fabric_reset_tb" "$@" > "$log" 2>&1
  fi
  echo "$? $(echo "$(date +%s.%N) - $start" | bc)" > "$logs/$group.status"
}

groups=(idle_across other_waits data_phase address_phase)
echo "running ${#groups[@]} groups side by side"
for group in "${groups[@]}"; do
  run_group "$group" &
done
wait

# Judge each run by its own last line, and add up its cases
passed_runs=0
cases=0
cases_passed=0
for group in "${groups[@]}"; do
  log=$logs/$group.log
  status=1
  seconds=0
  if [ -f "$logs/$group.status" ]; then
    read -r status seconds < "$logs/$group.status"
  fi
  last="no log"
  if [ -s "$log" ]; then
    last=$(grep -v '^- ' "$log" | tail -n 1)
  fi
  if [[ "$last" =~ ^FABRIC\ RESET\ (PASS|FAIL)\ ([0-9]+)\ of\ ([0-9]+) ]]; then
    cases_passed=$((cases_passed + BASH_REMATCH[2]))
    cases=$((cases + BASH_REMATCH[3]))
  fi
  if [ "$status" -eq 0 ] && [[ "$last" =~ ^FABRIC\ RESET\ PASS ]] && ! grep -q "FABRIC RESET FAIL" "$log"; then
    passed_runs=$((passed_runs + 1))
  else
    first=$(grep -m 1 '^ERROR' "$log" 2> /dev/null | cut -c 1-200)
    [ -n "$first" ] && last="$last | $first"
  fi
  printf '%-14s %7.1f s  %s\n' "$group" "$seconds" "$last"
  grep '^failed check' "$log" 2> /dev/null | sed 's/^/               /'
done

printf 'total %.1f s, logs in %s\n' "$(echo "$(date +%s.%N) - $started" | bc)" "$logs"
if [ "$passed_runs" -eq ${#groups[@]} ]; then
  echo "FABRIC RESET PASS $cases_passed of $cases"
  exit 0
fi
echo "FABRIC RESET FAIL $cases_passed of $cases, $((${#groups[@]} - passed_runs)) of ${#groups[@]} runs failed"
exit 1
