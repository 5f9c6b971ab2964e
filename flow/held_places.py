#!/usr/bin/env python3
# Places of output registers and port buffers in a final layout

import argparse
import fnmatch
import re
import sys
from pathlib import Path

REGISTER = re.compile(r"^sg13g2_s?dfr")
PASSING = re.compile(r"^sg13g2_(buf|inv|dlygate)")
OUTPUTS = ("X", "Y", "Q")


def say(text):
    print(f"held_places: {text}", flush=True)


def plain(name):
    return name.replace("\\", "")


def read_def(path):
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    components = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
        if match:
            name, cell, x, y, orient = match.groups()
            components[plain(name)] = (cell, int(x) / units, int(y) / units, orient)
    # Each net's pins: the port, and the instance pins
    drivers = {}
    inputs = {}
    ports = {}
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M).group(1)
    for entry in section.split(";\n"):
        head = entry.split("+", 1)[0]
        match = re.match(r"\s*-\s+(\S+)", head)
        if not match:
            continue
        net = plain(match.group(1))
        for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
            instance = plain(instance)
            if instance == "PIN":
                ports[plain(pin)] = net
            elif pin in OUTPUTS:
                drivers[net] = instance
            else:
                inputs[(instance, pin)] = net
    return components, drivers, inputs, ports


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--ports", nargs="+", required=True, help="glob patterns of output ports")
    parser.add_argument("--skip", default="port_window_", help="prefix of delay cells that the window stage adds")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    components, drivers, inputs, ports = read_def(options.def_file)
    say(f"{options.def_file}: {len(components)} placed components, {len(ports)} ports")
    rows = []
    for port in sorted(ports):
        if not any(fnmatch.fnmatchcase(port, pattern) for pattern in options.ports):
            continue
        # The port buffer drives the port, behind any delay cells of the window stage
        buffer = drivers.get(ports[port])
        while buffer and buffer.startswith(options.skip):
            buffer = drivers.get(inputs.get((buffer, "A")))
        if not buffer or not PASSING.match(components.get(buffer, ("",))[0]):
            sys.exit(f"held_places: FAIL  no port buffer drives {port}")
        # The register is behind the buffer, through buffers, inverters and delay cells
        register = drivers.get(inputs.get((buffer, "A")))
        for _ in range(16):
            if register is None or REGISTER.match(components.get(register, ("",))[0]):
                break
            if not PASSING.match(components.get(register, ("",))[0]):
                register = None
                break
            register = drivers.get(inputs.get((register, "A")))
        if register is None or not REGISTER.match(components.get(register, ("",))[0]):
            sys.exit(f"held_places: FAIL  no register behind the buffer of {port}")
        rows.append((port, register, *components[register], buffer, *components[buffer]))
    if not rows:
        sys.exit("held_places: FAIL  no port matches " + " ".join(options.ports))

    # Write port, register with cell, x, y and orientation, then the buffer with the same
    with open(options.out, "w") as output:
        output.write("port\tregister\tcell\tx\ty\torient\tbuffer\tcell\tx\ty\torient\n")
        for row in rows:
            output.write("\t".join(f"{value:.3f}" if isinstance(value, float) else str(value) for value in row) + "\n")
    say(f"wrote {options.out}: {len(rows)} ports")


if __name__ == "__main__":
    main()
