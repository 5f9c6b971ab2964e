#!/usr/bin/env python3
# Scan chain listing for integration

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "scripts"))
from change_listing import ListingError, read_listing  # noqa: E402

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[(){},;.=\[\]:#]|\S")
SCAN_FLOP = re.compile(r"sg13g2_sdf\w+$")
# Spare registers of the base layers, tied off and on no chain
SPARE = re.compile(r"spare_r")
CHAIN_LINE = re.compile(r"^scan: chain (\S+) to (\S+) on (\S+), (\d+) flops$")

# Cells that repair puts on a net, which pass the scan data on unchanged or inverted
PASS = [(re.compile(r"sg13g2_(buf|dlygate\w*|dlyb\w*)_\d+$"), "A", "X", False),
        (re.compile(r"sg13g2_inv_\d+$"), "A", "Y", True)]
# Cells of a clock tree, followed from a clock pin back to its port
CLOCK_INPUTS = {"sg13g2_slgcp_1": "CLK"}


def say(text):
    print(f"handoff_scan: {text}", flush=True)


def fail(text):
    say(text)
    say("FAIL")
    sys.exit(1)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.instances = {}
        self.aliases = {}

    def net(self, name):
        while name in self.aliases:
            name = self.aliases[name]
        return name


def read_module(path, name):
    if not path.is_file():
        fail(f"missing netlist {path}")
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", path.read_text(), flags=re.S)
    match = re.search(rf"^module {re.escape(name)}\b(.*?)^endmodule", text, re.S | re.M)
    if not match:
        fail(f"no module {name} in {path}")
    tokens = TOKEN.findall(match.group(1))
    module = Module(name)
    index = tokens.index(";") + 1

    def identifier(at):
        word = tokens[at]
        if word.startswith("\\"):
            return word[1:], at + 1
        if at + 3 < len(tokens) and tokens[at + 1] == "[" and tokens[at + 3] == "]":
            return f"{word}[{tokens[at + 2]}]", at + 4
        return word, at + 1

    def expression(at):
        # A net, a bit of a bus, a constant or a concatenation, most significant bit first
        if tokens[at] == "{":
            bits = []
            at += 1
            while tokens[at] != "}":
                part, at = expression(at)
                bits += part
                if tokens[at] == ",":
                    at += 1
            return bits, at + 1
        if tokens[at] == ")":
            return [], at
        if "'" in tokens[at]:
            return [tokens[at]] * int(tokens[at].split("'")[0]), at + 1
        net, at = identifier(at)
        return [net], at

    while index < len(tokens):
        word = tokens[index]
        end = tokens.index(";", index)
        if word in ("input", "output", "inout"):
            width = 1
            at = index + 1
            if tokens[at] == "[":
                high, low = int(tokens[at + 1]), int(tokens[at + 3])
                width = abs(high - low) + 1
                at += 5
            for port in tokens[at:end]:
                if port != ",":
                    module.ports[port] = (word, width)
        elif word == "wire":
            pass
        elif word == "assign":
            left, at = identifier(index + 1)
            if tokens[at] != "=":
                fail(f"unparsed assignment in {name}: {' '.join(tokens[index:end])}")
            right, at = expression(at + 1)
            if at != end or len(right) != 1:
                fail(f"unparsed assignment in {name}: {' '.join(tokens[index:end])}")
            module.aliases[left] = right[0]
        else:
            cell = word
            instance, at = identifier(index + 1)
            if tokens[at] != "(":
                fail(f"unparsed statement in {name}: {' '.join(tokens[index:index + 6])}")
            at += 1
            pins = {}
            while tokens[at] != ")":
                if tokens[at] != "." or tokens[at + 2] != "(":
                    fail(f"unparsed connection of {instance}: {' '.join(tokens[at:at + 4])}")
                pin = tokens[at + 1]
                bits, at = expression(at + 3)
                if tokens[at] != ")":
                    fail(f"unparsed connection of {instance}.{pin}")
                pins[pin] = bits
                at += 1
                if tokens[at] == ",":
                    at += 1
            if at + 1 != end:
                fail(f"unparsed end of instance {instance}")
            module.instances[instance] = (cell, pins)
        index = end + 1
    return module


class Netlist:
    def __init__(self, module, blocks):
        self.module = module
        self.blocks = blocks
        self.loads = {}
        self.drivers = {}
        for instance, (cell, pins) in module.instances.items():
            block = blocks.get(cell)
            for pin, bits in pins.items():
                for position, bit in enumerate(bits):
                    # A bus pin's concatenation lists its most significant bit first
                    name = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - position}]"
                    net = module.net(bit)
                    if block is not None:
                        direction = block.ports[pin][0]
                    else:
                        direction = "output" if pin in ("Q", "Q_N", "X", "Y", "GCLK", "L_HI", "L_LO") else "input"
                    target = self.loads if direction == "input" else self.drivers
                    target.setdefault(net, []).append((instance, name))

    def pin_net(self, instance, pin):
        cell, pins = self.module.instances[instance]
        bits = pins.get(re.sub(r"\[\d+\]$", "", pin))
        if bits is None:
            return None
        match = re.search(r"\[(\d+)\]$", pin)
        bit = bits[len(bits) - 1 - int(match.group(1))] if match else bits[0]
        return self.module.net(bit)

    def port_net(self, port):
        return self.module.net(port)

    def passing(self, cell):
        for pattern, input_pin, output_pin, inverts in PASS:
            if pattern.match(cell):
                return input_pin, output_pin, inverts
        return None

    def successors(self, net, outputs):
        """Scan inputs, block scan inputs and scan ports reached from a net through repair buffers."""
        found = []
        seen = set()
        pending = [(net, False)]
        while pending:
            current, inverted = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for port in outputs.get(current, []):
                found.append(("port", port, inverted))
            for instance, pin in self.loads.get(current, []):
                cell = self.module.instances[instance][0]
                if SCAN_FLOP.match(cell) and pin == "SCD":
                    found.append(("flop", instance, inverted))
                elif cell in self.blocks and pin.startswith("scan_in"):
                    found.append(("block", (instance, pin), inverted))
                else:
                    passed = self.passing(cell)
                    if passed and pin == passed[0]:
                        pending.append((self.pin_net(instance, passed[1]), inverted != passed[2]))
        return found

    def clock_port(self, net):
        for _ in range(64):
            if net in self.module.ports or re.sub(r"\[\d+\]$", "", net) in self.module.ports:
                return net
            drivers = self.drivers.get(net, [])
            if len(drivers) != 1:
                return None
            instance, _ = drivers[0]
            cell = self.module.instances[instance][0]
            pin = CLOCK_INPUTS.get(cell, "A")
            net = self.pin_net(instance, pin)
            if net is None:
                return None
        return None


