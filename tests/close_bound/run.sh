#!/usr/bin/env bash
# Close to first structure with bursts drained ahead, on every release

set -u
cd "$(dirname "$0")/../.."
root=$(pwd)

build=build/close-bound
bench=tests/close_bound/dba_close_bound_tb.sv
mode=""
releases=()
for argument in "$@"; do
  case "$argument" in
    --bad) mode=bad ;;
    1.0|1.1|2.0|2.0.1|2.1|2.2) releases+=("$argument") ;;
    *)
      echo "usage: $0 [--bad] [1.0 1.1 2.0 2.0.1 2.1 2.2]"
      exit 2
      ;;
  esac
done
if [ ${#releases[@]} -eq 0 ]; then
  if [ "$mode" = bad ]; then
    releases=(2.2)
  else
    releases=(1.0 1.1 2.0 2.0.1 2.1 2.2)
  fi
fi
four_state=${FOUR_STATE:-0}
if [ "$four_state" = 1 ]; then
  simulator=four-state
else
  simulator=verilator
fi
mkdir -p "$build"

# Models of the macros and cells, as tb/files.f lists them
models=(sim/models/fakeregfile_128x64.v sim/models/fakeram_256x64.v sim/models/asap7_cells.v)
for model in "${models[@]}"; do
  if [ ! -f "$model" ] || ! grep -qx "$model" tb/files.f; then
    echo "FAIL: $model is missing or no longer in tb/files.f"
    exit 1
  fi
done

# Copy rtl/ into the release's folder and apply an ECO patch there
patch_copy() {
  local folder=$1 eco=$2
  rm -rf "$folder/rtl"
  cp -r rtl "$folder/rtl"
  if ! patch -s -p1 -d "$folder" < "$eco" > "$folder/patch.log" 2>&1; then
    cat "$folder/patch.log"
    echo "FAIL: $eco does not apply"
    return 1
  fi
}

# Write the file list of one release into its folder, with absolute paths
make_list() {
  local release=$1 folder=$2 list=$2/files.f rtl
  case "$release" in
    1.0) rtl=$(grep '^rtl/' tb/files.f) ;;
    1.1)
      patch_copy "$folder" eco/dba_place.patch || return 1
      rtl=$(grep '^rtl/' tb/files.f | sed "s|^|$folder/|")
      ;;
    2.0) rtl=$(cat rtl/v2/files.f) ;;
    2.0.1)
      patch_copy "$folder" eco/bridge_201.patch || return 1
      rtl=$(sed "s|^|$folder/|" rtl/v2/files.f)
      ;;
    2.1) rtl=$(cat rtl/v21/files.f) ;;
    2.2) rtl=$(cat rtl/v22/files.f) ;;
  esac
  {
    printf '%s\n' "${models[@]}"
    printf '%s\n' "$rtl"
    echo "$bench"
  } | sed -e "s|^\([^/]\)|$root/\1|" > "$list"
  while read -r file; do
    if [ ! -f "$file" ]; then
      echo "FAIL: $file is listed but missing"
      return 1
    fi
  done < "$list"
  if ! grep -q '/dba_top.sv$' "$list"; then
    echo "FAIL: $list names no dba_top.sv"
    return 1
  fi
  echo "$release: $list, $(grep -c '/rtl/' "$list") RTL files"
}

# Build and run one release, and set status and log
run_release() {
  local release=$1 folder=$build/$1 outcome=dropped start
  shift
  mkdir -p "$folder"
  log=$folder/$simulator${mode:+-$mode}.log
  status=1
  make_list "$release" "$folder" || return
  [ "$release" = 1.0 ] && outcome=deferred
  start=$(date +%s.%N)
  if [ "$four_state" = 1 ]; then
    if [ ! -x tools/simulate.sh ]; then
      echo "FAIL: tools/simulate.sh is missing"
      return
    fi
    echo "$release: running in the four-state simulator"
    SIMULATION_THREADS=4 tools/simulate.sh "$folder" dba_close_bound_tb "$root/$folder/files.f" \
        +merged_outcome=$outcome "$@" > "$log" 2>&1
    status=$?
  else
    if ! command -v verilator > /dev/null; then
      echo "FAIL: verilator is not on PATH"
      return
    fi
    echo "$release: building with Verilator in $folder/verilator"
    if ! verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
        --top-module dba_close_bound_tb -Mdir "$folder/verilator" -f "$folder/files.f" \
        > "$folder/build.log" 2>&1; then
      tail -n 20 "$folder/build.log"
      echo "FAIL: release $release could not be built"
      return
    fi
    "$folder/verilator/Vdba_close_bound_tb" +merged_outcome=$outcome "$@" > "$log" 2>&1
    status=$?
  fi
  printf '%s: %s in %.1f s\n' "$release" "$simulator" "$(echo "$(date +%s.%N) - $start" | bc)"
}

# A planted expectation must fail the largest case and nothing else
if [ "$mode" = bad ]; then
  failed=0
  for release in "${releases[@]}"; do
    run_release "$release" +plant_cycles=1
    grep '^LATENCY\|^ERROR' "$log"
    last=$(grep -v '^- ' "$log" | tail -n 1)
    errors=$(grep -c '^ERROR' "$log")
    mismatches=$(grep -c '^LATENCY .* MISMATCH' "$log")
    if [ "$status" -eq 0 ] && [[ "$last" == "BENCH FAIL: 1 errors" ]] && grep -q '^BOUND FAIL' "$log" \
        && [ "$errors" -eq 1 ] && [ "$mismatches" -eq 1 ] && grep -q '^LATENCY two_pass_127 .* MISMATCH' "$log"; then
      echo "bad run on $release: PASS, the planted cycle failed two_pass_127 and nothing else"
    else
      echo "bad run on $release: FAIL, the planted cycle was not seen to fail alone ($errors errors, status $status)"
      failed=$((failed + 1))
    fi
  done
  [ "$failed" -eq 0 ]
  exit
fi

# Every release, judged by its own last line and the bound's verdict
passed=0
failed=0
summary=$build/summary-$simulator.txt
: > "$summary"
for release in "${releases[@]}"; do
  run_release "$release"
  grep '^LATENCY\|^ERROR\|^FIGURE\|^BOUND' "$log"
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if [ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ] && grep -q '^BOUND PASS' "$log"; then
    passed=$((passed + 1))
    verdict=PASS
  else
    failed=$((failed + 1))
    verdict="FAIL ($last)"
  fi
  echo "$release: $verdict"
  grep '^LATENCY' "$log" | sed 's/[a-z]*=//g' | awk -v release="$release" '{print release, $2, $3, $7, $8}' >> "$summary"
done

# Latency of each case by release
if [ -s "$summary" ]; then
  echo
  awk '{
      if (!($2 in seen)) { seen[$2] = 1; order[++cases] = $2; ahead[$2] = $3; expected[$2] = $5 }
      if (!($1 in known)) { known[$1] = 1; names[++count] = $1 }
      value[$1, $2] = $4
    }
    END {
      printf "%-22s %6s %9s", "case", "ahead", "expected"
      for (r = 1; r <= count; r++) printf " %6s", names[r]
      printf "\n"
      for (c = 1; c <= cases; c++) {
        printf "%-22s %6s %9s", order[c], ahead[order[c]], expected[order[c]]
        for (r = 1; r <= count; r++) printf " %6s", ((names[r], order[c]) in value) ? value[names[r], order[c]] : "-"
        printf "\n"
      }
    }' "$summary"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
