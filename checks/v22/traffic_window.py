#!/usr/bin/env python3
"""Traffic window of the workload run

The workload run configures the block over AHB and then starts traffic. The power check can be given the
start of traffic as [power] from_ns, so that the set-up does not dilute the average. The locked testbench
prints no mark for it, so this script copies the sources into a build folder, applies the bench patch and
tests/v22/window/traffic_window.patch there, runs the workload in Verilator on the release's RTL and reads
the marks that the patch prints.

RTL and the sign-off's gate-level run both simulate without delays, so their times agree. To show it, the
cycle-stamped lines of the run are compared with the sign-off's own log of the workload run, and the run's
end with its workload_ns figure. Any difference fails.
"""

import argparse
import json
import re
import shutil
import subprocess
import sys
import tomllib
from pathlib import Path

RELEASES = {
    "2.0": {"files": "rtl/v2/files.f", "period_ns": 1.25, "signoff": "build/signoff/dba2"},
    "2.1": {"files": "rtl/v21/files.f", "period_ns": 1.111, "signoff": "build/signoff/dba2_900"},
    "2.2": {"files": "rtl/v22/files.f", "period_ns": 1.25, "signoff": "build/signoff/dba2_low_power"},
}
COPIED = ["rtl", "tb", "model", "tests", "sim", "design.json"]
BENCH_PATCH = "eco/bench.patch"
WINDOW_PATCH = "tests/v22/window/traffic_window.patch"
KEPT_TABLES = {"[files]", "[platform]", "[[mode]]", "[[macro]]", "[[inserted]]"}
KEPT_KEYS = ("include", "design")
MARK = re.compile(r"^WINDOW (\w+) ([0-9.]+) cycle (\d+)$")
STAMPED = re.compile(r"^\d+: workload: ")
THREADS = 4


def log(message):
    print(f"traffic_window: {message}", flush=True)


def fail(message):
    print(f"traffic_window: FAIL {message}", flush=True)
    sys.exit(1)


def run(command, cwd, out, seconds):
    log(f"running {' '.join(map(str, command))} > {out}")
    try:
        with open(out, "w") as stream:
            done = subprocess.run(command, cwd=cwd, stdout=stream, stderr=subprocess.STDOUT, timeout=seconds)
    except FileNotFoundError:
        fail(f"{command[0]} is not installed")
    except subprocess.TimeoutExpired:
        fail(f"{command[0]} ran past {seconds} s, see {out}")
    return done.returncode


def read_list(path):
    return [line.strip() for line in Path(path).read_text().splitlines() if line.strip() and not line.startswith("#")]


def build_copy(root, source, files):
    """The sources with the bench patch and the window patch, and the bench's file list for the release."""
    if source.exists():
        shutil.rmtree(source)
    source.mkdir(parents=True)
    for name in COPIED:
        if (root / name).is_dir():
            shutil.copytree(root / name, source / name, ignore=shutil.ignore_patterns("__pycache__"))
        elif (root / name).is_file():
            shutil.copy2(root / name, source / name)
        else:
            fail(f"{root / name} is missing")

    # Apply the release's bench patch, then the marks
    for patch in (BENCH_PATCH, WINDOW_PATCH):
        if not (root / patch).is_file():
            fail(f"{patch} is missing")
        with open(root / patch) as stream:
            done = subprocess.run(["patch", "-p1", "-s", "--no-backup-if-mismatch", "-d", str(source)], stdin=stream,
                                  capture_output=True, text=True)
        if done.returncode != 0:
            fail(f"{patch} does not apply: {(done.stdout + done.stderr).strip()}")
        log(f"applied {patch}")

    # List the models, the release's RTL and the bench
    rtl = read_list(root / files)
    missing = [name for name in rtl if not (source / name).is_file()]
    if missing:
        fail(f"{files} names files that the copy lacks: {' '.join(missing)}")
    bench_list = read_list(source / "tb" / "files.f")
    models = [name for name in bench_list if name.startswith("sim/")]
    bench = [name for name in bench_list if name.startswith("tb/")]
    if not models or not bench:
        fail(f"tb/files.f has {len(models)} model and {len(bench)} bench files")
    return models + rtl + bench


