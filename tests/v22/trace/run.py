#!/usr/bin/env python3
"""Port traces of release 2.2 against release 2.1"""

import argparse
import fcntl
import hashlib
import json
import os
import re
import shutil
import signal
import subprocess
import sys
import threading
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
HERE = Path(__file__).resolve().parent
BUILD = ROOT / "build" / "v22-trace"
JOBS = 4
RUN_SECONDS = 1800

# Locked testbench runs of the short set, by their plusargs without the case root
SHORT_BENCH = [
    "+test=ahb",
    "+test=core_reset",
    "+test=full_maps +fabric_period_ns=1.5",
    "+test=cases +cases=merge,alternate,overfill,drop_records",
]

# Verilator as tb/run.sh calls it, one compile job per build
VERILATOR = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
             "-j", "1"]

# Compile the locked testbench without optimization, because its largest C++ file takes over three minutes at
# Verilator's default -Os and its runs are short. The bridge testbench is optimized for the full set only,
# where its 80 runs of the fine sweep take six times longer without.
NO_OPTIMIZATION = ["-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"]

BRIDGE_BENCH = ["tests/v21/bridge/dba_bridge_pkg.sv", "tests/v21/bridge/dba_regs_model.sv",
                "tests/v21/bridge/dba_bridge_harness.sv", "tests/v21/bridge/dba_bridge_tb.sv"]
TRANSFERS = re.compile(r"^(map\d|req\d|ahb_read|ahb_write|reg_read|reg_write)$")


class Failure(Exception):
    pass


def say(text):
    print(text, flush=True)


def read_list(path):
    return [line.strip() for line in Path(path).read_text().splitlines()
            if line.strip() and not line.strip().startswith("#")]


def run_tool(command, log, cwd=ROOT):
    with open(log, "w") as output:
        return subprocess.run(command, cwd=cwd, stdout=output, stderr=subprocess.STDOUT).returncode


def without_case_root(plusargs):
    return re.sub(r" \+case_root=\S+", "", plusargs)


# Source copies

def prepare_side(name, file_list, patch):
    """Copy the sources as make v22-source does, with the bench patch and an optional planted fault."""
    side = BUILD / name
    source = side / "source"
    shutil.rmtree(source, ignore_errors=True)
    source.mkdir(parents=True)
    for entry in ["rtl", "tb", "model", "tests", "sim", "design.json"]:
        if (ROOT / entry).is_dir():
            shutil.copytree(ROOT / entry, source / entry)
        else:
            shutil.copy2(ROOT / entry, source / entry)
    patches = [ROOT / "eco" / "bench.patch"] + ([patch] if patch else [])
    for each in patches:
        with open(each) as text:
            result = subprocess.run(["patch", "-p1", "-s", "--no-backup-if-mismatch", "-F", "0", "-d", str(source)],
                                    stdin=text, capture_output=True, text=True)
        if result.returncode != 0:
            raise Failure(f"{name}: {each.relative_to(ROOT)} does not apply: {result.stdout.strip()} {result.stderr.strip()}")

    # Refuse a planted fault in a file that the release does not compile
    if patch:
        rtl = set(read_list(ROOT / file_list))
        touched = re.findall(r"^\+\+\+ b/(\S+)", patch.read_text(), re.M)
        if not touched or any(path not in rtl for path in touched):
            raise Failure(f"{name}: {patch.name} patches {touched}, not all in {file_list}")

    design = side / "design.json"
    result = subprocess.run([sys.executable, "flow/v2/source.py", "--source", str(source), "--files", file_list,
                             "--config", "flow/v22.mk", "--out", str(design)], cwd=ROOT, capture_output=True, text=True)
    if result.returncode != 0:
        raise Failure(f"{name}: flow/v2/source.py failed: {result.stdout.strip()} {result.stderr.strip()}")
    return side


def bench_runs(side):
    """The locked testbench's runs as the side's design description lists them, and the core period."""
    plusargs = json.loads((side / "design.json").read_text())["bench"]["plusargs"]
    script = (side / "source" / "tb" / "run.sh").read_text()
    period = re.search(r"^period_ns=(\S+)$", script, re.M)
    listed = re.search(r"^runs=\(\n(.*?)\n\)", script, re.M | re.S)
    if not period or not listed:
        raise Failure(f"{side.name}: no period_ns or runs list in tb/run.sh")
    script_runs = [line.strip().strip('"') for line in listed.group(1).splitlines()]
    if script_runs != [without_case_root(plusarg) for plusarg in plusargs]:
        raise Failure(f"{side.name}: tb/run.sh lists {len(script_runs)} runs that differ from design.json's {len(plusargs)}")
    return plusargs, period.group(1)


