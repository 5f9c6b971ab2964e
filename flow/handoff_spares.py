#!/usr/bin/env python3
# Spare listing of a level

import argparse
import csv
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "scripts"))
from check_spares import (SPARE_PREFIX, ReadError, cell_box, direction, listing_faults, read_change,  # noqa: E402
                          read_def, read_lef)

CLUSTER = re.compile(r"^(spare_r\d+_c\d+)_")
TIE = re.compile(r"^spare_r\d+_c\d+_tie(lo|hi)_\d+$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", type=Path, required=True)
    parser.add_argument("--lef", type=Path, required=True)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--marks", type=Path, help="cluster boxes for the layout picture")
    parser.add_argument("--margin", type=float, default=8.0, help="microns added round each marked box")
    parser.add_argument("--change", type=Path, help="change listing, whose used spares are marked with their function")
    options = parser.parse_args()

    try:
        cells = read_lef(options.lef)
        layout = read_def(options.def_file)
        listed = read_change(options.change, layout)[1] if options.change else {}
    except ReadError as error:
        print(f"handoff_spares: FAIL  {error}")
        sys.exit(1)

    # Nets on each spare pin
    pin_nets = {}
    for net, pins in layout["nets"].items():
        for instance, pin in pins:
            if instance.startswith(SPARE_PREFIX):
                pin_nets[(instance, pin)] = net

    # Mark only used spares that are connected as listed
    faults = listing_faults(listed, layout, cells, pin_nets)
    if faults:
        print(f"handoff_spares: FAIL  the used spares differ from the change listing: {'; '.join(faults[:8])}")
        sys.exit(1)

    # List every spare with its place and the net of each input
    rows = []
    boxes = {}
    for instance, component in sorted(layout["components"].items()):
        if not instance.startswith(SPARE_PREFIX):
            continue
        match = CLUSTER.match(instance)
        if not match or component["x"] is None or component["cell"] not in cells:
            print(f"handoff_spares: FAIL  {instance} is not a placed spare of a known cell")
            sys.exit(1)
        inputs = []
        for pin, kind in sorted(cells[component["cell"]]["pins"].items()):
            if direction(instance, pin, layout, cells) == "INPUT":
                inputs.append(f"{pin}={pin_nets.get((instance, pin), 'none')}")
        rows.append([match.group(1), instance, component["cell"], f"{component['x']:.3f}", f"{component['y']:.3f}",
                     component["orientation"], " ".join(inputs)])
        if options.change:
            spare = listed.get(instance)
            use = "tie" if TIE.match(instance) else "unused"
            rows[-1] += [spare["role"], spare["function"]] if spare else [use, ""]
        x0, y0, x1, y1 = cell_box(component, cells)
        box = boxes.setdefault(match.group(1), [x0, y0, x1, y1])
        box[:] = [min(box[0], x0), min(box[1], y0), max(box[2], x1), max(box[3], y1)]
    if not rows:
        print(f"handoff_spares: FAIL  {options.def_file} holds no spare")
        sys.exit(1)

    options.out.parent.mkdir(parents=True, exist_ok=True)
    with options.out.open("w", newline="") as file:
        writer = csv.writer(file)
        writer.writerow(["cluster", "instance", "cell", "x_um", "y_um", "orientation", "inputs"]
                        + (["use", "function"] if options.change else []))
        writer.writerows(rows)
    print(f"handoff_spares: wrote {options.out}, {len(rows)} spares in {len(boxes)} clusters"
          + (f", {len(listed)} of them used by the change" if options.change else ""))

    # Write the cluster boxes, grown so that they show in a picture of the whole level
    if options.marks:
        margin = options.margin
        with options.marks.open("w") as file:
            for x0, y0, x1, y1 in boxes.values():
                file.write(f"{x0 - margin:.3f} {y0 - margin:.3f} {x1 + margin:.3f} {y1 + margin:.3f}\n")
        print(f"handoff_spares: wrote {options.marks}, {len(boxes)} boxes")


if __name__ == "__main__":
    main()
