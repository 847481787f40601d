#!/usr/bin/env python3
"""Metal stack cut to M7"""

import argparse
import os
import re
import shutil
import sys
from pathlib import Path

TOP_LAYER = "M7"


def lef_blocks(text):
    """Split a LEF file into top-level statements: (kind, name, text)."""
    blocks = []
    pattern = re.compile(r"^(LAYER|VIA|VIARULE|NONDEFAULTRULE|SITE|MACRO)\s+(\S+)[^\n]*\n", re.M)
    position = 0
    while True:
        match = pattern.search(text, position)
        if not match:
            blocks.append(("text", None, text[position:]))
            return blocks
        blocks.append(("text", None, text[position:match.start()]))
        end = re.compile(r"^\s*END\s+%s\s*$" % re.escape(match.group(2)), re.M).search(text, match.end())
        if not end:
            sys.exit(f"reduce_stack: no END for {match.group(1)} {match.group(2)}")
        blocks.append((match.group(1), match.group(2), text[match.start():end.end()]))
        position = end.end()


def named_layers(body):
    return set(re.findall(r"^\s*LAYER\s+(\S+)\s*;", body, re.M))


def reduce_lef(source, target, removed):
    blocks = lef_blocks(source.read_text())
    layers = [name for kind, name, _ in blocks if kind == "LAYER"]
    if TOP_LAYER not in layers:
        sys.exit(f"reduce_stack: {source} has no layer {TOP_LAYER}")
    dropped = set(layers[layers.index(TOP_LAYER) + 1:])
    output = []
    for kind, name, body in blocks:
        if kind == "LAYER" and name in dropped:
            removed.append(f"LEF layer {name}")
            continue
        if kind in ("VIA", "VIARULE") and named_layers(body) & dropped:
            removed.append(f"LEF {kind.lower()} {name}")
            continue
        if kind == "NONDEFAULTRULE" and named_layers(body) & dropped:
            sys.exit(f"reduce_stack: non-default rule {name} names {sorted(named_layers(body) & dropped)}")
        output.append(body)
    text = "".join(output)
    for layer in sorted(dropped):
        if re.search(r"\b%s\b" % re.escape(layer), text):
            sys.exit(f"reduce_stack: {layer} is still named in the reduced LEF")
    target.write_text(text)
    return dropped


def reduce_lines(source, target, dropped, pattern, label, removed):
    kept = []
    for line in source.read_text().splitlines(keepends=True):
        match = re.search(pattern, line)
        if match and match.group(1) in dropped:
            removed.append(f"{label} {line.strip()}")
            continue
        kept.append(line)
    target.write_text("".join(kept))


def main():
    parser = argparse.ArgumentParser(description="Write the kit's technology set-up without the layers above M7.")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"))
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    platform = Path(args.platform)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    removed = []

    # Reduce the technology LEF
    print(f"reduce_stack: reading {platform}")
    dropped = reduce_lef(platform / "lef" / "asap7_tech_1x_201209.lef", out / "asap7_tech_m7.lef", removed)

    # Reduce tracks and layer resistance
    reduce_lines(platform / "openRoad" / "make_tracks.tcl", out / "make_tracks.tcl", dropped,
                 r"^\s*make_tracks\s+(\S+)", "tracks:", removed)
    reduce_lines(platform / "setRC.tcl", out / "setRC.tcl", dropped,
                 r"^\s*set_layer_rc\s+-(?:layer|via)\s+(\S+)", "RC:", removed)

    # Copy the extraction rules unchanged
    # Their tables for metals above M7 are never used on this stack, and dropping them lowered the
    # extracted capacitance of a test block by about 0.2%, which would loosen timing.
    shutil.copyfile(platform / "rcx_patterns.rules", out / "rcx_patterns.rules")
    print("reduce_stack: kept the extraction rules unchanged")

    for line in removed:
        print(f"reduce_stack: removed {line}")
    print(f"reduce_stack: wrote {out}")


if __name__ == "__main__":
    main()
