#!/usr/bin/env python3
"""Place of each clock gate against the centroid of the registers behind it, from a DEF.

For every clock gate cell, the clock net from its gated output is followed through the clock
tree's buffers and inverters to the registers' clock pins. The report gives, per gate, the
registers and tree cells behind it, the distance from the gate to the registers' centroid, and
the registers' mean distance from that centroid (the subtree's radius), then the median and
worst over the gates, for the inferred gates, the RTL's gates and the spare gates apart. A gate
far from its registers' centroid against the subtree's radius pays a longer trunk into its
subtree.

The script judges nothing: it fails only on input that it can't read, a DEF with no clock gate,
or a gate whose net reaches no register.
"""

import argparse
import re
import statistics
import sys

GATE_CELL = re.compile(r'^sg13g2_slgcp_\d+$')
TREE_CELL = re.compile(r'^sg13g2_(buf|inv)_\d+$')
TREE_OUTPUT = {'X', 'Y'}
GATE_OUTPUT = 'GCLK'
REGISTER_CLOCK = {'CLK'}


def fail(message):
    print(f'gate_centroid: FAIL  {message}')
    sys.exit(1)


def read_def(path):
    """Components (name: cell, x, y in um) and nets (name: [(instance, pin)])."""
    try:
        text = open(path).read()
    except OSError as error:
        fail(f'{path}: {error}')
    units = re.search(r'^UNITS DISTANCE MICRONS (\d+) ;', text, re.M)
    if not units:
        fail(f'{path}: no UNITS line')
    scale = float(units.group(1))
    components = {}
    section = re.search(r'^COMPONENTS \d+ ;(.*?)^END COMPONENTS', text, re.S | re.M)
    if not section:
        fail(f'{path}: no COMPONENTS section')
    for match in re.finditer(r'^\s*- (\S+) (\S+)(.*?);', section.group(1), re.S | re.M):
        place = re.search(r'\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)', match.group(3))
        if place:
            components[match.group(1)] = (match.group(2), int(place.group(1)) / scale,
                                          int(place.group(2)) / scale)
    nets = {}
    section = re.search(r'^NETS \d+ ;(.*?)^END NETS', text, re.S | re.M)
    if not section:
        fail(f'{path}: no NETS section')
    for match in re.finditer(r'^\s*- (\S+)(.*?);', section.group(1), re.S | re.M):
        head = match.group(2).split('+', 1)[0]
        nets[match.group(1)] = re.findall(r'\( (\S+) (\S+) \)', head)
    return components, nets


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('--def', dest='def_file', required=True, help='placed or routed DEF')
    parser.add_argument('--title', default='Clock gates against their registers\' centroid')
    parser.add_argument('--top', type=int, default=5, help='gates listed, farthest first')
    args = parser.parse_args()

    components, nets = read_def(args.def_file)
    # The net on each instance's output pin
    driven = {}
    for net, pins in nets.items():
        for instance, pin in pins:
            if instance in components:
                cell = components[instance][0]
                if (GATE_CELL.match(cell) and pin == GATE_OUTPUT) or (TREE_CELL.match(cell) and pin in TREE_OUTPUT):
                    driven[instance] = net
    gates = sorted(name for name, (cell, _, _) in components.items() if GATE_CELL.match(cell))
    if not gates:
        fail(f'{args.def_file}: no clock gate cell')

    rows = []
    for gate in gates:
        if gate not in driven:
            fail(f'{gate}: no net on its gated output')
        registers, tree, queue, seen = [], 0, [driven[gate]], set()
        while queue:
            net = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            for instance, pin in nets[net]:
                if instance == 'PIN' or instance not in components or instance == gate:
                    continue
                cell, x, y = components[instance]
                if TREE_CELL.match(cell) and pin == 'A' and instance in driven:
                    tree += 1
                    queue.append(driven[instance])
                elif pin in REGISTER_CLOCK:
                    registers.append((x, y))
        if not registers:
            fail(f'{gate}: its gated clock reaches no register')
        cx = sum(x for x, _ in registers) / len(registers)
        cy = sum(y for _, y in registers) / len(registers)
        _, gx, gy = components[gate]
        distance = abs(gx - cx) + abs(gy - cy)
        radius = sum(abs(x - cx) + abs(y - cy) for x, y in registers) / len(registers)
        kind = 'spare' if gate.startswith('spare_r') else 'RTL' if gate.endswith('.u_cell') else 'inferred'
        rows.append((gate, kind, len(registers), tree, distance, radius))

    print(f'{args.title} ({args.def_file})')
    print('distances are Manhattan, in um; radius is the registers\' mean distance from their centroid')
    print(f'{"gates":<10} {"count":>6} {"registers":>10} {"tree cells":>11} {"distance median":>16} '
          f'{"distance worst":>15} {"radius median":>14} {"distance over radius, median":>29}')
    # Spare gates, each beside its two spare registers, stay out of the figures of the function
    spares = any(row[1] == 'spare' for row in rows)
    for kind in ('inferred', 'RTL', 'all') + (('spare',) if spares else ()):
        chosen = [row for row in rows if (kind == 'all' and row[1] != 'spare') or row[1] == kind]
        if not chosen:
            print(f'{kind:<10} {0:>6}')
            continue
        ratio = statistics.median(row[4] / row[5] if row[5] > 0 else 0.0 for row in chosen)
        print(f'{kind:<10} {len(chosen):>6} {sum(row[2] for row in chosen):>10} {sum(row[3] for row in chosen):>11} '
              f'{statistics.median(row[4] for row in chosen):>16.1f} {max(row[4] for row in chosen):>15.1f} '
              f'{statistics.median(row[5] for row in chosen):>14.1f} {ratio:>29.2f}')
    print(f'farthest {args.top} gates:')
    function = [row for row in rows if row[1] != 'spare']
    for gate, kind, count, tree, distance, radius in sorted(function, key=lambda row: -row[4])[:args.top]:
        print(f'  {gate} ({kind}): {count} registers, {tree} tree cells, {distance:.1f} um from their centroid, '
              f'radius {radius:.1f} um')


if __name__ == '__main__':
    main()