def bridge_runs(mode):
    """The bridge testbench's runs, taken from the part of its script that picks them."""
    script = (ROOT / "tests" / "v21" / "bridge" / "run.sh").read_text()
    part = re.search(r"^# Pick the clock pairs.*?(?=^# Build once)", script, re.M | re.S)
    if not part:
        raise Failure("tests/v21/bridge/run.sh: no clock pair section")
    program = (f"mode={mode}\n{part.group(0)}\n"
               'for pair in "${pairs[@]}"; do for test in "${tests[@]}"; do echo "$test $pair"; done; done\n'
               'echo "settings $settings"\n')
    result = subprocess.run(["bash", "-c", program], capture_output=True, text=True)
    lines = result.stdout.splitlines()
    if result.returncode != 0 or len(lines) < 2 or not lines[-1].startswith("settings "):
        raise Failure(f"tests/v21/bridge/run.sh: cannot read the {mode} runs: {result.stderr.strip()}")
    settings = lines[-1].split()[1:]
    runs = []
    for line in lines[:-1]:
        test, core, fabric = line.split()
        runs.append((f"{test}-{core}-{fabric}",
                     [f"+test={test}", f"+core_period_ns={core}", f"+fabric_period_ns={fabric}"] + settings))
    return runs


# Builds

def build(side, kind, optimize, files, top):
    """Build one testbench with the monitor, unless an identical build is already there."""
    directory = side / f"verilator-{kind}-{'optimized' if optimize else 'plain'}"
    command = VERILATOR + ([] if optimize else NO_OPTIMIZATION)
    stamp = directory / "inputs.sha256"
    digest = hashlib.sha256(" ".join(command + [top]).encode())
    for path in files:
        digest.update(str(path).encode())
        digest.update(Path(path).read_bytes())
    binary = directory / f"V{top}"
    if binary.is_file() and stamp.is_file() and stamp.read_text() == digest.hexdigest():
        return f"{side.name} {kind}: unchanged, kept"
    shutil.rmtree(directory, ignore_errors=True)
    directory.mkdir(parents=True)
    listing = directory / "files.f"
    listing.write_text("".join(f"{path}\n" for path in files))
    start = time.time()
    log = directory / "build.log"
    status = run_tool(command + ["--top-module", top, "-Mdir", str(directory), "-f", str(listing)], log)
    if status != 0 or not binary.is_file():
        tail = "\n".join(log.read_text(errors="replace").splitlines()[-15:])
        raise Failure(f"{side.name} {kind}: Verilator failed, see {log}\n{tail}")
    stamp.write_text(digest.hexdigest())
    return f"{side.name} {kind}: built in {time.time() - start:.0f} s"


def binary(side, kind, optimize):
    top = "dba_tb" if kind == "tb" else "dba_bridge_tb"
    return side / f"verilator-{kind}-{'optimized' if optimize else 'plain'}" / f"V{top}"


def bench_files(side):
    source = side / "source"
    return [source / name for name in read_list(source / "tb" / "files.f")] + \
        [HERE / "dba_trace_ahb.sv", HERE / "dba_trace_top.sv"]


def bridge_files(side):
    source = side / "source"
    design = [name for name in read_list(source / "tb" / "files.f") if not name.startswith("tb/")]
    return [source / name for name in design + BRIDGE_BENCH] + \
        [HERE / "dba_trace_ahb.sv", HERE / "dba_trace_bridge.sv"]


# Runs

def simulate(side, kind, executable, name, plusargs, reference=None):
    """Run one side into its log. Given the other side's trace, stop at the first line that differs from it."""
    log = side / "logs" / kind / f"{name}.log"
    log.parent.mkdir(parents=True, exist_ok=True)
    result = {"side": side.name, "log": log, "trace": [], "verdict": "no BENCH line", "difference": None,
              "timed_out": False}
    start = time.time()
    process = subprocess.Popen([str(executable)] + plusargs, cwd=ROOT, stdout=subprocess.PIPE,
                               stderr=subprocess.STDOUT, text=True, errors="replace", start_new_session=True)

    # Stop the run's own process group, so that nothing it started keeps the pipe open
    def stop():
        try:
            os.killpg(process.pid, signal.SIGKILL)
        except ProcessLookupError:
            pass

    # Kill a run that hangs
    def expire():
        result["timed_out"] = True
        stop()

    timer = threading.Timer(RUN_SECONDS, expire)
    timer.start()
    trace = result["trace"]
    with open(log, "w") as output:
        for line in process.stdout:
            output.write(line)
            line = line.rstrip("\n")
            if line.startswith("TRACE "):
                if reference is not None and result["difference"] is None:
                    expected = reference[len(trace)] if len(trace) < len(reference) else "(end of trace)"
                    if line != expected:
                        result["difference"] = len(trace)
                        stop()
                trace.append(line)
            elif line.startswith("BENCH "):
                result["verdict"] = line
    result["status"] = process.wait()
    timer.cancel()
    result["seconds"] = time.time() - start
    return result


