#!/usr/bin/env bash
# Release 2.2 control mutants in the merge unit

set -u
cd "$(dirname "$0")/../../.."
here=tests/v22/mutants
tree=${TREE:-$(pwd)}
build=${BUILD:-build/v22-mutants}
short=${SHORT:-0}
jobs=4
run_seconds=900
started=$(date +%s)
variants=(rtl s2_gate_always_open drain_done_ignores_record record_in_drain)
short_runs=("+test=closes" "+test=core_reset")
planted_run="+test=closes"

fail() {
  echo "FAIL: $*"
  echo "0 passed, 1 failed"
  exit 1
}

case "$build" in
  build/v22-mutants | build/v22-mutants/*) ;;
  *) fail "BUILD must be build/v22-mutants or a folder below it, not $build" ;;
esac
for file in dba_s2_gate_check.sv dba_port_trace.sv s2_gate_always_open.patch drain_done_ignores_record.patch \
    record_in_drain.patch; do
  [ -f "$here/$file" ] || fail "$here/$file is missing"
done
echo "sources from $tree, build in $build"

# Copy the sources as make v22-source does
mkdir -p "$build"
rm -rf "$build/source"
mkdir -p "$build/source"
for entry in rtl tb model tests sim design.json; do
  cp -r "$tree/$entry" "$build/source/" || fail "cannot copy $tree/$entry"
done
patch -p1 -s --no-backup-if-mismatch -F 0 -d "$build/source" < "$tree/eco/bench.patch" \
  || fail "eco/bench.patch does not apply"
python3 "$tree/flow/v2/source.py" --source "$build/source" --files rtl/v22/files.f --config flow/v22.mk \
  --out "$build/design.json" || fail "flow/v2/source.py failed"
merge=rtl/v22/dba_merge.sv
[ "$(grep -cx "$merge" "$build/source/tb/files.f")" = 1 ] || fail "the bench's file list names $merge not exactly once"

# List the runs of the design description, and the core period of the testbench's script
mapfile -t runs < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' \
  "$build/design.json")
period=$(sed -n 's/^period_ns=\([0-9.]*\)$/\1/p' "$build/source/tb/run.sh")
[ "${#runs[@]}" -gt 0 ] || fail "design.json lists no testbench runs"
[ -n "$period" ] || fail "no period_ns in tb/run.sh"
if [ "$short" = 1 ]; then
  chosen=()
  for run in "${runs[@]}"; do
    for wanted in "${short_runs[@]}"; do
      [ "$run" = "$wanted" ] && chosen+=("$run")
    done
  done
  [ "${#chosen[@]}" = "${#short_runs[@]}" ] || fail "design.json lacks a run of the short set: ${short_runs[*]}"
  runs=("${chosen[@]}")
fi
printf '%s\n' "${runs[@]}" | grep -qx -- "$planted_run" || fail "design.json lacks the run $planted_run"
echo "${#runs[@]} runs at +period_ns=$period for the RTL and each mutant, and $planted_run twice for the planted fault"

# Apply each mutant to its own copy of the merge unit, and list the files with both monitors
for variant in "${variants[@]}"; do
  directory=$build/$variant
  mkdir -p "$directory"
  rm -rf "$directory/rtl" "$directory/logs"
  mkdir -p "$directory/logs"
  unit=$build/source/$merge
  if [ "$variant" != rtl ]; then
    mkdir -p "$directory/rtl/v22"
    cp "$build/source/$merge" "$directory/$merge"
    patch -p1 -s --no-backup-if-mismatch -F 0 -d "$directory" < "$here/$variant.patch" \
      || fail "$variant.patch does not apply to $merge"
    unit=$directory/$merge
  fi
  {
    grep -v '^tb/' "$build/source/tb/files.f" | sed -e "s|^|$build/source/|" -e "s|^$build/source/$merge\$|$unit|"
    echo "$here/dba_s2_gate_check.sv"
    echo "$here/dba_port_trace.sv"
    grep '^tb/' "$build/source/tb/files.f" | sed -e "s|^|$build/source/|"
  } > "$directory/files.f.new"
done

# Build the four testbenches side by side, one compile job each and without C++ optimization
# The largest generated file takes over three minutes at Verilator's default level, and the runs are short.
build_variant() {
  local directory=$build/$1
  local command=(verilator --binary --timing -j 1 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style
    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" --top-module dba_tb -Mdir "$directory/obj"
    -f "$directory/files.f")
  local stamp
  mv "$directory/files.f.new" "$directory/files.f"
  stamp=$( (echo "${command[*]}"; xargs cat < "$directory/files.f") | sha256sum | cut -d' ' -f1)
  if [ -x "$directory/obj/Vdba_tb" ] && [ "$(cat "$directory/inputs.sha256" 2>/dev/null)" = "$stamp" ]; then
    echo "$1: unchanged, kept"
    return 0
  fi
  rm -rf "$directory/obj" "$directory/inputs.sha256"
  local start
  start=$(date +%s)
  if ! "${command[@]}" > "$directory/build.log" 2>&1 || [ ! -x "$directory/obj/Vdba_tb" ]; then
    tail -n 15 "$directory/build.log"
    echo "$1: Verilator failed, see $directory/build.log"
    return 1
  fi
  echo "$stamp" > "$directory/inputs.sha256"
  echo "$1: built in $(($(date +%s) - start)) s"
}

echo "building"
pids=()
for variant in "${variants[@]}"; do
  build_variant "$variant" &
  pids+=($!)
done
built=1
for pid in "${pids[@]}"; do
  wait "$pid" || built=0
done
[ "$built" = 1 ] || fail "a build failed"

# Run every variant on every run, four at a time
# The mutants run without the RTL's assertions, as the sign-off's mutant builds have none.
run_name() {
  echo "$1" | sed -e 's/ +case_root=[^ ]*//' -e 's/+//g' -e 's/ /_/g' -e 's/=/-/g' -e 's/,/./g'
}

