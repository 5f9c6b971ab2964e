#!/usr/bin/env python3
# Changed copies of a layout for the mask comparison

import argparse
import os
import re
import sys
from pathlib import Path

import klayout.db as db

from compare_masks import KIT_LAYERS, CheckError, LayerNames

SITE_UM = 0.48
SHORTENED_UM = 10.0
NOT_LOGIC = ("fill", "decap", "tap", "antenna", "tie")


def say(text):
    print(f"compare_masks_bad: {text}", flush=True)


def layer_of(names, name):
    for key, parts in names.names.items():
        if ".".join(parts) == name:
            return key
    raise CheckError(f"the layer table has no {name}")


def um_box(layout, left, bottom, right, top):
    return db.Box(*(round(value / layout.dbu) for value in (left, bottom, right, top)))


def add_shapes(path, out, top_name, shapes):
    layout = db.Layout()
    layout.read(path)
    top = layout.cell(top_name)
    for key, box in shapes:
        top.shapes(layout.layer(*key)).insert(um_box(layout, *box))
    layout.write(str(out))
    say(f"wrote {out} with {len(shapes)} added shapes")


def move_cell(path, out, top_name, record):
    layout = db.Layout()
    layout.read(path)
    top = layout.cell(top_name)

    # Pick the first logic cell by instance name
    choices = []
    for instance in top.each_inst():
        cell = instance.cell.name
        name = instance.property(1)
        if name and cell.startswith("sg13g2_") and not any(word in cell for word in NOT_LOGIC):
            choices.append((str(name), cell, instance))
    if not choices:
        raise CheckError(f"{path}: {top_name} has no named logic cell")
    name, cell, instance = min(choices, key=lambda choice: choice[0])

    # Move it one site east
    instance.trans = db.Trans(db.Vector(round(SITE_UM / layout.dbu), 0)) * instance.trans
    layout.write(str(out))
    Path(record).write_text(f"{name}\n")
    say(f"wrote {out} with {name} ({cell}) moved {SITE_UM} um east")


def shorten_stripe(path, out, net):
    text = Path(path).read_text()
    start = re.search(r"^\s*SPECIALNETS\s+\d+\s*;", text, re.M)
    begin = re.compile(rf"^\s*-\s+{re.escape(net)}\s", re.M).search(text, start.end()) if start else None
    if not begin:
        raise CheckError(f"{path}: no special net {net}")
    units = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    stripe = re.compile(r"\(\s*(\d+)\s+(\d+)\s*\)\s*\(\s*(\d+)\s+(\d+)\s*\)").search(text, begin.end())
    x1, y1, x2, y2 = (int(value) for value in stripe.groups())
    step = round(SHORTENED_UM * units)
    if y1 == y2:
        x2 += -step if x2 > x1 else step
    else:
        y2 += -step if y2 > y1 else step
    Path(out).write_text(text[:stripe.start()] + f"( {x1} {y1} ) ( {x2} {y2} )" + text[stripe.end():])
    say(f"wrote {out} with a stripe of {net} at ( {x1} {y1} ) shortened by {SHORTENED_UM} um")


def main():
    parser = argparse.ArgumentParser(description="Write changed copies of a layout for the mask comparison.")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True, help="folder for the copies")
    args = parser.parse_args()

    try:
        names = LayerNames(Path(os.environ.get("PDK_ROOT", "")) / KIT_LAYERS)
        metal2 = layer_of(names, "Metal2.drawing")
        via1 = layer_of(names, "Via1.drawing")
        out = Path(args.out)
        out.mkdir(parents=True, exist_ok=True)

        # One cell moved by one site
        move_cell(args.gds, out / "moved.gds", args.top, out / "moved.txt")

        # One Metal2 wire added, and a supply stripe shortened in the DEF
        add_shapes(args.gds, out / "metal.gds", args.top, [(metal2, (1000.0, 700.0, 1000.2, 701.0))])
        shorten_stripe(args.def_file, out / "metal.def", "VDD")

        # One Metal2 wire and one Via1 cut added, as a metal-only change
        add_shapes(args.gds, out / "good.gds", args.top,
                   [(metal2, (1000.0, 700.0, 1000.2, 701.0)), (via1, (1000.005, 700.1, 1000.195, 700.29))])
    except CheckError as error:
        say(f"FAIL  {error}")
        sys.exit(1)


if __name__ == "__main__":
    main()