def run_pair(sides, kind, name, executables, arguments):
    """Run the reference side, then the other side against its trace."""
    first = simulate(sides[0], kind, executables[0], name, arguments[0])
    if faulty(first):
        return [first, None]
    return [first, simulate(sides[1], kind, executables[1], name, arguments[1], reference=first["trace"])]


def faulty(result):
    """Why a side's run cannot be compared, or None."""
    if result["timed_out"]:
        return f"{result['side']}: timed out after {RUN_SECONDS} s, see {result['log']}"
    if result["status"] != 0:
        return f"{result['side']}: crashed (exit {result['status']}), see {result['log']}"
    kinds = [line.split()[1] for line in result["trace"]]
    if "core_end" not in kinds or "ahb_end" not in kinds:
        return f"{result['side']}: trace has no end line, see {result['log']}"
    if not any(TRANSFERS.match(kind) for kind in kinds):
        return f"{result['side']}: empty trace, see {result['log']}"
    return None


def judge(results):
    """Compare the two traces of one run: returns the verdict and the kind of failure, or None."""
    first, second = results
    if faulty(first):
        return faulty(first), "broken"

    # Report the first line that differs, whatever became of the run after it
    if second["difference"] is not None:
        index = second["difference"]
        expected = first["trace"][index] if index < len(first["trace"]) else "(end of trace)"
        text = (f"differs at trace line {index + 1}:\n    {first['side']}: {expected}\n"
                f"    {second['side']}: {second['trace'][index]}")
        if index:
            text += f"\n    last equal: {first['trace'][index - 1]}"
        return text, "differs"
    if faulty(second):
        return faulty(second), "broken"
    if len(second["trace"]) != len(first["trace"]):
        return (f"differs: {second['side']} ends after {len(second['trace'])} of {len(first['trace'])} trace lines, "
                f"before {first['trace'][len(second['trace'])]}"), "differs"
    if first["verdict"] != second["verdict"]:
        return f"differs: the bench says '{first['verdict']}' against '{second['verdict']}'", "differs"

    kinds = [line.split()[1] for line in first["trace"]]
    transfers = sum(1 for kind in kinds if TRANSFERS.match(kind))
    return f"{transfers} transfers in {len(first['trace'])} trace lines equal, {first['verdict']}", None