run_one() {
  local variant=$1
  local run=$2
  local suffix=$3
  shift 3
  local extra=("$@")
  local log
  log=$build/$variant/logs/$(run_name "$run")$suffix.log
  local start
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  timeout "$run_seconds" "$build/$variant/obj/Vdba_tb" $run +period_ns="$period" "${extra[@]}" > "$log" 2>&1
  echo $? > "$log.status"
  printf '  ran %-26s %-66s %6.1f s, exit %s\n' "$variant" "$(run_name "$run")$suffix" \
    "$(echo "$(date +%s.%N) - $start" | bc)" "$(cat "$log.status")"
}

echo "running"
queue=()
for run in "${runs[@]}"; do
  queue+=("rtl|$run|" "s2_gate_always_open|$run|" "drain_done_ignores_record|$run|")
done
queue+=("record_in_drain|$planted_run|.assert" "record_in_drain|$planted_run|")
for entry in "${queue[@]}"; do
  IFS='|' read -r variant run suffix <<< "$entry"
  extra=(+verilator+noassert)
  [ "$variant" = rtl ] || [ "$suffix" = .assert ] && extra=()
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    wait -n
  done
  run_one "$variant" "$run" "$suffix" "${extra[@]}" &
done
wait

# Judge the runs
bench_verdict() {
  local log=$1
  if [ "$(cat "$log.status")" != 0 ]; then
    echo "exit $(cat "$log.status")"
  elif grep -q '^%Error' "$log"; then
    echo "error line"
  elif grep -qx 'BENCH PASS' "$log" && ! grep -q 'BENCH FAIL' "$log"; then
    echo "BENCH PASS"
  else
    echo "no BENCH PASS"
  fi
}

trace() {
  grep -E '^(PORTS|DRAIN) ' "$1"
}

# Sum the cycles in which the drain_done term decides, over the four channels
records_at_end() {
  sed -n 's/^DRAINS .* \([0-9]*\) of them at the end of the list$/\1/p' "$1" | awk '{ sum += $1 } END { print sum + 0 }'
}

