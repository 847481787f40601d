#!/usr/bin/env python3
"""Equivalence of a placed netlist with the RTL"""

import argparse
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

TOP = "dba_top"
CLOCKS = ["core_clk", "fabric_clk"]
SCAN_OUTPUT = "scan_out"


def liberty_files(vts):
    directory = Path(os.environ["FLOW_HOME"]).resolve() / "platforms" / "asap7" / "lib" / "NLDM"
    files = []
    for vt in vts:
        files += [directory / f"asap7sc7p5t_{group}_{vt}_SS_nldm_211120.lib.gz" for group in ("AO", "OA", "SIMPLE")]
        files.append(directory / f"asap7sc7p5t_INVBUF_{vt}_SS_nldm_220122.lib.gz")
        files.append(directory / f"asap7sc7p5t_SEQ_{vt}_SS_nldm_220123.lib")
    files += [directory / "fakeregfile_128x64.lib", directory / "fakeram_256x64.lib"]
    for path in files:
        if not path.exists():
            sys.exit(f"equivalence: missing {path}")
    return [str(path) for path in files]


def without_scan_output(source, target):
    """Copy a netlist with the scan output taken off the port list, kept as a wire."""
    text = source.read_text()
    header = re.search(r"module\s+%s\s*\((.*?)\);" % TOP, text, re.S)
    if not header:
        sys.exit(f"equivalence: no module {TOP} in {source}")
    ports = [port.strip() for port in header.group(1).split(",")]
    if SCAN_OUTPUT not in ports:
        sys.exit(f"equivalence: {source} has no port {SCAN_OUTPUT}")
    ports.remove(SCAN_OUTPUT)
    text = text[:header.start(1)] + ", ".join(ports) + text[header.end(1):]
    text, count = re.subn(r"^(\s*)output(\s+\[\d+:\d+\]\s+%s\s*;)" % SCAN_OUTPUT, r"\1wire\2", text, flags=re.M)
    if count != 1:
        sys.exit(f"equivalence: found {count} declarations of {SCAN_OUTPUT}")
    target.write_text(text)


def main():
    parser = argparse.ArgumentParser(description="Prove a placed netlist equal to the RTL in functional mode.")
    parser.add_argument("--work", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stages", required=True)
    parser.add_argument("--threads", default="8")
    parser.add_argument("--wall", default="3600")
    parser.add_argument("--vts", nargs="+", default=["LVT", "RVT"], choices=["LVT", "RVT", "SLVT"],
                        help="threshold voltages whose cells the netlist may use")
    parser.add_argument("rtl", nargs="+")
    args = parser.parse_args()

    # Work in the real folder, with the inputs one folder below
    work = Path(args.work).resolve()
    inputs = work / "in"
    if work.exists():
        shutil.rmtree(work)
    inputs.mkdir(parents=True)
    libraries = liberty_files(args.vts)

    # Write the reference without the scan outputs
    print("equivalence: writing the reference", flush=True)
    command = ["gatesyn", "ref", "--top", TOP, "--remove-port", SCAN_OUTPUT, "-o", str(inputs / "ref.v"),
               "--findings", str(work / "findings.txt")]
    for library in libraries:
        command += ["--lib", library]
    command += [str(Path(path).resolve()) for path in args.rtl]
    subprocess.run(command, check=True)
    findings = (work / "findings.txt").read_text() if (work / "findings.txt").exists() else ""
    dont_care = any(re.match(r"^(x|undriven|full_case|parallel_case)\b", line) for line in findings.splitlines())

    # Copy the netlist and the synthesis stages
    without_scan_output(Path(args.netlist), inputs / "net.v")
    shutil.copytree(Path(args.stages).resolve(), inputs / "stages")

    # Write the job: functional mode, scan shift held off
    job = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{TOP}'",
        f"verilog_design2_top: '{TOP}'",
        "liberty_files: [" + ", ".join(f"'{path}'" for path in libraries) + "]",
        "mode: replace",
        f"golden_x: {'dont_care' if dont_care else 'free'}",
        "coarse_cells: true",
        "clock: [" + ", ".join(f"'{clock}'" for clock in CLOCKS) + "]",
        "control_rule: off",
        "constants: {scan_en: 0}",
        "hints: ['in/stages']",
        f"threads: {args.threads}",
        f"budget_wall_s: {args.wall}",
        "report_json: report.json",
        "log_file: eqcheck.log",
    ]
    (work / "job.yaml").write_text("\n".join(job) + "\n")

    # Prove; only exit 0 is a pass
    print(f"equivalence: eqcheck --config {work / 'job.yaml'}", flush=True)
    result = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=work)
    verdict = {0: "equivalent", 1: "NOT equivalent", 2: "no answer", 3: "netlist refused", 4: "job refused", 5: "could not run"}
    print(f"equivalence: {verdict.get(result.returncode, 'exit %d' % result.returncode)}")
    sys.exit(0 if result.returncode == 0 else 1)


if __name__ == "__main__":
    main()
