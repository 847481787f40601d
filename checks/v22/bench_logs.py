#!/usr/bin/env python3
"""Testbench run logs with no error line, whatever their last line says

The locked run script judges a run by its last line, and the four-state simulator carries on after an RTL
assertion's $error, so a run can end with BENCH PASS after an assertion has fired. This reads every run log
of a testbench folder and fails on any error or failed assertion.
"""

import argparse
import re
import sys
from pathlib import Path

ERROR = re.compile(r"^\s*(%Error|%Fatal|ERROR|Error|FATAL|Fatal)\b|Assertion failed|assertion failed")


def main():
    parser = argparse.ArgumentParser(description="Fail on any error line in the testbench's run logs.")
    parser.add_argument("--logs", required=True, type=Path, help="the folder of run logs that tb/run.sh writes")
    parser.add_argument("--runs", required=True, type=int, help="how many run logs there must be")
    parser.add_argument("--plant", type=Path, help="write a copy of the logs with one error line added here, and read it")
    args = parser.parse_args()

    logs = sorted(path for path in args.logs.glob("*.log") if path.name != "build.log")
    if len(logs) != args.runs:
        print(f"bench_logs: FAIL, {len(logs)} run logs in {args.logs}, not {args.runs}")
        sys.exit(1)
    texts = {path.name: path.read_text(errors="replace") for path in logs}
    if args.plant:
        name = sorted(texts)[0]
        texts[name] += "ERROR: dba_ingress: planted line, a count loads while its gate is closed\nBENCH PASS\n"
        args.plant.mkdir(parents=True, exist_ok=True)
        for file_name, text in texts.items():
            (args.plant / file_name).write_text(text)
        print(f"bench_logs: planted an error line in {args.plant / name}")

    failed = 0
    for name, text in sorted(texts.items()):
        lines = [line for line in text.splitlines() if ERROR.search(line)]
        ended = [line for line in text.splitlines() if line.strip() and not line.startswith("- ")]
        if lines:
            failed += 1
            print(f"bench_logs: {name}: {len(lines)} error lines, the first: {lines[0].strip()}")
        elif not ended or ended[-1].strip() != "BENCH PASS":
            failed += 1
            print(f"bench_logs: {name}: does not end with BENCH PASS")
        else:
            print(f"bench_logs: {name}: no error line")
    if failed:
        print(f"bench_logs: FAIL, {failed} of {len(texts)} runs")
        sys.exit(1)
    print(f"bench_logs: PASS, {len(texts)} runs with no error line")


if __name__ == "__main__":
    main()
