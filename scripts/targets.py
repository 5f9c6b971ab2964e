#!/usr/bin/env python3
# Targets of the specification outside the sign-off

import argparse
import json
import re
import sys
from pathlib import Path

CHANNEL_LIMIT_UM = 20.0
IR_DROP_LIMIT_PCT = 3.0


def say(text):
    print(f"targets: {text}", flush=True)


def read_text(path, what):
    if not path.is_file():
        raise ValueError(f"missing {what} {path}")
    return path.read_text()


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = read_text(path, "LEF")
        for name, width, height in re.findall(r"^MACRO (\S+).*?^\s*SIZE ([\d.]+) BY ([\d.]+)", text, re.S | re.M):
            sizes[name] = (float(width), float(height))
    return sizes


def def_components(path):
    text = read_text(path, "DEF")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not units or not section:
        raise ValueError(f"{path} has no units or no components")
    scale = float(units.group(1))
    components = []
    for entry in section.group(1).split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
        if match:
            name, master, x, y, orientation = match.groups()
            components.append((name.replace("\\", ""), master, int(x) / scale, int(y) / scale, orientation))
    return components


def tile_row(options):
    """Blocks in one row, west to east, east of the SRAMs and the feeder, with narrow channels."""
    sizes = lef_sizes(options.lef)
    components = def_components(options.top_def)
    blocks = sorted((c for c in components if c[1] == options.block), key=lambda c: c[0])
    if not blocks:
        raise ValueError(f"no {options.block} in {options.top_def}")
    if options.block not in sizes:
        raise ValueError(f"no size of {options.block} in the LEF files")
    width, height = sizes[options.block]
    failures = []
    say(f"{len(blocks)} instances of {options.block}, {width:.2f} x {height:.2f} um each")

    # One row at one height and in the orientation of the abstract
    for name, _, x, y, orientation in blocks:
        say(f"  {name} at ({x:.2f}, {y:.2f}) {orientation}")
    if len({y for _, _, _, y, _ in blocks}) != 1:
        failures.append("the blocks do not stand at one height")
    if any(orientation != "N" for *_, orientation in blocks):
        failures.append("a block is not in the orientation of its abstract (N)")

    # Instance order west to east, and the channels between neighbours
    by_x = sorted(blocks, key=lambda c: c[2])
    if [c[0] for c in by_x] != [c[0] for c in blocks]:
        failures.append("the blocks are not in instance order west to east: " + " ".join(c[0] for c in by_x))
    for west, east in zip(by_x, by_x[1:]):
        channel = east[2] - (west[2] + width)
        say(f"  channel {west[0]} to {east[0]}: {channel:.2f} um (limit {CHANNEL_LIMIT_UM:g})")
        if channel < -1e-6 or channel > CHANNEL_LIMIT_UM + 1e-6:
            failures.append(f"channel {west[0]} to {east[0]} is {channel:.2f} um")

    # SRAMs and feeder cells west of the first block
    row_start = by_x[0][2]
    srams = [c for c in components if c[1].startswith("RM_IHPSG13")]
    for name, master, x, _, orientation in srams:
        if master not in sizes:
            raise ValueError(f"no size of {master} in the LEF files")
        extent = sizes[master][1] if orientation in ("E", "W", "FE", "FW") else sizes[master][0]
        if x + extent > row_start + 1e-6:
            failures.append(f"{name} reaches east of {by_x[0][0]}")
    feeder = [c for c in components if c[0].startswith(options.feeder + ".")]
    if not feeder:
        raise ValueError(f"no cell of {options.feeder} in {options.top_def}")
    east_most = max(x for _, _, x, *_ in feeder)
    say(f"  {len(srams)} SRAMs and {len(feeder)} {options.feeder} cells, the easternmost at x = {east_most:.2f} um, "
        f"the row from x = {row_start:.2f} um")
    if east_most >= row_start:
        failures.append(f"a cell of {options.feeder} stands east of the block row")
    return failures


def drop_shares(report):
    """The sign-off's static drop on each supply net, in percent of the supply."""
    data = json.loads(read_text(report, "sign-off report"))
    check = data.get("checks", {}).get("ir")
    if not check or check.get("status") not in ("pass", "fail"):
        raise ValueError(f"{report} has no judged ir check")
    shares = {}
    for item in check["items"]:
        match = re.match(r"drop/(\S+)$", item["name"])
        value = re.match(r"\s*([-\d.eE+]+) %", item.get("text", ""))
        if match and value:
            shares[match.group(1)] = float(value.group(1))
    if not shares:
        raise ValueError(f"{report} gives no drop for any supply net")
    return shares


def ir_split(options):
    """The drops of the levels add, and must stay within the specification's 3% on each rail."""
    levels = {Path(report).parent.name: drop_shares(Path(report)) for report in options.report}
    failures = []
    rails = sorted(set.union(*(set(shares) for shares in levels.values())))
    for rail in rails:
        parts = []
        for level, shares in levels.items():
            if rail not in shares:
                raise ValueError(f"{level} gives no drop on {rail}")
            parts.append(f"{level} {shares[rail]:.3f}%")
        total = sum(shares[rail] for shares in levels.values())
        say(f"  {rail}: {' + '.join(parts)} = {total:.3f}% (limit {IR_DROP_LIMIT_PCT:g}%)")
        if total > IR_DROP_LIMIT_PCT:
            failures.append(f"static drop on {rail} adds up to {total:.3f}%")
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-def", type=Path, required=True)
    parser.add_argument("--block", required=True)
    parser.add_argument("--feeder", default="u_feeder")
    parser.add_argument("--lef", type=Path, nargs="+", required=True)
    parser.add_argument("--report", nargs="+", required=True, help="each level's sign-off report.json")
    options = parser.parse_args()

    failures = []
    for title, target in (("tile row", tile_row), ("static drop of both levels", ir_split)):
        say(f"{title}:")
        try:
            found = target(options)
        except ValueError as error:
            found = [f"{title} can't be judged: {error}"]
        for failure in found:
            say(f"  FAIL {failure}")
        if not found:
            say(f"  {title}: pass")
        failures += found

    say("PASS" if not failures else "FAIL")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
