#!/usr/bin/env python3
# Scan shift simulation

import argparse
import random
import re
import subprocess
import sys
from pathlib import Path

from change_listing import ListingError, read_listing

PATTERN_BITS = 64
SHIFT_PERIOD_NS = 40
CHAIN_LINE = re.compile(r"^scan: chain (\S+) to (\S+) on (\S+), (\d+) flops$")
CAPTURE_LINE = re.compile(r"^capture (\d+) ([01xzXZ]+)$")


def say(text):
    print(f"scan_shift: {text}", flush=True)


def fail(text):
    say(text)
    say("FAIL")
    sys.exit(1)


def read_chains(report):
    if not report.is_file():
        fail(f"missing scan report {report}")
    chains = []
    for line in report.read_text().splitlines():
        match = CHAIN_LINE.match(line.strip())
        if match:
            scan_in, scan_out, clock, length = match.groups()
            chains.append({"in": scan_in, "out": scan_out, "clock": clock, "length": int(length)})
    if not chains:
        fail(f"no chain in the scan report {report}")
    return chains


def module_text(netlist, name):
    if not netlist.is_file():
        fail(f"missing netlist {netlist}")
    text = netlist.read_text()
    match = re.search(rf"^module {name}\b(.*?)^endmodule", text, re.S | re.M)
    if not match:
        fail(f"no module {name} in {netlist}")
    return match.group(1)


def read_ports(body):
    ports = []
    for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
        for name in names.split(","):
            ports.append((direction, width or "", name.strip()))
    return ports


def scan_flops(body, used=()):
    """Scan flops of the function, and the spare registers (spare_r*), which are on no chain
    unless a change used them."""
    names = re.findall(r"^\s*sg13g2_sdf\w+\s+(\S+)", body, re.M)
    absent = sorted(set(used) - set(names))
    if absent:
        fail(f"registers of the change that are no scan flops: {', '.join(absent)}")
    spares = sum(1 for name in names if name.startswith("spare_r") and name not in used)
    return len(names) - spares, spares


def write_bench(path, top, ports, chains, clocks, seed):
    generator = random.Random(seed)
    held = {"rst_n": 1, "ahb_hresetn": 1, "scan_en": 1, "test_mode": 1}
    lines = ["`timescale 1ns / 1ps", "", "module scan_tb;", ""]
    for direction, width, name in ports:
        kind = "logic" if direction == "input" else "wire"
        lines.append("  " + " ".join(filter(None, [kind, width, name])) + ";")
    lines.append("")
    connections = ",\n".join(f"    .{name}({name})" for _, _, name in ports)
    lines += [f"  {top} dut (", connections, "  );", ""]

    # Hold every input: the shift controls high, the rest low
    lines.append("  initial begin")
    for direction, width, name in ports:
        if direction == "input":
            lines.append(f"    {name} = '{held.get(name, 0)};")
    lines.append("  end")
    lines.append("")

    # Patterns and captures
    for index, chain in enumerate(chains):
        cycles = clocks[chain["clock"]]
        bits = "".join(generator.choice("01") for _ in range(cycles))
        chain["pattern"] = bits
        lines.append(f"  logic [0:{cycles - 1}] pattern_{index} = {cycles}'b{bits};")
        lines.append(f"  logic [0:{cycles - 1}] capture_{index};")
    lines.append("")

    # Shift each clock's chains with only that clock running
    half = SHIFT_PERIOD_NS // 2
    lines.append("  initial begin")
    lines.append("    #(100);")
    for clock, cycles in clocks.items():
        members = [index for index, chain in enumerate(chains) if chain["clock"] == clock]
        lines.append(f"    $display(\"shift {clock} {cycles} cycles, {len(members)} chains\");")
        lines.append(f"    for (int cycle = 0; cycle < {cycles}; cycle++) begin")
        for index in members:
            lines.append(f"      {chains[index]['in']} = pattern_{index}[cycle];")
        lines.append(f"      #({half}) {clock} = 1'b1;")
        lines.append(f"      #({half}) {clock} = 1'b0;")
        for index in members:
            lines.append(f"      capture_{index}[cycle] = {chains[index]['out']};")
        lines.append("    end")
    for index in range(len(chains)):
        lines.append(f"    $display(\"capture {index} %b\", capture_{index});")
    lines += ["    $finish;", "  end", "", "endmodule", ""]
    path.write_text("\n".join(lines))


