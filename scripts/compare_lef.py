#!/usr/bin/env python3
# Pins and outline of two LEF abstracts

import argparse
import re
import sys
from pathlib import Path


def say(text):
    print(f"compare_lef: {text}", flush=True)


def fail(text):
    say(f"FAIL  {text}")
    sys.exit(1)


def statements(tokens, start):
    """The tokens of one statement from start up to its semicolon, and the index after it."""
    end = tokens.index(";", start)
    return tokens[start:end], end + 1


def read_port(tokens, index, units, shapes):
    """Shapes of one PORT block as (layer, kind, coordinates in database units)."""
    layer = None
    while tokens[index] != "END":
        statement, index = statements(tokens, index)
        keyword = statement[0]
        if keyword == "LAYER":
            layer = statement[1]
        elif keyword in ("RECT", "POLYGON"):
            values = statement[1:]
            if values[:1] == ["MASK"]:
                values = values[2:]
            try:
                coordinates = tuple(round(float(value) * units) for value in values)
            except ValueError:
                raise ValueError(f"unparsed shape: {' '.join(statement)}")
            if layer is None:
                raise ValueError(f"shape before any layer: {' '.join(statement)}")
            shapes.append((layer, keyword, coordinates))
        elif keyword == "VIA":
            shapes.append(("VIA", keyword, tuple(statement[1:])))
    return index + 1


def read_pin(tokens, index, name, units):
    pin = {"direction": None, "use": None, "shapes": []}
    while not (tokens[index] == "END" and tokens[index + 1] == name):
        if tokens[index] == "PORT":
            index = read_port(tokens, index + 1, units, pin["shapes"])
            continue
        statement, index = statements(tokens, index)
        if statement[0] == "DIRECTION":
            pin["direction"] = " ".join(statement[1:])
        elif statement[0] == "USE":
            pin["use"] = " ".join(statement[1:])
    pin["shapes"].sort()
    return pin, index + 2


def read_lef(path, macro):
    if not path.is_file():
        fail(f"missing LEF {path}")
    text = re.sub(r"#.*", "", path.read_text())
    tokens = re.findall(r"[^\s;]+|;", text)
    units_match = re.search(r"DATABASE\s+MICRONS\s+(\d+)", text)
    units = int(units_match.group(1)) if units_match else 1000
    try:
        start = tokens.index("MACRO")
        while tokens[start + 1] != macro:
            start = tokens.index("MACRO", start + 1)
    except (ValueError, IndexError):
        fail(f"{path} holds no MACRO {macro}")

    # Walk the macro's statements, keeping its outline and pins
    outline = None
    origin = (0, 0)
    pins = {}
    index = start + 2
    try:
        while not (tokens[index] == "END" and tokens[index + 1] == macro):
            keyword = tokens[index]
            if keyword == "PIN":
                name = tokens[index + 1]
                pins[name], index = read_pin(tokens, index + 2, name, units)
            elif keyword == "OBS":
                index = tokens.index("END", index + 1) + 1
            else:
                statement, index = statements(tokens, index)
                if keyword == "SIZE" and len(statement) == 4 and statement[2] == "BY":
                    outline = (round(float(statement[1]) * units), round(float(statement[3]) * units))
                elif keyword == "ORIGIN" and len(statement) == 3:
                    origin = (round(float(statement[1]) * units), round(float(statement[2]) * units))
    except (ValueError, IndexError) as error:
        fail(f"{path}: can't read MACRO {macro}: {error}")
    if outline is None:
        fail(f"{path}: MACRO {macro} has no SIZE")
    if not pins:
        fail(f"{path}: MACRO {macro} has no pins")
    say(f"{path}: {len(pins)} pins, outline {outline[0] / units:g} x {outline[1] / units:g} um")
    return {"units": units, "outline": outline, "origin": origin, "pins": pins}


def describe(shapes, units):
    """The first few shapes of a pin, for a report line."""
    words = []
    for layer, kind, coordinates in shapes[:2]:
        values = " ".join(f"{value / units:g}" if isinstance(value, int) else value for value in coordinates)
        words.append(f"{layer} {kind} {values}")
    more = f" and {len(shapes) - 2} more" if len(shapes) > 2 else ""
    return "; ".join(words) + more if words else "no shape"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", type=Path, required=True)
    parser.add_argument("--changed", type=Path, required=True)
    parser.add_argument("--macro", default="txbf_tile")
    options = parser.parse_args()

    base = read_lef(options.base, options.macro)
    changed = read_lef(options.changed, options.macro)
    if base["units"] != changed["units"]:
        fail(f"database units differ: {base['units']} against {changed['units']}")
    units = base["units"]
    failures = []

    # Outline and origin
    for name in ("outline", "origin"):
        if base[name] != changed[name]:
            failures.append(f"{name} {changed[name][0] / units:g} x {changed[name][1] / units:g} um differs from "
                            f"{base[name][0] / units:g} x {base[name][1] / units:g} um")

    # Pin names
    for name in sorted(set(base["pins"]) - set(changed["pins"])):
        failures.append(f"pin {name} is missing")
    for name in sorted(set(changed["pins"]) - set(base["pins"])):
        failures.append(f"pin {name} is new")

    # Direction, use, layers and shapes of each pin
    shapes = 0
    for name in sorted(set(base["pins"]) & set(changed["pins"])):
        old = base["pins"][name]
        new = changed["pins"][name]
        for field in ("direction", "use"):
            if old[field] != new[field]:
                failures.append(f"pin {name}: {field} {new[field]} differs from {old[field]}")
        if old["shapes"] != new["shapes"]:
            failures.append(f"pin {name}: shapes differ, {describe(new['shapes'], units)} against "
                            f"{describe(old['shapes'], units)}")
        shapes += len(old["shapes"])
    say(f"{len(base['pins'])} pins and {shapes} shapes compared")

    for failure in failures[:20]:
        say(f"  {failure}")
    if len(failures) > 20:
        say(f"  and {len(failures) - 20} more differences")
    if failures:
        fail(f"{len(failures)} differences between {options.changed} and {options.base}")
    say(f"PASS  every pin and the outline of {options.macro} are equal")


if __name__ == "__main__":
    main()