def read_marks(log_path, period_ns):
    lines = Path(log_path).read_text().splitlines()
    period = next((re.search(r"core period ([0-9.]+) ns", line) for line in lines if "core period" in line), None)
    if not period or abs(float(period.group(1)) - period_ns) > 0.0005:
        fail(f"{log_path} is not a run at a core period of {period_ns} ns")
    last = [line for line in lines if not line.startswith("- ")]
    if not last or last[-1] != "BENCH PASS" or any(line.startswith("BENCH FAIL") for line in lines):
        fail(f"the workload run did not pass, its last line is {last[-1] if last else 'missing'!r}; see {log_path}")
    marks = {}
    for line in lines:
        if line.startswith("WINDOW"):
            found = MARK.match(line)
            if not found:
                fail(f"unparsed mark in {log_path}: {line}")
            marks[found.group(1)] = (float(found.group(2)), int(found.group(3)))
    for name in ("traffic_start_ns", "traffic_end_ns", "end_ns"):
        if name not in marks:
            fail(f"{log_path} has no {name} mark: is the window patch applied?")
    return marks, [line for line in lines if STAMPED.match(line)]


def compare_signoff(folder, stamped, marks, period_ns):
    """Fail unless the sign-off's gate-level run printed the same cycle stamps and ended at the same time."""
    run_log = folder / "activity" / "run.log"
    report = folder / "report.json"
    for path in (run_log, report):
        if not path.is_file():
            fail(f"{path} is missing; give --no-compare to skip the comparison with the sign-off run")
    theirs = [line for line in run_log.read_text().splitlines() if STAMPED.match(line)]
    if not theirs:
        fail(f"{run_log} has no cycle-stamped workload lines")
    if theirs != stamped:
        first = next((index for index, pair in enumerate(zip(theirs, stamped)) if pair[0] != pair[1]),
                     min(len(theirs), len(stamped)))
        fail(f"line {first + 1} of the stamped lines differs from {run_log}: "
             f"{theirs[first] if first < len(theirs) else 'none'!r} there, "
             f"{stamped[first] if first < len(stamped) else 'none'!r} here")
    figures = json.loads(report.read_text()).get("figures", {})
    if "workload_ns" not in figures:
        fail(f"{report} has no workload_ns figure")
    end = marks["end_ns"][0]
    if abs(figures["workload_ns"] - end) > period_ns:
        fail(f"the run ends at {end} ns, the sign-off's workload_ns is {figures['workload_ns']}")
    log(f"{len(stamped)} stamped lines equal those of {run_log}; the run ends at {end:.3f} ns, "
        f"workload_ns {figures['workload_ns']}")


def kept_text(template):
    """The template's include and design keys and its files, platform, mode, macro and inserted tables."""
    lines = Path(template).read_text().splitlines()
    settings = tomllib.loads("\n".join(lines))
    if "power" in settings:
        fail(f"{template} has a [power] table of its own, which from_ns would have to join")
    top = []
    kept = []
    block = []
    keep = False
    comments = []
    for line in lines[1:]:
        if line.startswith("#"):
            comments.append(line)
            continue
        if line.startswith("["):
            if keep:
                kept += block
            block = comments + [line]
            keep = line.strip() in KEPT_TABLES
        elif block:
            block += comments + [line]
        elif line.split("=")[0].strip() in KEPT_KEYS:
            top += comments + [line]
        comments = []
    if keep:
        kept += block
    while kept and not kept[-1].strip():
        kept.pop()
    return settings, top + [""] + kept