records_in_drain() {
  sed -n 's/^DRAINS .* \([0-9]*\) cycles with a record in S2 in the drain.*$/\1/p' "$1" | awk '{ sum += $1 } END { print sum + 0 }'
}

rtl_passed=0
caught=0
equal_ports_102=0
bench_pass_102=0
equivalent=0
decided=0
problems=()
echo "results"
for run in "${runs[@]}"; do
  name=$(run_name "$run")
  reference=$build/rtl/logs/$name.log

  # Unmutated RTL: testbench, RTL assertions, four S2 gate checks and four drain counts
  verdict=$(bench_verdict "$reference")
  gates=$(grep -c '^S2GATE PASS ' "$reference")
  drains=$(grep -c '^DRAINS ' "$reference")
  in_drain=$(records_in_drain "$reference")
  at_end=$(records_at_end "$reference")
  decided=$((decided + at_end))
  if [ "$verdict" = "BENCH PASS" ] && [ "$gates" = 4 ] && ! grep -q '^S2GATE FAIL' "$reference" \
      && [ "$drains" = 4 ] && [ "$in_drain" = 0 ] && grep -q '^PORTS end ' "$reference" && ! grep -q '^MUTANT' "$reference"; then
    rtl_passed=$((rtl_passed + 1))
    result=PASS
  else
    result=FAIL
    problems+=("rtl $name: $verdict, $gates S2 gate checks passed, $drains drain counts, $in_drain records in S2 in the drain")
  fi
  printf '%-4s %-26s %-58s %s, S2 gate %s of 4, %s records in S2 in the drain\n' "$result" rtl "$name" "$verdict" \
    "$gates" "$in_drain"

  # Survivor 102: the S2 gate check of channel 1 must fail, and those of the other channels pass
  log=$build/s2_gate_always_open/logs/$name.log
  verdict=$(bench_verdict "$log")
  mutants=$(grep -c '^MUTANT s2_gate_always_open in .*g_channel\[1\]\.u_channel\.u_merge$' "$log")
  others=$(grep -cE '^S2GATE PASS .*g_channel\[[023]\]' "$log")
  failed=$(grep -cE '^S2GATE FAIL .*g_channel\[1\]\.u_channel\.u_merge\.u_s2_gate_check: [0-9]+ edges' "$log")
  ports="trace differs"
  if cmp -s <(trace "$reference") <(trace "$log"); then
    ports="trace equal"
    equal_ports_102=$((equal_ports_102 + 1))
  fi
  [ "$verdict" = "BENCH PASS" ] && bench_pass_102=$((bench_pass_102 + 1))
  if [ "$mutants" = 1 ] && [ "$others" = 3 ] && [ "$failed" = 1 ] && grep -q '^PORTS end ' "$log"; then
    caught=$((caught + 1))
    result=PASS
    summary=$(sed -n 's/^S2GATE FAIL .*g_channel\[1\][^:]*: \([0-9]* edges, .*\)$/\1/p' "$log")
  else
    result=FAIL
    summary="$mutants mutant lines, $others other channels passed, $failed channel 1 failures"
    problems+=("s2_gate_always_open $name: not caught ($summary)")
  fi
  printf '%-4s %-26s %-58s %s, %s, channel 1 %s\n' "$result" s2_gate_always_open "$name" "$verdict" "$ports" \
    "$summary"

  # Survivor 108: ports and drain_done equal to the unmutated RTL's in every cycle
  log=$build/drain_done_ignores_record/logs/$name.log
  verdict=$(bench_verdict "$log")
  mutants=$(grep -c '^MUTANT drain_done_ignores_record in .*g_channel\[1\]\.u_channel\.u_merge$' "$log")
  lines=$(trace "$log" | wc -l)
  result=FAIL
  if [ "$mutants" != 1 ]; then
    ports="$mutants mutant lines"
  elif ! grep -q '^PORTS end ' "$log"; then
    ports="the trace has no end line"
  elif ! cmp -s <(trace "$reference") <(trace "$log"); then
    ports="traces differ, first: $(diff <(trace "$reference") <(trace "$log") | grep -m 1 '^[<>]')"
  else
    equivalent=$((equivalent + 1))
    result=PASS
    ports="ports and drain_done equal over $lines lines"
  fi
  [ "$result" = PASS ] || problems+=("drain_done_ignores_record $name: $ports")
  printf '%-4s %-26s %-58s %s, %s\n' "$result" drain_done_ignores_record "$name" "$verdict" "$ports"
