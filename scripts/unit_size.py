#!/usr/bin/env python3
# Top cells by unit

import argparse
import collections
import re
import subprocess
import sys

# Units by top-level instance, with the schedule array taken out of the feeder
UNITS = [
    ("AHB-Lite slave", ["u_ahb"]),
    ("core-side access", ["u_access"]),
    ("registers", ["u_registers"]),
    ("sequencer", ["u_sequencer"]),
    ("feeder", ["u_feeder"]),
    ("schedule array", ["u_feeder.u_schedule"]),
    ("template memory wrappers", ["u_template0", "u_template1", "u_template2", "u_template3"]),
    ("table memory wrappers", ["u_table0", "u_table1", "g_tables.u_table0", "g_tables.u_table1"]),
    ("top level (code register, memory selects)", [""]),
]
CLOCK_GATES = "clock gates"
SYNCHRONIZERS = "synchronizers"
BORDER_BUFFERS = "buffers at kept borders"
SYNCHRONIZER_MODULES = ("txbf_bit_sync", "txbf_reset_sync")
CLOCK_GATE_CELL = re.compile(r"sg13g2_slgcp_")
FLOP_CELL = re.compile(r"sg13g2_s?df")
BUFFER_CELL = re.compile(r"sg13g2_buf_")
STANDARD_CELL = re.compile(r"sg13g2_")