def main():
    parser = argparse.ArgumentParser(description="Compare the port traces of release 2.2's RTL with release 2.1's "
                                     "on every run of the locked testbench and the bridge testbench.")
    parser.add_argument("--planted", action="store_true",
                        help="compare release 2.1 with release 2.2 carrying gate_misses_load.patch, "
                             "and pass only if a trace differs")
    args = parser.parse_args()
    short = os.environ.get("SHORT", "0") == "1"
    mode = "short" if short else "full"
    started = time.time()

    patch = HERE / "gate_misses_load.patch" if args.planted else None
    second = "planted" if args.planted else "v22"
    sides = ["v21", second]
    say(f"trace comparison, {mode} set, release 2.1 against {'release 2.2 with the planted fault' if patch else 'release 2.2'}")

    # Wait for another comparison, which would share the release 2.1 side
    BUILD.mkdir(parents=True, exist_ok=True)
    lock = open(BUILD / "lock", "w")
    try:
        fcntl.flock(lock, fcntl.LOCK_EX | fcntl.LOCK_NB)
    except BlockingIOError:
        say(f"waiting for another comparison in {BUILD}")
        fcntl.flock(lock, fcntl.LOCK_EX)

    try:
        if shutil.which("verilator") is None:
            raise Failure("verilator is not on PATH")
        for file_list in ["rtl/v21/files.f", "rtl/v22/files.f"]:
            if not (ROOT / file_list).is_file():
                raise Failure(f"{file_list} is missing")

        # Take release 2.1 as committed, since release 2.2 shares most of its files
        v21_files = read_list(ROOT / "rtl/v21/files.f")
        v22_files = read_list(ROOT / "rtl/v22/files.f")
        changed = subprocess.run(["git", "status", "--porcelain", "--"] + v21_files + ["rtl/v21/files.f"],
                                 cwd=ROOT, capture_output=True, text=True)
        if changed.returncode != 0 or changed.stdout.strip():
            raise Failure(f"release 2.1's files differ from the last commit or git failed: "
                          f"{changed.stdout.strip()} {changed.stderr.strip()}")
        say(f"release 2.2 lists {len(v22_files)} files, {len(set(v22_files) - set(v21_files))} of them "
            f"not in release 2.1's {len(v21_files)}")

        # Copy and patch the sources of each side
        paths = {"v21": prepare_side("v21", "rtl/v21/files.f", None),
                 second: prepare_side(second, "rtl/v22/files.f", patch)}
        say(f"sources copied to {BUILD}/{{{','.join(sides)}}}/source")

        # List the runs and check that both sides list the same
        plusargs = {}
        periods = set()
        for side in sides:
            plusargs[side], period = bench_runs(paths[side])
            periods.add(period)
        listed = [without_case_root(entry) for entry in plusargs["v21"]]
        if [without_case_root(entry) for entry in plusargs[second]] != listed or len(periods) != 1:
            raise Failure("the two copies list different testbench runs")
        chosen = [entry for entry in listed if not short or entry in SHORT_BENCH]
        if short and len(chosen) != len(SHORT_BENCH):
            raise Failure(f"the short set names runs that design.json lacks: {sorted(set(SHORT_BENCH) - set(listed))}")
        bridge = bridge_runs(mode)
        runs = []
        for entry in chosen:
            name = entry.replace("+", "").replace(" ", "_").replace("=", "-").replace(",", ".")
            index = listed.index(entry)
            runs.append(("tb", name, {side: plusargs[side][index].split() + [f"+period_ns={period}"] for side in sides}))
        for name, arguments in bridge:
            runs.append(("bridge", name, {side: arguments for side in sides}))

        # Turn off the RTL's own gate assertions for the planted fault, which would otherwise stop the run
        # before the missed load reaches a port
        if patch:
            for _, _, arguments in runs:
                for side in sides:
                    arguments[side] = arguments[side] + ["+verilator+noassert"]
        say(f"{len(chosen)} of {len(listed)} locked testbench runs at +period_ns={period}, "
            f"{len(bridge)} bridge testbench runs, {JOBS} jobs at a time")

        # Build both testbenches for both sides, one compile job each
        with ThreadPoolExecutor(max_workers=JOBS) as pool:
            builds = [pool.submit(build, paths[side], "tb", False, bench_files(paths[side]), "dba_tb")
                      for side in sides]
            builds += [pool.submit(build, paths[side], "bridge", not short, bridge_files(paths[side]), "dba_bridge_tb")
                       for side in sides]
            for job in builds:
                say(job.result())
        say(f"builds done at {time.time() - started:.0f} s")
    except Failure as problem:
        say(f"FAIL: {problem}")
        say("0 passed, 1 failed")
        return 1

    # Run the pairs, and judge each run in list order as its pair ends
    for side in sides:
        shutil.rmtree(paths[side] / "logs", ignore_errors=True)
    optimized = {"tb": False, "bridge": not short}
    outcomes = {}
    with ThreadPoolExecutor(max_workers=JOBS) as pool:
        jobs = [pool.submit(run_pair, [paths[side] for side in sides], kind, name,
                            [binary(paths[side], kind, optimized[kind]) for side in sides],
                            [arguments[side] for side in sides])
                for kind, name, arguments in runs]
        for number, ((kind, name, _), job) in enumerate(zip(runs, jobs), 1):
            results = job.result()
            verdict, problem = judge(results)
            outcomes[(kind, name)] = problem
            seconds = " + ".join(f"{result['seconds']:.1f}" for result in results if result)
            say(f"[{number}/{len(runs)}] {'PASS' if problem is None else 'FAIL'} {kind} {name} ({seconds} s): {verdict}")

    # Count the verdicts against the list
    failures = [key for key, problem in outcomes.items() if problem is not None]
    differing = [key for key, problem in outcomes.items() if problem == "differs"]
    broken = [key for key, problem in outcomes.items() if problem == "broken"]
    complete = len(outcomes) == len(runs)
    say(f"total {time.time() - started:.0f} s, logs in {BUILD}/{{{','.join(sides)}}}/logs")
    if not complete:
        say(f"FAIL: {len(outcomes)} verdicts for {len(runs)} listed runs")
        say("0 passed, 1 failed")
        return 1
    if args.planted:
        caught = bool(differing) and not broken
        say(f"planted fault {'caught' if caught else 'NOT caught'}: {len(differing)} of {len(runs)} runs differ, "
            f"{len(broken)} could not be compared")
        say(f"{int(caught)} passed, {int(not caught)} failed")
        return 0 if caught else 1
    say(f"{len(runs) - len(failures)} passed, {len(failures)} failed")
    return 0 if not failures else 1


if __name__ == "__main__":
    sys.exit(main())
