#!/usr/bin/env python3
# Supply feed points on the M7 straps

import argparse
import re
import sys
import tomllib
from pathlib import Path

STRAP_LAYER = "M7"
SPACINGS_UM = [72, 36, 18, 9, 4.5]
# Each point stands 0.2 um inside a strap end, so the square source the drop analysis draws there stays on the strap.
END_INSET_UM = 0.2
POINTS_PER_LINE = 4

WIRE = re.compile(r"(?:\+\s*(?:ROUTED|FIXED|COVER)|\bNEW)\s+(\S+)\s+(\d+)(.*)")
POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def log(message):
    print(f"feed_points: {message}", flush=True)


def fail(message):
    print(f"feed_points: ERROR {message}", flush=True)
    sys.exit(1)


def read_straps(def_path):
    """Vertical M7 segments of each supply net, as (x, y_low, y_high) in DEF units."""
    dbu = None
    nets = {}
    net = None
    inside = False
    with open(def_path) as lines:
        for line in lines:
            if dbu is None and line.startswith("UNITS DISTANCE MICRONS"):
                dbu = int(line.split()[3])
            if line.startswith("SPECIALNETS"):
                inside = True
                continue
            if not inside:
                continue
            if line.startswith("END SPECIALNETS"):
                break

            # Start a net at its header and keep it if it is a supply
            header = re.match(r"\s*-\s+(\S+)", line)
            if header:
                net = header.group(1)
                nets[net] = {"use": None, "segments": []}
            use = re.search(r"\+\s*USE\s+(\w+)", line)
            if use and net:
                nets[net]["use"] = use.group(1)

            # Collect straight segments on the strap layer
            wire = WIRE.search(line)
            if not wire or wire.group(1) != STRAP_LAYER or net is None:
                continue
            points = []
            for x_text, y_text in POINT.findall(wire.group(3)):
                x = points[-1][0] if x_text == "*" else int(x_text)
                y = points[-1][1] if y_text == "*" else int(y_text)
                points.append((x, y))
            for (x0, y0), (x1, y1) in zip(points, points[1:]):
                if x0 == x1 and y0 != y1:
                    nets[net]["segments"].append((x0, min(y0, y1), max(y0, y1)))

    if not inside:
        fail(f"{def_path} has no SPECIALNETS section")
    if dbu is None:
        fail(f"{def_path} has no UNITS DISTANCE MICRONS line")
    supplies = {name: info["segments"] for name, info in nets.items() if info["use"] in ("POWER", "GROUND")}
    if not supplies:
        fail(f"{def_path} has no special net with USE POWER or USE GROUND")
    return dbu, supplies


def full_height(segments):
    """The straps that run the whole extent of the net's strap layer."""
    low = min(segment[1] for segment in segments)
    high = max(segment[2] for segment in segments)
    return sorted({segment for segment in segments if segment[1] == low and segment[2] == high})


def feed_ys(y_low, y_high, inset, spacing):
    """Both end points, and with a spacing, one every spacing north of the south point."""
    south = y_low + inset
    north = y_high - inset
    ys = [south]
    if spacing:
        y = south + spacing
        while y < north:
            ys.append(y)
            y += spacing
    ys.append(north)
    return ys


def microns(value, dbu):
    return f"{value / dbu:.3f}".rstrip("0").rstrip(".")


def read_template(path, nets):
    """The template's lines ahead of its power part, which must hold only sources for the same nets."""
    text = Path(path).read_text()
    settings = tomllib.loads(text)
    power = settings.get("power", {})
    if set(power) != {"sources"}:
        fail(f"{path}: [power] must hold only sources, it holds {sorted(power)}")
    if set(power["sources"]) != set(nets):
        fail(f"{path}: sources name {sorted(power['sources'])}, the DEF's supply nets are {sorted(nets)}")
    lines = text.splitlines()
    if "[power]" not in lines or not lines[0].startswith("#"):
        fail(f"{path}: expected a title comment and a [power] line")
    cut = lines.index("[power]")
    while cut > 0 and lines[cut - 1].startswith("#"):
        cut -= 1
    return lines[1:cut]


def limits_without_macro_power(body):
    """The template's lines with its limits written out, and the limits' power keys but macro_mw."""
    includes = [index for index, line in enumerate(body) if line.startswith("include = ")]
    if len(includes) != 1:
        fail("the template must include exactly one limits file")
    path = tomllib.loads(body[includes[0]])["include"]
    limits = Path(path).read_text().splitlines()
    first_table = next(index for index, line in enumerate(limits) if line.startswith("["))
    top, tables = limits[:first_table], limits[first_table:]

    # Take the [power] table out, keeping its keys but the stated macro power
    start = tables.index("[power]")
    stop = next((index for index in range(start + 1, len(tables)) if tables[index].startswith("[")), len(tables))
    power = [line for line in tables[start + 1:stop] if line.strip()]
    kept = [line for line in power if not line.startswith("macro_mw = ")]
    if len(kept) != len(power) - 1:
        fail(f"{path} has no single macro_mw line in its [power] table")
    tables = tables[:start] + tables[stop:]
    header = f"# The limits of {path}, written out without their macro_mw, so that each macro draws its Liberty power alone"
    lines = body[:includes[0]] + [header] + top + body[includes[0] + 1:] + [f"# The rest of the limits of {path}"] + tables + [""]
    return lines, kept


