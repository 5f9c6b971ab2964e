#!/usr/bin/env python3
# Pin list for integration

import argparse
import csv
import re
import sys
from pathlib import Path

# DEF orientation of a pin's shapes about its placement point
ORIENT = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}
OPPOSITE = {"west": "east", "east": "west", "south": "north", "north": "south"}


def say(text):
    print(f"handoff_pins: {text}", flush=True)


def fail(text):
    say(text)
    say("FAIL")
    sys.exit(1)


def read_def(path):
    if not path.is_file():
        fail(f"missing layout {path}")
    text = path.read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    design = re.search(r"^DESIGN (\S+) ;", text, re.M)
    section = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS", text, re.M | re.S)
    if not (units and die and design and section):
        fail(f"{path} lacks its DESIGN, UNITS, DIEAREA or PINS section")
    return design.group(1), int(units.group(1)), tuple(map(int, die.groups())), int(section.group(1)), section.group(2)


def parse_pin(statement):
    tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
    if len(tokens) < 2 or tokens[0] != "-":
        fail(f"unparsed pin statement: {statement.strip()[:120]}")
    pin = {"name": tokens[1].replace("\\", ""), "direction": "", "use": "SIGNAL", "ports": []}
    port = None
    index = 2

    def point(at):
        if tokens[at] != "(" or tokens[at + 3] != ")":
            fail(f"unparsed point in {pin['name']}: {' '.join(tokens[at:at + 4])}")
        return int(tokens[at + 1]), int(tokens[at + 2])

    while index < len(tokens):
        token = tokens[index]
        if token != "+":
            fail(f"unparsed word '{token}' in pin {pin['name']}")
        keyword = tokens[index + 1]
        if keyword in ("NET", "DIRECTION", "USE"):
            pin[keyword.lower()] = tokens[index + 2]
            index += 3
        elif keyword == "SPECIAL":
            index += 2
        elif keyword == "PORT":
            port = {"shapes": [], "origin": None}
            pin["ports"].append(port)
            index += 2
        elif keyword == "LAYER":
            if port is None:
                port = {"shapes": [], "origin": None}
                pin["ports"].append(port)
            layer = tokens[index + 2]
            low = point(index + 3)
            high = point(index + 7)
            port["shapes"].append((layer, low, high))
            index += 11
        elif keyword in ("FIXED", "PLACED", "COVER"):
            if port is None:
                fail(f"pin {pin['name']} is placed before it has a shape")
            port["origin"] = (point(index + 2), tokens[index + 6])
            if tokens[index + 6] not in ORIENT:
                fail(f"unknown orientation {tokens[index + 6]} of pin {pin['name']}")
            index += 7
        else:
            fail(f"unparsed keyword {keyword} in pin {pin['name']}")
    if not pin["ports"]:
        fail(f"pin {pin['name']} has no shape")
    return pin


def shapes(pin, units, die):
    rows = []
    xmin, ymin, xmax, ymax = die
    for port in pin["ports"]:
        if port["origin"] is None:
            fail(f"pin {pin['name']} is not placed")
        (px, py), orient = port["origin"]
        for layer, low, high in port["shapes"]:
            corners = [ORIENT[orient](*low), ORIENT[orient](*high)]
            x1, x2 = sorted(px + c[0] for c in corners)
            y1, y2 = sorted(py + c[1] for c in corners)
            edges = [name for name, touches in (("west", x1 <= xmin), ("east", x2 >= xmax),
                                                ("south", y1 <= ymin), ("north", y2 >= ymax)) if touches]
            if len(edges) > 1 and pin["use"] == "SIGNAL":
                fail(f"pin {pin['name']} touches the {' and '.join(edges)} edges")
            rows.append({"pin": pin["name"], "direction": pin["direction"].lower(), "use": pin["use"].lower(),
                         "edge": edges[0] if len(edges) == 1 else "none", "layer": layer,
                         "x": (x1 + x2) / 2 / units, "y": (y1 + y2) / 2 / units,
                         "width": (x2 - x1) / units, "height": (y2 - y1) / units})
    return rows