def write_config(out, template, release, files, start):
    settings, kept = kept_text(template)
    lines = [
        f"# Generated by checks/v22/traffic_window.py from {template} and the workload run on {files}; "
        "edit the generator, not this file",
        f"# Release {release}'s power over the workload's traffic, from the end of its set-up over AHB",
        "",
        *kept,
        "",
        "# Start of traffic in the workload run, which the sign-off's run reaches at the same time",
        "[power]",
        f"from_ns = {start:.3f}",
    ]
    text = "\n".join(lines) + "\n"

    # Check that the copied entries read back as they stand in the template
    written = tomllib.loads(text)
    for key in ("include", "design", "files", "platform", "mode", "macro", "inserted"):
        if written.get(key) != settings.get(key):
            fail(f"{key} of {out} differs from {template}")
    if set(written) != {"include", "design", "files", "platform", "mode", "macro", "inserted", "power"}:
        fail(f"{out} holds {sorted(written)}")
    Path(out).write_text(text)
    log(f"wrote {out} with from_ns = {start:.3f}")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--release", choices=sorted(RELEASES), required=True)
    parser.add_argument("--build", help="build folder; default build/v22-power/window-RELEASE")
    parser.add_argument("--signoff", help="sign-off output to compare with; default the release's")
    parser.add_argument("--log", help="read the marks of this workload log instead of building and running the bench")
    parser.add_argument("--no-compare", action="store_true", help="skip the comparison with the sign-off run")
    parser.add_argument("--config", help="write the traffic-window configuration here")
    parser.add_argument("--template", default="signoff/dba2.toml", help="configuration whose entries are copied")
    args = parser.parse_args()
    root = Path.cwd()
    if not (root / WINDOW_PATCH).is_file():
        fail(f"run from the project's root, {WINDOW_PATCH} is missing")
    release = RELEASES[args.release]
    build = Path(args.build or f"build/v22-power/window-{args.release}").absolute()
    source = build / "source"

    if args.log:
        workload_log = Path(args.log)
        if not workload_log.is_file():
            fail(f"{workload_log} is missing")
        log(f"release {args.release}: reading the marks of {workload_log}, built and run before")
    else:
        # Copy and patch the sources
        log(f"release {args.release}: {release['files']} at {release['period_ns']} ns in {build}")
        build.mkdir(parents=True, exist_ok=True)
        files = build_copy(root, source, release["files"])

        # Build the bench
        obj = build / "obj"
        command = ["verilator", "--binary", "--timing", "-j", str(THREADS), "--timescale", "1ns/1ps", "-Wno-fatal",
                   "-Wno-lint", "-Wno-style", "--top-module", "dba_tb", "-Mdir", str(obj), *files]
        if run(command, source, build / "build.log", 1800) != 0:
            fail(f"the bench did not build, see {build / 'build.log'}")

        # Run the workload as the sign-off does
        workload_log = build / "workload.log"
        command = [str(obj / "Vdba_tb"), "+test=workload", f"+period_ns={release['period_ns']}"]
        status = run(command, source, workload_log, 600)
        if status != 0:
            fail(f"the workload run exited with {status}, see {workload_log}")
    marks, stamped = read_marks(workload_log, release["period_ns"])
    for name, (time, cycle) in marks.items():
        log(f"{name} {time:.3f} at cycle {cycle}")

    # Compare with the sign-off's gate-level run
    if args.no_compare:
        log("not compared with a sign-off run (--no-compare)")
    else:
        compare_signoff(Path(args.signoff or release["signoff"]), stamped, marks, release["period_ns"])

    start, end = marks["traffic_start_ns"][0], marks["end_ns"][0]
    log(f"set-up {start:.3f} ns of {end:.3f} ns ({100 * start / end:.1f}%), traffic and finish {end - start:.3f} ns")
    if args.config:
        write_config(args.config, args.template, args.release, release["files"], start)


if __name__ == "__main__":
    main()