def main():
    parser = argparse.ArgumentParser(description="Write drop-analysis configurations with feed points along the M7 straps.")
    parser.add_argument("--def", dest="def_path", default="build/flow/9_eco.def")
    parser.add_argument("--template", default="signoff/dba_feed_ends.toml")
    parser.add_argument("--out-dir", default="signoff")
    parser.add_argument("--prefix", default="dba_feed", help="file names start with this, then the spacing")
    parser.add_argument("--spacing", type=float, nargs="+", default=SPACINGS_UM, help="um between feed points")
    parser.add_argument("--ends-only", action="store_true", help="write dba_feed_ends.toml with the end points alone")
    parser.add_argument("--macros-once", action="store_true",
                        help="write dba_feed_<spacing>_once.toml, with the limits written out and their macro power left out")
    args = parser.parse_args()

    # Find the full-height straps of each supply net
    if not Path(args.def_path).is_file():
        fail(f"no DEF at {args.def_path}")
    log(f"reading {args.def_path}")
    dbu, supplies = read_straps(args.def_path)
    straps = {}
    for net, segments in sorted(supplies.items()):
        if not segments:
            fail(f"net {net} has no {STRAP_LAYER} strap in {args.def_path}")
        straps[net] = full_height(segments)
        x_list = ", ".join(microns(strap[0], dbu) for strap in straps[net])
        log(f"{net}: {len(segments)} {STRAP_LAYER} segments, {len(straps[net])} full-height at x {x_list}")
    spans = sorted({f"y {microns(low, dbu)} to {microns(high, dbu)}" for net_straps in straps.values() for _, low, high in net_straps})
    span = " or ".join(spans)
    shorter = sorted({len(set(supplies[net]) - set(straps[net])) for net in straps})

    # Read the template ahead of its power part
    body = read_template(args.template, straps)
    power_keys = []
    if args.macros_once:
        body, power_keys = limits_without_macro_power(body)
    Path(args.out_dir).mkdir(parents=True, exist_ok=True)
    inset = round(END_INSET_UM * dbu)

    # Write one configuration for each spacing
    for spacing in [None] if args.ends_only else args.spacing:
        if spacing is not None and spacing <= 0:
            fail(f"spacing {spacing} um is not positive")
        label = "ends" if spacing is None else microns(round(spacing * dbu), dbu)
        out = Path(args.out_dir) / f"{args.prefix}_{label}{'_once' if args.macros_once else ''}.toml"
        if out.resolve() == Path(args.template).resolve():
            fail(f"{out} is the template itself")
        step = None if spacing is None else round(spacing * dbu)

        lines = [
            f"# Generated by flow/feed_points.py from {args.def_path} and {args.template}; edit the generator, not this file",
            "# Static drop with the M7 straps fed at their ends only" if step is None
            else f"# Static drop with the M7 straps fed every {label} um",
            *body,
            f"# One feed point {END_INSET_UM} um inside the south and the north end of each full-height M7 strap ({span}).",
        ]
        if step is not None:
            lines += [
                f"# Further points follow every {label} um north of the south point, up to the last one short of the",
                "# north point, so the northmost gap is the shorter one.",
            ]
        lines += [
            f"# The {' or '.join(map(str, shorter))} shorter M7 pieces of each net (beside the ONU tables) get no feed of their own.",
            "[power]",
            *power_keys,
        ]
        count = 0
        for net, net_straps in straps.items():
            lines.append(f"sources.{net} = [")
            for x, low, high in net_straps:
                points = [f'["{STRAP_LAYER}", {microns(x, dbu)}, {microns(y, dbu)}]' for y in feed_ys(low, high, inset, step)]
                count += len(points)
                for first in range(0, len(points), POINTS_PER_LINE):
                    lines.append("    " + ", ".join(points[first:first + POINTS_PER_LINE]) + ",")
            lines.append("]")
        text = "\n".join(lines) + "\n"

        # Check the result reads back before writing it
        tomllib.loads(text)
        out.write_text(text)
        log(f"wrote {out}: {count} feed points on {sum(len(s) for s in straps.values())} straps")


if __name__ == "__main__":
    main()