def walk_chains(netlist, scan_ins, scan_outs, block_chains, change=None):
    # The registers of a change are spares that their listed chain takes as function registers
    change = change or {}
    module = netlist.module
    outputs = {}
    for name in scan_outs:
        outputs.setdefault(module.net(name), []).append(name)

    chains = []
    used = set()
    for scan_in in scan_ins:
        flops = []
        clocks = set()
        inverted = False
        net = netlist.port_net(scan_in)
        while True:
            found = netlist.successors(net, outputs)
            if len(found) != 1:
                where = flops[-1] if flops else scan_in
                fail(f"chain from {scan_in}: {len(found)} scan successors after {where}"
                     + "".join(f", {item[1]}" for item in found[:4]))
            kind, target, flipped = found[0]
            inverted = inverted != flipped
            if kind == "port":
                scan_out = target
                break
            if kind == "flop":
                if SPARE.match(target) and target not in change:
                    fail(f"spare register {target} is on the chain from {scan_in}")
                if change.get(target, scan_in) != scan_in:
                    fail(f"{target} of the change is on the chain from {scan_in}, not on {change[target]}")
                if target in used:
                    fail(f"{target} is on two chains")
                used.add(target)
                flops.append(target)
                clocks.add(netlist.clock_port(netlist.pin_net(target, "CLK")))
                net = netlist.pin_net(target, "Q")
            else:
                instance, pin = target
                inner = block_chains.get((netlist.module.instances[instance][0], pin))
                if inner is None:
                    fail(f"no chain inside {instance} starts at {pin}")
                flops += [f"{instance}/{flop}" for flop in inner["flops"]]
                clocks.add(netlist.clock_port(netlist.pin_net(instance, inner["clock"])))
                inverted = inverted != inner["inverted"]
                net = netlist.pin_net(instance, inner["out"])
            if net is None:
                fail(f"chain from {scan_in} ends on an unconnected output")
        if None in clocks or len(clocks) != 1:
            fail(f"chain {scan_in} to {scan_out} has clocks {sorted(map(str, clocks))}, not one clock port")
        chain = {"in": scan_in, "out": scan_out, "clock": clocks.pop(), "flops": flops, "inverted": inverted}
        say(f"chain {scan_in} to {scan_out} on {chain['clock']}, {len(flops)} flops"
            f"{', inverting' if inverted else ''}")
        chains.append(chain)

    absent = sorted(name for name in change if name not in used)
    if absent:
        fail(f"registers of the change on no chain of {module.name}: {', '.join(absent)}")
    scan_flops = [name for name, (cell, _) in module.instances.items() if SCAN_FLOP.match(cell)]
    spares = sorted(name for name in scan_flops if SPARE.match(name) and name not in change)
    total = len(scan_flops) - len(spares)
    if len(used) != total:
        fail(f"{total - len(used)} of the {total} scan flops of {module.name} are on no chain")
    if spares:
        say(f"{len(spares)} spare registers of {module.name} on no chain, listed apart")
    return chains, spares