def group_of(name):
    return re.sub(r"\[\d+\]$", "", name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", type=Path, required=True)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--partner", action="append", default=[],
                        help="PREFIX=PREFIX, pins that face each other on opposite edges")
    options = parser.parse_args()

    design, units, die, declared, body = read_def(options.def_file)
    statements = [s for s in body.split(";") if s.strip()]
    if len(statements) != declared:
        fail(f"{options.def_file} declares {declared} pins and holds {len(statements)}")
    pins = [parse_pin(statement) for statement in statements]
    say(f"{design}: {len(pins)} pins read from {options.def_file}, die {die[2] / units:.2f} x {die[3] / units:.2f} um")

    rows = []
    for pin in pins:
        found = shapes(pin, units, die)
        if pin["use"] == "SIGNAL" and len(found) != 1:
            fail(f"signal pin {pin['name']} has {len(found)} shapes")
        rows += found

    # Number the pins along each edge, west to east and south to north, and the straps of each
    # supply across their run
    for edge in ("south", "north", "west", "east"):
        members = [row for row in rows if row["edge"] == edge]
        members.sort(key=lambda row: (row["y"], row["x"]) if edge in ("west", "east") else (row["x"], row["y"]))
        for order, row in enumerate(members, 1):
            row["order"] = order
        if members:
            say(f"{edge} edge: {len(members)} pins")
    for name in sorted({row["pin"] for row in rows if row["edge"] == "none"}):
        members = [row for row in rows if row["pin"] == name and row["edge"] == "none"]
        members.sort(key=lambda row: (row["y"], row["x"]) if row["width"] > row["height"] else (row["x"], row["y"]))
        for order, row in enumerate(members, 1):
            row["order"] = order
        say(f"{name}: {len(members)} shapes on {', '.join(sorted({row['layer'] for row in members}))}, "
            f"{members[0]['width']:.2f} x {members[0]['height']:.2f} um, first at x {members[0]['x']:.2f}, "
            f"y {members[0]['y']:.2f} um")

    # Partner pins on the opposite edge at the same offset
    by_name = {row["pin"]: row for row in rows if row["use"] == "signal"}
    paired = 0
    for rule in options.partner:
        if rule.count("=") != 1:
            fail(f"unparsed partner rule {rule}")
        first, second = rule.split("=")
        for prefix, other in ((first, second), (second, first)):
            for name, row in by_name.items():
                if not name.startswith(prefix):
                    continue
                partner = other + name[len(prefix):]
                if partner not in by_name:
                    fail(f"{name} has no partner {partner}")
                mate = by_name[partner]
                offset = "y" if row["edge"] in ("west", "east") else "x"
                if mate["edge"] != OPPOSITE.get(row["edge"]) or abs(mate[offset] - row[offset]) > 0.0005:
                    fail(f"{name} on the {row['edge']} edge at {offset} = {row[offset]:.3f} does not face "
                         f"{partner} on the {mate['edge']} edge at {offset} = {mate[offset]:.3f}")
                row["partner"] = partner
                paired += 1
    if options.partner:
        say(f"{paired} pins face their partner at the same offset on the opposite edge")

    # Buses and single pins along each edge, for the pin order tables
    groups = {}
    for row in rows:
        if row["use"] == "signal":
            groups.setdefault(group_of(row["pin"]), []).append(row)
    for name, members in sorted(groups.items(), key=lambda item: (item[1][0]["edge"], min(r["order"] for r in item[1]))):
        members.sort(key=lambda row: row["order"])
        key = "y" if members[0]["edge"] in ("west", "east") else "x"
        edges = sorted({row["edge"] for row in members})
        if len(members) == 1:
            say(f"{members[0]['edge']} {members[0]['order']}: {name} at {key} {members[0][key]:.2f} um")
            continue
        say(f"{'/'.join(edges)} {members[0]['order']} to {members[-1]['order']}: {len(members)} pins of {name}, "
            f"{key} {members[0][key]:.2f} to {members[-1][key]:.2f} um, {members[0]['layer']}")

    options.out.parent.mkdir(parents=True, exist_ok=True)
    ordered = sorted(rows, key=lambda row: (row["use"] != "signal", ["south", "west", "north", "east", "none"].index(
        row["edge"]), row["pin"] if row["edge"] == "none" else "", row["order"]))
    with open(options.out, "w", newline="") as output:
        output.write(f"# {design} pins from {options.def_file}, with x and y at the shape's centre in um "
                     f"from the south-west corner\n")
        writer = csv.writer(output, lineterminator="\n")
        writer.writerow(["pin", "direction", "use", "edge", "order", "layer", "x_um", "y_um", "width_um", "height_um",
                         "partner"])
        for row in ordered:
            writer.writerow([row["pin"], row["direction"], row["use"], row["edge"], row["order"], row["layer"],
                             f"{row['x']:.3f}", f"{row['y']:.3f}", f"{row['width']:.3f}", f"{row['height']:.3f}",
                             row.get("partner", "")])
    say(f"wrote {len(rows)} rows to {options.out}")
    say("PASS")


if __name__ == "__main__":
    main()
