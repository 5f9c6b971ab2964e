#!/usr/bin/env python3
# Change listing of the overrun change

import argparse
import json
import re
import sys
from pathlib import Path

START = re.compile(r"^\s*-\s+(\S+)")


def say(text):
    print(f"overrun_listing: {text}", flush=True)


def fail(text):
    print(f"overrun_listing: FAIL  {text}", flush=True)
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


# Pins and wiring of every net of a DEF's NETS section
def read_nets(path):
    text = Path(path).read_text()
    try:
        section = text[text.index("\nNETS "):text.index("\nEND NETS")]
    except ValueError:
        fail(f"{path} has no NETS section")
    nets = {}
    entry = []
    for line in section.split("\n")[2:]:
        entry.append(line)
        if line.rstrip().endswith(";"):
            match = START.match(entry[0])
            if not match:
                fail(f"unparsed net in {path}: {entry[0][:80]}")
            body = " ".join(entry)
            head, _, wiring = body.partition("+")
            pins = sorted((plain(instance), pin) for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))
            nets[plain(match.group(1))] = {"pins": pins, "wiring": "+" + wiring}
            entry = []
    return nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--plan", required=True)
    parser.add_argument("--touched", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--base-def", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--text", required=True)
    options = parser.parse_args()

    plan = json.loads(Path(options.plan).read_text())
    touched = sorted(plain(name) for name in Path(options.touched).read_text().split())
    final = read_nets(options.def_file)
    base = read_nets(options.base_def)
    say(f"{len(base)} nets in the base, {len(final)} in the changed layout")

    # The touched nets are those of the plan, and exactly the nets whose pins or wiring changed
    if touched != sorted(plan["nets"]):
        fail(f"the layout's touched nets differ from the plan's: {sorted(set(touched) ^ set(plan['nets']))[:6]}")
    changed_pins = sorted(name for name in final if name not in base or final[name]["pins"] != base[name]["pins"])
    rerouted = sorted(name for name in final if name not in base or final[name]["wiring"] != base[name]["wiring"])
    removed = sorted(name for name in base if name not in final)
    if removed:
        fail(f"nets of the base are gone: {removed[:6]}")
    if not set(changed_pins) <= set(touched):
        fail(f"nets changed their pins outside the listing: {sorted(set(changed_pins) - set(touched))[:6]}")
    if rerouted != touched:
        fail(f"rerouted nets differ from the touched nets: {sorted(set(rerouted) ^ set(touched))[:6]}")
    say(f"{len(changed_pins)} nets changed their pins, {len(rerouted)} nets rerouted, all of them touched")

    # Each used spare connected as planned
    pins_of = {}
    for name, net in final.items():
        for instance, pin in net["pins"]:
            pins_of.setdefault(instance, {})[pin] = name
    for spare in plan["spares"]:
        laid = pins_of.get(spare["instance"], {})
        for pin, net in spare["pins"].items():
            if laid.get(pin) != (plain(net) if net else None):
                fail(f"{spare['instance']}/{pin} is on {laid.get(pin)} in the layout, {net} in the plan")
    for move in plan["moves"]:
        if pins_of.get(plain(move["instance"]), {}).get(move["pin"]) != move["to"]:
            fail(f"{move['instance']}/{move['pin']} is not on {move['to']}")

    listing = {
        "design": plan["design"],
        "base": options.base_def,
        "cluster": plan["cluster"],
        "spares": plan["spares"],
        "moves": plan["moves"],
        "scan": plan["scan"],
        "nets": touched,
    }
    Path(options.out).write_text(json.dumps(listing, indent=2) + "\n")

    # The same as text
    lines = [f"Change listing of {plan['design']}: cluster {plan['cluster']}", "", "Spares used"]
    for spare in plan["spares"]:
        function = f" ({spare['function']})" if spare["function"] else ""
        lines.append(f"  {spare['instance']} {spare['cell']} {spare['role']}{function}")
        for pin, net in spare["pins"].items():
            lines.append(f"    {pin:8} {net or '-'}")
    lines += ["", "Pins moved"]
    lines += [f"  {move['instance']}/{move['pin']}: {move['from']} -> {move['to']}" for move in plan["moves"]]
    lines += ["", f"Scan: {' -> '.join(plan['scan']['registers'])} on the chain from {plan['scan']['chain']}, between "
              f"{plan['scan']['after']} and {plan['scan']['before']}", "", f"Nets touched and rerouted ({len(touched)})"]
    lines += [f"  {name}" for name in touched]
    Path(options.text).write_text("\n".join(lines) + "\n")
    say(f"{len(plan['spares'])} spares, {len(touched)} nets touched; wrote {options.out} and {options.text}")


if __name__ == "__main__":
    main()