MODULE = re.compile(r"^module\s+(\S+?)\s*\((.*?)^endmodule", re.M | re.S)
DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(?:\[[^\]]*\]\s+)?([^;]+);", re.M)
INSTANCE = re.compile(r"^  ([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\n  \);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)


def fail(message):
    print(f"unit_size: FAIL: {message}")
    sys.exit(1)


def base_module(name):
    return re.sub(r"(__[0-9a-f]+)?(\$\d+)?$", "", name)


def read_netlist(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    modules = {}
    for match in MODULE.finditer(text):
        name, body = match.group(1), match.group(2)
        ports = {}
        for direction, names in DECLARATION.findall(body):
            for port in names.split(","):
                ports[port.strip()] = direction
        instances = []
        for cell, instance, pins in INSTANCE.findall(body):
            if cell in ("input", "output", "inout", "wire", "assign"):
                continue
            instances.append((cell, instance.strip().lstrip("\\"), dict(CONNECTION.findall(pins))))
        modules[name] = (ports, instances)
    if not modules:
        fail(f"no module in {path}")
    # Hold the instances read to the lines that open one
    opened = len(re.findall(r"^  (?!input|output|inout|wire|assign)[A-Za-z_][\w$]*\s+\S+\s*\(\s*$", text, re.M))
    parsed = sum(len(instances) for _, instances in modules.values())
    if opened != parsed:
        fail(f"{path}: {opened} instances opened but {parsed} read")
    return modules


def read_areas(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    areas = {name: float(area) for name, area in re.findall(r"cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{\s*area\s*:\s*([\d.]+)", text)}
    if not areas:
        fail(f"no cell area in {path}")
    return areas


def port_direction(ports, net):
    return ports.get(re.sub(r"\s*\[\d+\]$", "", net).lstrip("\\").strip())


def border_buffers(modules, name, top):
    # Buffers fed by an input port, also through other such buffers, or driving an output port
    ports, instances = modules[name]
    border = set()
    if name == top:
        return border
    for _ in instances:
        driven = {pins.get("X") for cell, instance, pins in instances if instance in border}
        grown = {instance for cell, instance, pins in instances if BUFFER_CELL.match(cell) and (
            port_direction(ports, pins.get("A", "")) == "input" or pins.get("A") in driven
            or port_direction(ports, pins.get("X", "")) == "output")}
        if grown == border:
            break
        border = grown
    return border


def leaves(modules, name, path, trail, top):
    ports, instances = modules[name]
    border = border_buffers(modules, name, top)
    for cell, instance, pins in instances:
        full = f"{path}.{instance}" if path else instance
        if cell in modules:
            yield from leaves(modules, cell, full, trail + [base_module(cell)], top)
            continue
        yield cell, full, trail, instance in border


def unit_of(cell, path, trail, border):
    if not STANDARD_CELL.match(cell):
        return None
    if CLOCK_GATE_CELL.match(cell):
        return CLOCK_GATES
    if any(module in trail for module in SYNCHRONIZER_MODULES):
        return SYNCHRONIZERS
    if border:
        return BORDER_BUFFERS
    instance = path.rsplit(".", 1)[0] if "." in path else ""
    best = None
    for unit, prefixes in UNITS:
        for prefix in prefixes:
            inside = prefix == "" or instance == prefix or instance.startswith(prefix + ".")
            if inside and (best is None or len(prefix) > best[1]):
                best = (unit, len(prefix))
    return best[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("hierarchical", help="netlist that keeps the modules")
    parser.add_argument("flat", help="netlist of the flow")
    parser.add_argument("liberty", help="standard cell Liberty, for the areas")
    parser.add_argument("output", help="reStructuredText table")
    parser.add_argument("--top", default="txbf_top")
    parser.add_argument("--tolerance", type=float, default=0.01,
                        help="largest share by which the units may differ from the flat count once the border buffers are taken out")
    arguments = parser.parse_args()

    # Read both netlists
    print(f"unit_size: reading {arguments.hierarchical}")
    hierarchical = read_netlist(arguments.hierarchical)
    print(f"unit_size: reading {arguments.flat}")
    flat = read_netlist(arguments.flat)
    areas = read_areas(arguments.liberty)
    if arguments.top not in hierarchical or arguments.top not in flat:
        fail(f"module {arguments.top} missing from a netlist")
    if len(flat) != 1:
        fail(f"{arguments.flat} holds {len(flat)} modules, not one flat module")

    # Sort every standard cell into its unit
    names = [unit for unit, _ in UNITS] + [CLOCK_GATES, SYNCHRONIZERS, BORDER_BUFFERS]
    cells = collections.Counter()
    flops = collections.Counter()
    area = collections.Counter()
    macros = collections.Counter()
    kinds = collections.Counter()
    for cell, path, trail, border in leaves(hierarchical, arguments.top, "", [], arguments.top):
        kinds[cell] += 1
        unit = unit_of(cell, path, trail, border)
        if unit is None:
            macros[cell] += 1
            continue
        if cell not in areas:
            fail(f"no area for {cell} of {path}")
        cells[unit] += 1
        flops[unit] += bool(FLOP_CELL.match(cell))
        area[unit] += areas[cell]

    # Count the flat netlist
    flat_cells = collections.Counter(cell for cell, _, _ in flat[arguments.top][1])
    flat_standard = sum(count for cell, count in flat_cells.items() if STANDARD_CELL.match(cell))
    flat_flops = sum(count for cell, count in flat_cells.items() if FLOP_CELL.match(cell))
    flat_gates = sum(count for cell, count in flat_cells.items() if CLOCK_GATE_CELL.match(cell))
    flat_macros = collections.Counter({cell: count for cell, count in flat_cells.items() if not STANDARD_CELL.match(cell)})
    flat_area = sum(areas[cell] * count for cell, count in flat_cells.items() if STANDARD_CELL.match(cell))

    # Hold the split to the flat netlist
    total = sum(cells.values())
    units_only = total - cells[BORDER_BUFFERS]
    difference = units_only - flat_standard
    print(f"unit_size: {total} standard cells by unit, {cells[BORDER_BUFFERS]} of them border buffers; flat {flat_standard}")
    changed = {cell for cell in set(kinds) | set(flat_cells) if kinds[cell] != flat_cells[cell]}
    if any(not BUFFER_CELL.match(cell) for cell in changed):
        fail(f"cell kinds other than buffers differ from the flat netlist: {sorted(changed)}")
    if sum(flops.values()) != flat_flops:
        fail(f"{sum(flops.values())} flops by unit against {flat_flops} flat")
    if cells[CLOCK_GATES] != flat_gates:
        fail(f"{cells[CLOCK_GATES]} clock gate cells by unit against {flat_gates} gates flat")
    if macros != flat_macros:
        fail(f"macros differ: {dict(macros)} by unit, {dict(flat_macros)} flat")
    if abs(difference) > arguments.tolerance * flat_standard:
        fail(f"units without border buffers differ from the flat count by {difference}, more than {arguments.tolerance:.1%}")
    for unit in names[:-1]:
        if cells[unit] == 0:
            fail(f"no cell in unit {unit}")

    # Write the table
    commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True).stdout.strip() or "unknown"
    dirty = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no", "rtl", "designs", "constraints", "tools", "scripts/unit_size.py"],
                           capture_output=True, text=True).stdout.strip()
    rows = [(unit, f"{cells[unit]:,}", f"{flops[unit]:,}", f"{area[unit]:,.0f}") for unit in names]
    rows.append(("sum of the units", f"{total:,}", f"{sum(flops.values()):,}", f"{sum(area.values()):,.0f}"))
    rows.append(("flat netlist of the flow", f"{flat_standard:,}", f"{flat_flops:,}", f"{flat_area:,.0f}"))
    lines = [
        f".. Generated by scripts/unit_size.py (make top-size) from commit {commit}{' with local changes' if dirty else ''}.",
        ".. Do not edit by hand.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - unit",
        "     - cells",
        "     - flops",
        "     - cell area (um2)",
    ]
    for row in rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {value}" for value in row[1:])
    open(arguments.output, "w").write("\n".join(lines) + "\n")
    for row in rows:
        print(f"unit_size: {row[0]:44} {row[1]:>7} {row[2]:>7} {row[3]:>9}")
    print(f"unit_size: units differ from the flat count by {difference:+d} once the border buffers are taken out")
    print(f"unit_size: wrote {arguments.output}")


if __name__ == "__main__":
    main()
