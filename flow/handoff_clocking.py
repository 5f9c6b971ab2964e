#!/usr/bin/env python3
# Clock insertion delay and code bus timing for integration

import argparse
import math
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "scripts"))
import corners  # noqa: E402


def say(text):
    print(f"handoff_clocking: {text}", flush=True)


def fail(text):
    say(text)
    say("FAIL")
    sys.exit(1)


def number(text, row):
    try:
        return float(text)
    except ValueError:
        fail(f"unparsed number '{text}' in the row {' '.join(row)}")


def run_corner(options, corner):
    top_spef = corners.expand(options.top_spef, corner)
    block_spef = corners.expand(options.block_spef, corner)
    for path in (options.top_netlist, options.block_netlist, top_spef, block_spef, options.sdc):
        if not Path(path).is_file():
            fail(f"missing input {path}")
    out = options.work / f"{corner}.tsv"
    log = options.work / f"{corner}.log"
    environment = dict(os.environ)
    environment.update({
        "CHECK_THREADS": str(options.threads),
        "CHECK_CORNER": corner,
        "CHECK_FULL_ANNOTATION": "1",
        "CHECK_TOP": options.top,
        "CHECK_BLOCK": options.block,
        "CHECK_SDC": options.sdc,
        "CHECK_TOP_NETLIST": options.top_netlist,
        "CHECK_TOP_SPEF": top_spef,
        "CHECK_BLOCK_NETLIST": options.block_netlist,
        "CHECK_BLOCK_SPEF": block_spef,
        "CHECK_CLOCK_PORTS": options.clocks,
        "CHECK_OUTPUTS": " ".join(pattern for group in options.groups for pattern in group["patterns"]),
        "CHECK_OUT": str(out),
        # Count from the block's pins, as the timing models do
        "TXBF_SDC_NO_DRIVERS": "1",
    })
    if out.exists():
        out.unlink()
    say(f"{corner}: timing {options.top} with {top_spef} and {block_spef}, log {log}")
    with open(log, "w") as output:
        try:
            result = subprocess.run([*shlex.split(options.timer), "flow/handoff_clocking.tcl"], env=environment,
                                    stdout=output, stderr=subprocess.STDOUT)
        except OSError as error:
            fail(f"the timer does not start: {error}")
    if result.returncode != 0 or not out.is_file():
        tail = log.read_text().splitlines()[-5:]
        fail(f"the {corner} session ended with {result.returncode}: " + " | ".join(tail))

    ports = {}
    sinks = []
    outputs = []
    for line in out.read_text().splitlines():
        row = line.split("\t")
        if row[0] == "port" and len(row) == 3:
            ports[row[1]] = number(row[2], row)
        elif row[0] in ("register", "memory") and len(row) == 6:
            sinks.append({"kind": row[0], "clock": row[1], "scope": row[2], "pin": row[3],
                          "arrival": number(row[4], row)})
        elif row[0] == "output" and len(row) == 8:
            outputs.append({"port": row[1], "latest": number(row[2], row), "latest_from": row[3],
                            "earliest": number(row[4], row), "earliest_from": row[5],
                            "launched_by": {row[6], row[7]}})
        else:
            fail(f"unparsed row in {out}: {line}")
    return ports, sinks, outputs


def spare_register(pin):
    # Spare registers (spare_r*) sit behind a clock gate that is never enabled
    parts = pin.split("/")
    return len(parts) > 1 and parts[-2].startswith("spare_r")


def spread(values):
    return min(values), sum(values) / len(values), max(values)