def scan_ports(module, names):
    found = []
    for name in names:
        if name not in module.ports:
            fail(f"{module.name} has no port {name}")
        direction, width = module.ports[name]
        found += [name] if width == 1 else [f"{name}[{bit}]" for bit in range(width)]
    return found


def compare_report(chains, report, label, grown=None):
    # A change that stitches registers into a chain grows it beyond the stitching report
    grown = grown or {}
    if not report.is_file():
        fail(f"missing scan report {report}")
    expected = {}
    for line in report.read_text().splitlines():
        match = CHAIN_LINE.match(line.strip())
        if match:
            expected[match.group(1)] = (match.group(2), match.group(3), int(match.group(4)))
    if not expected:
        fail(f"no chain in the scan report {report}")
    for chain in chains:
        if chain["in"] not in expected:
            continue
        found = (chain["out"], chain["clock"], len(chain["flops"]) - grown.get(chain["in"], 0))
        if found != expected.pop(chain["in"]):
            fail(f"{label} chain {chain['in']} is {found} in the netlist and otherwise in {report}")
    if expected:
        fail(f"{report} names chains that the netlist lacks: {', '.join(expected)}")
    say(f"{label} chains agree with the stitching report {report}")
    for scan_in, count in grown.items():
        say(f"{label} chain {scan_in} holds {count} more flops, the registers of the change")


