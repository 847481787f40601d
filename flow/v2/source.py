#!/usr/bin/env python3
"""Release 2.0 design description"""

import argparse
import json
import re
import sys
from pathlib import Path


def read_list(path):
    return [line.strip() for line in Path(path).read_text().splitlines() if line.strip() and not line.startswith("#")]


def main():
    parser = argparse.ArgumentParser(description="Point a design description and the bench's file list at the release 2.0 copy.")
    parser.add_argument("--source", required=True, help="the patched copy of the sources")
    parser.add_argument("--files", required=True, help="release 2.0's RTL file list, paths from the copy's root")
    parser.add_argument("--config", required=True, help="the make file of the release 2.0 flow")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    source = Path(args.source)
    rtl = read_list(args.files)

    # Refuse a list that names a file the copy lacks
    missing = [name for name in rtl if not (source / name).is_file()]
    if missing:
        sys.exit(f"v2_source: {args.files} names files that the copy lacks: {' '.join(missing)}")

    # Rewrite the bench's list: models first, then the RTL, then the bench, as the release 1.x list has them
    bench_list = source / "tb" / "files.f"
    old = read_list(bench_list)
    models = [name for name in old if name.startswith("sim/")]
    bench = [name for name in old if name.startswith("tb/")]
    others = [name for name in old if name not in models + bench and not name.startswith("rtl/")]
    if not models or not bench or others:
        sys.exit(f"v2_source: {bench_list} has {len(models)} model and {len(bench)} bench files, and unplaced {others}")
    bench_list.write_text("\n".join(models + rtl + bench) + "\n")
    print(f"v2_source: {bench_list} lists {len(models)} models, {len(rtl)} RTL files and {len(bench)} bench files")

    # Give the description the new RTL, and the bench, cases and models of the copy
    design = json.loads((source / "design.json").read_text())
    prefix = source.as_posix().rstrip("/") + "/"
    design["files"] = [prefix + name for name in rtl]
    bench_part = design["bench"]
    bench_part["files"] = [prefix + name for name in bench_part["files"]]
    bench_part["data"] = [prefix + name for name in bench_part["data"]]
    bench_part["plusargs"] = [re.sub(r"^\+test=cases ", f"+test=cases +case_root={prefix}tests/cases ", plusarg)
                              for plusarg in bench_part["plusargs"]]
    design["flow"]["config"] = args.config
    text = json.dumps(design, indent=2) + "\n"
    stale = re.findall(r'"(?:rtl|tb|tests|sim)/[^"]*"', text)
    if stale:
        sys.exit(f"v2_source: paths outside the copy remain: {stale[:4]}")
    Path(args.out).write_text(text)
    print(f"v2_source: wrote {args.out} with {len(rtl)} RTL files")


if __name__ == "__main__":
    main()