def measured_length(pattern, capture):
    # The first bit shifted in leaves after the chain length in clock edges
    for edges in range(1, len(capture) - PATTERN_BITS + 2):
        window = capture[edges - 1:]
        if window == pattern[:len(window)]:
            return edges
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--scan-report", type=Path, required=True)
    parser.add_argument("--block", help="a hardened block inside the top")
    parser.add_argument("--block-netlist", type=Path)
    parser.add_argument("--block-scan-report", type=Path)
    parser.add_argument("--block-ports", default="tile_scan_in,tile_scan_out")
    parser.add_argument("--models", type=Path, nargs="+", required=True)
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--simulator", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--change", type=Path, help="change listing, whose registers lengthen their chain")
    options = parser.parse_args()

    for model in options.models:
        if not model.is_file():
            fail(f"missing simulation model {model}")

    # Chains and their lengths from the flow's scan report
    body = module_text(options.netlist, options.top)
    chains = read_chains(options.scan_report)

    # A metal-only change stitches spare registers into one chain, which grows by their number
    used = []
    if options.change:
        try:
            listing = read_listing(options.change, options.top)
        except ListingError as error:
            fail(str(error))
        used = listing["scan"]["registers"]
        grown = [chain for chain in chains if chain["in"] == listing["scan"]["chain"]]
        if not grown:
            fail(f"the scan report {options.scan_report} has no chain {listing['scan']['chain']}")
        say(f"change listing {options.change}: {len(used)} registers lengthen {grown[0]['in']} "
            f"from {grown[0]['length']} to {grown[0]['length'] + len(used)} flops")
        grown[0]["length"] += len(used)
    flops, spares = scan_flops(body, used)
    on_chain = sum(chain["length"] for chain in chains)
    say(f"{options.top}: {len(chains)} chains, {on_chain} flops on them, {flops} scan flops in {options.netlist}"
        + (f", and {spares} spare registers apart" if spares else ""))
    if on_chain != flops:
        fail(f"the scan report puts {on_chain} flops on chains, the netlist has {flops}")

    sources = [options.netlist]
    if options.block:
        block_body = module_text(options.block_netlist, options.block)
        block_chains = read_chains(options.block_scan_report)
        block_flops, block_spares = scan_flops(block_body)
        if sum(chain["length"] for chain in block_chains) != block_flops:
            fail(f"the {options.block} scan report does not cover its {block_flops} scan flops")
        if block_spares:
            say(f"{options.block}: {block_spares} spare registers apart from its {block_flops} scan flops")
        instances = re.findall(rf"^\s*{options.block}\s+(\S+)\s*\(", body, re.M)
        if not instances:
            fail(f"no instance of {options.block} in {options.netlist}")
        scan_in, scan_out = options.block_ports.split(",")
        per_block = len(block_chains)

        # Chain c of instance k is bit per_block * k + c of the top's block scan ports
        for instance in instances:
            number = re.search(r"(\d+)$", instance)
            if not number:
                fail(f"{instance} has no instance number")
            number = int(number.group(1))
            for chain_index, chain in enumerate(block_chains):
                bit = per_block * number + chain_index
                chains.append({"in": f"{scan_in}[{bit}]", "out": f"{scan_out}[{bit}]",
                               "clock": chain["clock"], "length": chain["length"],
                               "label": f"{instance} {chain['in']}"})
        say(f"{len(instances)} instances of {options.block}, {per_block} chains each")
        sources.append(options.block_netlist)

    # Each clock runs for its longest chain and the pattern
    clocks = {}
    for chain in chains:
        clocks[chain["clock"]] = max(clocks.get(chain["clock"], 0), chain["length"] + PATTERN_BITS)

    options.work.mkdir(parents=True, exist_ok=True)
    bench = options.work / "scan_tb.sv"
    write_bench(bench, options.top, read_ports(body), chains, clocks, options.seed)
    say(f"wrote {bench}")

    log = options.work / "simulation.log"
    command = [options.simulator, "scan_tb", str(options.work), str(bench), *map(str, options.models), *map(str, sources)]
    say("running the simulator: " + " ".join(command))
    with open(log, "w") as output:
        try:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT)
        except OSError as error:
            fail(f"the simulator does not start: {error}")
    if result.returncode != 0:
        fail(f"the simulator ended with {result.returncode}, see {log}")

    captures = {}
    for line in log.read_text().splitlines():
        match = CAPTURE_LINE.match(line.strip())
        if match:
            captures[int(match.group(1))] = match.group(2).lower()

    failures = 0
    for index, chain in enumerate(chains):
        label = chain.get("label", chain["in"])
        if index not in captures:
            say(f"FAIL {label}: no capture in {log}")
            failures += 1
            continue
        length = measured_length(chain["pattern"], captures[index])
        ok = length == chain["length"]
        failures += not ok
        shown = "no pattern seen" if length is None else f"{length} shifts"
        say(f"{'pass' if ok else 'FAIL'} {chain['in']} to {chain['out']} on {chain['clock']}"
            f"{' (' + chain['label'] + ')' if 'label' in chain else ''}: {shown}, expected {chain['length']}")

    say(f"{len(chains) - failures} of {len(chains)} chains shift their pattern in exactly their length")
    say("PASS" if failures == 0 else "FAIL")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