done

# The planted fault lets a record into S2 in channel 1's drain, which the RTL assertion and the drain count must see
log=$build/record_in_drain/logs/$(run_name "$planted_run")
if [ "$(cat "$log.assert.log.status")" != 0 ] \
    && grep -q 'Assertion failed in .*g_channel\[1\]\.u_channel\.u_merge: dba_merge: record in S2 during the drain' \
    "$log.assert.log"; then
  assertion_result=PASS
else
  assertion_result=FAIL
  problems+=("the RTL assertion did not stop the planted fault's run")
fi
echo "$assertion_result RTL assertion on the planted fault: $(grep -m 1 -o 'dba_merge: record in S2.*' "$log.assert.log")"
planted_records=$(records_in_drain "$log.log")
if grep -q '^MUTANT record_in_drain in .*g_channel\[1\]' "$log.log" && [ "$(grep -c '^DRAINS ' "$log.log")" = 4 ] \
    && [ "$planted_records" -gt 0 ]; then
  count_result=PASS
else
  count_result=FAIL
  problems+=("the drain count found no record in S2 in the drain of the planted fault")
fi
echo "$count_result drain count on the planted fault: $planted_records cycles with a record in S2 in the drain," \
  "$(records_at_end "$log.log") at the end of the list, $(bench_verdict "$log.log")"

# Plant one changed port value in a copy of the first run's trace, which the comparison must find
first=$build/rtl/logs/$(run_name "${runs[0]}").log
planted=$build/trace_planted.txt
trace "$first" | awk '/^PORTS core / && !done && NR > 10 { $4 = ($4 ~ /0$/ ? substr($4, 1, length($4) - 1) "1" : substr($4, 1, length($4) - 1) "0"); done = 1 } { print }' \
  > "$planted"
if [ "$(trace "$first" | wc -l)" -gt 10 ] && ! cmp -s <(trace "$first") "$planted" \
    && [ "$(diff <(trace "$first") "$planted" | grep -c '^[<>]')" = 2 ]; then
  planted_result=PASS
else
  planted_result=FAIL
  problems+=("the trace comparison did not find the planted change")
fi
echo "$planted_result trace comparison on a copy of $(run_name "${runs[0]}") with one changed core port value"

# Sum up
count=${#runs[@]}
echo "unmutated RTL: $rtl_passed of $count runs pass with the S2 gate check, the drain counts and the RTL assertions on"
echo "s2_gate_always_open (survivor 102): caught by the S2 gate check in $caught of $count runs;" \
  "testbench passes in $bench_pass_102, ports and drain_done equal to the RTL's in $equal_ports_102"
echo "drain_done_ignores_record (survivor 108): ports and drain_done equal in $equivalent of $count runs;" \
  "the mutated term decides in $decided cycles of the unmutated RTL"
for problem in "${problems[@]}"; do
  echo "  $problem"
done
passed=0
failed=0
for ok in "$([ "$rtl_passed" = "$count" ] && echo 1)" "$([ "$caught" = "$count" ] && echo 1)" \
    "$([ "$equivalent" = "$count" ] && [ "$decided" = 0 ] && echo 1)" "$([ "$planted_result" = PASS ] && echo 1)" \
    "$([ "$assertion_result" = PASS ] && echo 1)" "$([ "$count_result" = PASS ] && echo 1)"; do
  if [ "$ok" = 1 ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
done
echo "wall time $(($(date +%s) - started)) s"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
