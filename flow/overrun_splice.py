#!/usr/bin/env python3
# Splice routed nets into a DEF

import argparse
import re
import sys
from pathlib import Path

START = re.compile(r"^\s*-\s+(\S+)")


def fail(text):
    print(f"overrun_splice: FAIL  {text}", flush=True)
    sys.exit(1)


# Entries of the NETS section by name, and the text around the section
def read_nets(path):
    lines = Path(path).read_text().split("\n")
    try:
        first = next(i for i, line in enumerate(lines) if line.startswith("NETS "))
        last = next(i for i, line in enumerate(lines) if line.startswith("END NETS"))
    except StopIteration:
        fail(f"{path} has no NETS section")
    entries = {}
    order = []
    current = None
    for line in lines[first + 1:last]:
        match = START.match(line)
        if current is None:
            if not match:
                fail(f"unparsed line in the NETS section of {path}: {line[:80]}")
            current = [match.group(1), []]
        current[1].append(line)
        if line.rstrip().endswith(";"):
            entries[current[0]] = current[1]
            order.append(current[0])
            current = None
    if current is not None:
        fail(f"the NETS section of {path} ends inside net {current[0]}")
    return lines[:first + 1], order, entries, lines[last:]


def connections(entry):
    text = " ".join(entry)
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text.split("+")[0]))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--into", required=True, help="DEF of the change, touched nets unrouted")
    parser.add_argument("--routed", required=True, help="DEF of the session that routed the touched nets")
    parser.add_argument("--nets", required=True, help="list of the touched nets")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    touched = [name for name in Path(options.nets).read_text().split() if name]
    head, order, entries, tail = read_nets(options.into)
    _, _, routed, _ = read_nets(options.routed)

    # Take each touched net's entry from the routing session, with the same pins
    for name in touched:
        if name not in entries or name not in routed:
            fail(f"net {name} is missing from one of the DEFs")
        if connections(entries[name]) != connections(routed[name]):
            fail(f"net {name} has other pins in the routing session")
        entries[name] = routed[name]
    text = "\n".join(head + [line for name in order for line in entries[name]] + tail)
    Path(options.out).write_text(text)
    print(f"overrun_splice: {len(touched)} touched nets' wiring spliced into {options.out}", flush=True)


if __name__ == "__main__":
    main()