def output_group(text, clock):
    """A group of outputs: port patterns with * and ?, and after @ the clock that launches them."""
    patterns, _, launch = text.partition("@")
    patterns = patterns.split()
    if not patterns:
        fail(f"no port pattern in the outputs '{text}'")
    expression = "|".join(re.escape(pattern).replace(r"\*", ".*").replace(r"\?", ".") for pattern in patterns)
    return {"label": " ".join(patterns), "patterns": patterns, "clock": launch or clock,
            "match": re.compile(f"(?:{expression})$")}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--timer", required=True)
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--top", required=True)
    parser.add_argument("--block", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--top-spef", required=True, help="{role} and {corner} stand for the corner")
    parser.add_argument("--block-netlist", required=True)
    parser.add_argument("--block-spef", required=True, help="{role} and {corner} stand for the corner")
    parser.add_argument("--clocks", default="clk,ahb_hclk")
    parser.add_argument("--outputs", action="append",
                        help="port patterns of a group of outputs, and after @ their clock if not the first; "
                             "may be given again, and is code* by default")
    parser.add_argument("--corners", default="slow typ fast")
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--out", type=Path, required=True)
    options = parser.parse_args()
    options.work.mkdir(parents=True, exist_ok=True)
    first_clock = options.clocks.split(",")[0]
    options.groups = [output_group(text, first_clock) for text in options.outputs or ["code*"]]

    insertion = ["corner\tclock\tsinks\tcount\tleast\tmean\tmost"]
    spare_count = 0
    spare_notes = {}
    output_rows = ["corner\toutputs\tcount\tearliest\tlatest\tearliest from\tlatest from"]
    for corner in options.corners.split():
        ports, sinks, outputs = run_corner(options, corner)

        # Insertion from the clock pin over each group of sinks
        for clock in options.clocks.split(","):
            if clock not in ports:
                fail(f"the {corner} report lacks the arrival at the {clock} pin")
            mine = [sink for sink in sinks if sink["clock"] == clock]
            registers = [sink for sink in mine if sink["kind"] == "register" and not spare_register(sink["pin"])]
            spares = [sink for sink in mine if sink["kind"] == "register" and spare_register(sink["pin"])]
            spare_count += len(spares)
            if not registers:
                fail(f"no register on {clock} at {corner}")
            groups = [("registers, all", registers),
                      (f"registers of {options.top} alone", [s for s in registers if s["scope"] == options.top]),
                      (f"registers in the {options.block} instances",
                       [s for s in registers if s["scope"] != options.top]),
                      ("memory clock pins", [sink for sink in mine if sink["kind"] == "memory"])]
            for label, members in groups:
                if not members or (label != "registers, all" and len(members) == len(registers)):
                    continue
                least, mean, most = spread([sink["arrival"] - ports[clock] for sink in members])
                insertion.append(f"{corner}\t{clock}\t{label}\t{len(members)}\t{least:.3f}\t{mean:.3f}\t{most:.3f}")
                say(f"{corner} {clock}: {label}, {len(members)} pins, {least:.3f} / {mean:.3f} / {most:.3f} ns")

            # Spare registers apart. Their gate's enable is tied low, so the timer may see no
            # clock edge reach them at all.
            if spares:
                label = "spare registers"
                arrivals = [sink["arrival"] - ports[clock] for sink in spares if math.isfinite(sink["arrival"])]
                if arrivals:
                    least, mean, most = spread(arrivals)
                    insertion.append(f"{corner}\t{clock}\t{label}\t{len(arrivals)}\t{least:.3f}\t{mean:.3f}\t{most:.3f}")
                    say(f"{corner} {clock}: {label}, {len(arrivals)} pins, {least:.3f} / {mean:.3f} / {most:.3f} ns")
                unclocked = len(spares) - len(arrivals)
                if unclocked:
                    spare_notes[clock] = max(spare_notes.get(clock, 0), unclocked)
                    say(f"{corner} {clock}: {unclocked} spare registers, no clock edge arrives")

        # Sort the outputs into their groups
        members = {group["label"]: [] for group in options.groups}
        for output in outputs:
            owners = [group for group in options.groups if group["match"].match(output["port"])]
            if len(owners) != 1:
                fail(f"{output['port']} falls in {len(owners)} groups of outputs, not one")
            group = owners[0]
            if output["launched_by"] != {group["clock"]}:
                fail(f"{output['port']} is launched by {' and '.join(sorted(output['launched_by']))} at {corner}, "
                     f"not by {group['clock']} alone")
            members[group["label"]].append(output)

        # Clock to output, from the edge at the pin of the launching clock
        for group in options.groups:
            mine = members[group["label"]]
            if not mine:
                fail(f"no output matches {group['label']} at {corner}")
            clock = group["clock"]
            if clock not in ports:
                fail(f"the {corner} report lacks the arrival at the {clock} pin")
            earliest = min(mine, key=lambda row: row["earliest"])
            latest = max(mine, key=lambda row: row["latest"])
            first = earliest["earliest"] - ports[clock]
            last = latest["latest"] - ports[clock]
            output_rows.append(f"{corner}\t{group['label']}\t{len(mine)}\t{first:.3f}\t{last:.3f}\t"
                               f"{earliest['port']} from {earliest['earliest_from']}\t"
                               f"{latest['port']} from {latest['latest_from']}")
            say(f"{corner} {group['label']}: {len(mine)} outputs, clock to output {first:.3f} to {last:.3f} ns")

    options.out.parent.mkdir(parents=True, exist_ok=True)
    lines = [f"# {options.top} clock insertion delay and clock to output, from {options.top_netlist} and "
             f"{options.block_netlist}",
             f"# with the parasitics {options.top_spef} and {options.block_spef}",
             "# Written by flow/handoff_clocking.py. Times in ns from the edge at the block's clock pin, with",
             f"# nominal delays (no derate), the constraints of mode func from {options.sdc} without the",
             "# port drivers, and the tiles' registers counted flat.",
             *(["# Spare registers (spare_r*) are counted apart from the registers of the function."]
               if spare_count else []),
             *[f"# No {clock} edge reaches {count} spare registers behind their gates, whose enables are tied low."
               for clock, count in spare_notes.items()],
             *[f"# The outputs {group['label']} count from the edge at the {group['clock']} pin."
               for group in options.groups if group["clock"] != first_clock],
             "",
             "insertion delay", *insertion, "", "clock to output", *output_rows]
    options.out.write_text("\n".join(lines) + "\n")
    say(f"wrote {options.out}")
    say("PASS")


if __name__ == "__main__":
    main()