def mode_settings(item):
    """Clock periods and constant inputs of one mode, from its written constraints."""
    if item.count("=") != 1:
        fail(f"unparsed mode {item}")
    name, path = item.split("=")
    path = Path(path)
    if not path.is_file():
        fail(f"missing constraints {path} of mode {name}")
    clocks = []
    constants = []
    for line in path.read_text().splitlines():
        if line.startswith("create_clock"):
            match = re.match(r"create_clock -name (\S+) -period ([\d.]+) \[get_ports \{?([^}\]]+)\}?\]$", line)
            if not match:
                fail(f"unparsed clock in {path}: {line}")
            period = float(match.group(2))
            clocks.append(f"{match.group(1)} {period:g} ns ({1000 / period:.4g} MHz)")
        elif line.startswith("set_case_analysis"):
            match = re.match(r"set_case_analysis (\S+) \[get_ports \{?([^}\]]+)\}?\]$", line)
            if not match:
                fail(f"unparsed constant in {path}: {line}")
            constants.append(f"{match.group(2)} {match.group(1)}")
    if not clocks:
        fail(f"no clock in {path}")
    say(f"mode {name}: {', '.join(clocks + constants)}")
    return name, ", ".join(clocks + constants)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--scan-in", default="scan_in", help="scan input ports, comma separated")
    parser.add_argument("--scan-out", default="scan_out", help="scan output ports, comma separated")
    parser.add_argument("--scan-report", type=Path, help="the stitching report, to compare lengths with")
    parser.add_argument("--block", help="a hardened block inside the top")
    parser.add_argument("--block-netlist", type=Path)
    parser.add_argument("--block-scan-report", type=Path)
    parser.add_argument("--sdc", action="append", default=[], help="MODE=FILE, the written constraints of a mode")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--change", type=Path, help="change listing, whose registers its chain takes as function registers")
    options = parser.parse_args()

    # Spare registers that a metal-only change stitched into a chain of the top
    change = {}
    if options.change:
        try:
            listing = read_listing(options.change, options.top)
        except ListingError as error:
            fail(str(error))
        change = {name: listing["scan"]["chain"] for name in listing["scan"]["registers"]}
        functions = {spare["instance"]: spare["function"] for spare in listing["spares"]}
        say(f"change listing {options.change}: {len(change)} registers on the chain from {listing['scan']['chain']}")

    # Chains inside the block, keyed by the block pin that starts each
    blocks = {}
    block_chains = {}
    if options.block:
        block = read_module(options.block_netlist, options.block)
        say(f"{options.block}: {len(block.instances)} instances read from {options.block_netlist}")
        inner, block_spares = walk_chains(Netlist(block, {}), scan_ports(block, ["scan_in"]),
                                          scan_ports(block, ["scan_out"]), {})
        if options.block_scan_report:
            compare_report(inner, options.block_scan_report, options.block)
        blocks[options.block] = block
        for chain in inner:
            block_chains[(options.block, chain["in"])] = chain

    module = read_module(options.netlist, options.top)
    say(f"{options.top}: {len(module.instances)} instances read from {options.netlist}")
    netlist = Netlist(module, blocks)
    chains, spares = walk_chains(netlist, scan_ports(module, options.scan_in.split(",")),
                                 scan_ports(module, options.scan_out.split(",")), block_chains, change)
    if options.block:
        for instance, (cell, _) in module.instances.items():
            if cell == options.block:
                spares += [f"{instance}/{name}" for name in block_spares]
    if options.scan_report:
        grown = {listing["scan"]["chain"]: len(change)} if change else {}
        compare_report(chains, options.scan_report, options.top, grown)

    # Listing: modes, then a table of chains, then each chain from scan input to scan output
    lines = [f"# {options.top} scan chains, traced from {options.netlist}"]
    if options.block:
        lines.append(f"# with the chains of each {options.block} instance traced from {options.block_netlist}")
    lines.append("# flops are listed from the scan input; the last one drives the scan output")
    lines.append("")
    if options.sdc:
        lines.append("mode\tclocks and fixed inputs")
        for item in options.sdc:
            name, settings = mode_settings(item)
            lines.append(f"{name}\t{settings}")
        lines.append("")
    lines.append("chain\tscan_in\tscan_out\tclock\tlength\tinverting")
    for number, chain in enumerate(chains):
        lines.append(f"{number}\t{chain['in']}\t{chain['out']}\t{chain['clock']}\t{len(chain['flops'])}\t"
                     f"{'yes' if chain['inverted'] else 'no'}")
    for number, chain in enumerate(chains):
        lines.append("")
        lines.append(f"chain {number}: {chain['in']} to {chain['out']} on {chain['clock']}, "
                     f"{len(chain['flops'])} flops")
        lines += [f"{position}\t{flop}" for position, flop in enumerate(chain["flops"], 1)]

    # Registers of the change, on their chain as function registers
    if change:
        lines += ["", f"registers of the change on chain {listing['scan']['chain']}: {len(change)}"]
        lines += [f"change\t{name}\t{functions[name]}" for name in listing["scan"]["registers"]]

    # Spare registers, whose scan pins are tied off
    if spares:
        lines += ["", f"spare registers on no chain: {len(spares)}"]
        lines += [f"spare\t{name}" for name in spares]
    options.out.parent.mkdir(parents=True, exist_ok=True)
    options.out.write_text("\n".join(lines) + "\n")
    say(f"wrote {len(chains)} chains, {sum(len(chain['flops']) for chain in chains)} flops, to {options.out}")
    if spares:
        say(f"listed {len(spares)} spare registers apart")
    say("PASS")


if __name__ == "__main__":
    main()
