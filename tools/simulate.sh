#!/bin/bash
# Gate-level simulation with the four-state simulator

set -euo pipefail
if [ $# -lt 3 ]; then
    echo "usage: tools/simulate.sh WORK_DIR TOP FILE_LIST [PLUSARGS]" >&2
    exit 2
fi
work=$1
top=$2
files=$3
shift 3
threads=${SIMULATION_THREADS:-4}

# Compile and run at once, from an unknown start, with no cell delays
cd "$work"
poppy --version
exec poppy sim -f "$files" --top "$top" --timescale 1ns/1ps -nospecify \
    --threads "$threads" --build-threads "$threads" "$@"
