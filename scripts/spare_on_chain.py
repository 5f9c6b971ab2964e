#!/usr/bin/env python3
# Spare register on a scan chain, for the scan checks

import argparse
import re
import sys
from pathlib import Path

SPARE = "spare_r00_c00_reg_0"
SPLICED = "spare_on_chain"
INSTANCE = re.compile(r"^\s*(sg13g2_sdf\w+)\s+(\S+)\s*\((.*?)\);", re.S | re.M)
SCAN_INPUT = re.compile(r"\.SCD\(([^)]*)\)")


def say(text):
    print(f"spare_on_chain: {text}", flush=True)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", type=Path)
    parser.add_argument("out", type=Path)
    options = parser.parse_args()
    text = options.netlist.read_text()

    # Take the scan input net of the first scan flop of the function
    flop = None
    for match in INSTANCE.finditer(text):
        scan_input = SCAN_INPUT.search(match.group(3))
        if not match.group(2).startswith("spare_r") and scan_input and "'" not in scan_input.group(1):
            flop = match
            break
    spare = next((match for match in INSTANCE.finditer(text) if match.group(2) == SPARE), None)
    if flop is None or spare is None:
        say(f"no scan flop with a connected scan input, or no {SPARE}, in {options.netlist}")
        return 1
    net = SCAN_INPUT.search(flop.group(3)).group(1)

    # Feed the spare from that net and the flop from the spare
    flop_text = flop.group(0).replace(f".SCD({net})", f".SCD({SPLICED})", 1)
    spare_text = SCAN_INPUT.sub(lambda _: f".SCD({net})", spare.group(0), count=1)
    spare_text = spare_text[:-2] + f",\n    .Q({SPLICED}));"
    edits = sorted([(flop.start(), flop.end(), flop_text), (spare.start(), spare.end(), spare_text)], reverse=True)
    for start, end, replacement in edits:
        text = text[:start] + replacement + text[end:]
    text = re.sub(r"^(\s*wire\s)", rf" wire {SPLICED};\n\1", text, count=1, flags=re.M)
    options.out.parent.mkdir(parents=True, exist_ok=True)
    options.out.write_text(text)
    say(f"{SPARE} now feeds {flop.group(2)} from {net.strip()}, written to {options.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
