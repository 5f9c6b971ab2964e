#!/usr/bin/env python3
# Power table by group and unit

import argparse
import csv
import json
import re
import sys
from collections import Counter, defaultdict, deque
from pathlib import Path

GROUPS = ('clock', 'sequential', 'combinational', 'macro', 'pad')
KINDS = ('internal', 'switching', 'leakage', 'total')
TOLERANCE = 0.005

# Registers take the first unit whose pattern matches their source name. The order also breaks
# ties when a cell of logic is as near to registers of two units.
UNITS = {
    'txbf_tile': [
        ('element-beam template buffers', r'g_element_beam\[\d+\]\.u_element_beam\.g_buffer\['),
        ('element-beam delay counters', r'g_element_beam\[\d+\]\.u_element_beam\.(phase|coarse|started)\b'),
        ('element-beam segment registers',
         r'g_element_beam\[\d+\]\.u_element_beam\.(sample_now|sample_next|segment_started)\b'),
        ('element-beam interpolation and apodization',
         r'g_element_beam\[\d+\]\.u_element_beam\.(sample_value|segment_phase|weight)\b'),
        ('beam sums', r'g_element\[\d+\]\.u_beam_sum\.'),
        ('quantizers', r'g_element\[\d+\]\.u_quantizer\.'),
        ('bus stage', r'u_bus\.'),
        ('configuration registers', r'u_config\.'),
        ('code chain', r'code_chain\b'),
        ('fire-window valids', r'(delay|segment|interpolate|apodize|sum)_valid$'),
    ],
    'txbf_top': [
        ('schedule array', r'u_feeder\.u_schedule\.'),
        ('feeder', r'u_feeder\.'),
        ('template SRAM macros', r'u_template\d+\.u_sram$'),
        ('table SRAM macros', r'(g_tables\.)?u_table\d+\.u_sram$'),
        ('memory wrappers', r'(g_tables\.)?u_(template|table)\d+\.'),
        ('reset synchronizers', r'(u_core_reset_sync|u_control_reset_sync|u_access\.u_fabric_(reset|control)_sync'
                                r'|u_ahb\.u_core_reset_sync)\.'),
        ('access unit', r'u_access\.'),
        ('AHB slave', r'u_ahb\.'),
        ('sequencer', r'u_sequencer\.'),
        ('element mask', r'(u_registers\.element_mask|mask_copy)\b'),
        ('register file', r'u_registers\.'),
        ('code output register', r'code_q\b'),
        ('tiles', r'u_tile\d+$'),
    ],
}
MACRO_UNITS = {'template SRAM macros', 'table SRAM macros', 'tiles'}

TRUNK = 'clock trunk above the gates'
FREE_LEAVES = 'clock leaves without a gate'
GATES = 'clock gates and their subtrees'
HOLD = 'hold buffers'
OTHER = 'other logic'
PHYSICAL = 'fill and antenna cells'
# Spare cells of the base layers, by name, are a unit of their own whatever their group
SPARE = 'spare cells'
SPARE_NAME = re.compile(r'spare_r')

HOLD_CLASSES = ('scan shift', 'functional flop to flop', 'into the SRAMs', 'across the tile row',
                'output port', 'input port', 'other')


class TableError(Exception):
    pass


def say(text):
    print(f'power_table: {text}', flush=True)


def base_name(pin):
    return pin.split('[', 1)[0]


class Cell:
    def __init__(self, name, macro):
        self.name = name
        self.macro = macro
        self.memory = False
        self.pad = False
        self.sequential = False
        self.gate = False
        self.directions = {}
        self.clock_pins = set()
        self.gate_clock_pins = set()
        self.scan_pins = set()
        self.reset_pins = set()

    def outputs(self, pin):
        return self.directions.get(base_name(pin)) in ('output', 'inout')

    def inputs(self, pin):
        return self.directions.get(base_name(pin)) in ('input', 'inout')


GROUP_OPEN = re.compile(r'(\w+)\s*\(\s*"?([^")]*?)"?\s*\)\s*\{')
ATTRIBUTE = re.compile(r'(\w+)\s*:\s*"?([^";]*?)"?\s*;')


def read_liberty(path, macro, cells):
    text = re.sub(r'/\*.*?\*/', '', Path(path).read_text(), flags=re.S)
    stack = []
    cell = None
    for line in text.splitlines():
        opened = GROUP_OPEN.search(line)
        if opened:
            kind, name = opened.group(1), opened.group(2)
            if kind == 'cell' and not stack[1:]:
                cell = cells.setdefault(name, Cell(name, macro))
            elif cell is not None and stack[-1][0] == 'cell':
                if kind in ('ff', 'latch', 'statetable'):
                    cell.sequential = True
                elif kind == 'memory':
                    cell.memory = True
            stack.append((kind, name))
        elif '{' in line:
            stack.append(('', ''))
        attribute = ATTRIBUTE.search(line)
        if attribute and cell is not None and stack:
            key, value = attribute.group(1), attribute.group(2).strip()
            kinds = [kind for kind, _ in stack]
            pin = next((name for kind, name in reversed(stack) if kind in ('pin', 'bus')), None)
            pin = base_name(pin) if pin else None
            in_test = 'test_cell' in kinds
            if kinds[-1] in ('pin', 'bus') and pin and key == 'direction' and not in_test:
                cell.directions[pin] = value
            elif kinds[-1] in ('pin', 'bus') and pin and key == 'clock' and value == 'true' and not in_test:
                cell.clock_pins.add(pin)
            elif kinds[-1] in ('pin', 'bus') and pin and key == 'clock_gate_clock_pin' and value == 'true':
                cell.gate_clock_pins.add(pin)
            elif kinds[-1] == 'pin' and in_test and key == 'signal_type' and value == 'test_scan_in':
                cell.scan_pins.add(pin)
            elif kinds[-1] in ('ff', 'latch') and not in_test and key in ('clear', 'preset'):
                cell.reset_pins.update(re.findall(r'[A-Za-z_]\w*', value))
            elif kinds[-1] == 'cell' and key == 'clock_gating_integrated_cell':
                cell.gate = True
            elif kinds[-1] == 'cell' and key == 'pad_cell' and value == 'true':
                cell.pad = True
        if '}' in line:
            for _ in range(line.count('}')):
                if stack:
                    kind, _ = stack.pop()
                    if kind == 'cell':
                        cell = None


TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?)|(\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+)|(\d+)|(\S)")


class Netlist:
    def __init__(self):
        self.module = None
        self.ports = {}
        self.port_nets = {}
        self.cells = {}
        self.pins = {}
        self.drivers = defaultdict(list)
        self.loads = defaultdict(list)


def read_netlist(path, cells):
    text = re.sub(r'//[^\n]*|/\*.*?\*/', '', Path(path).read_text(), flags=re.S)
    tokens = [next(group for group in match.groups() if group is not None) for match in TOKEN.finditer(text)]
    netlist = Netlist()
    aliases = {}
    instances = []
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            raise TableError(f'{path}: the netlist ends inside a statement')
        token = tokens[position]
        if expected is not None and token != expected:
            raise TableError(f'{path}: expected {expected!r} near token {position} ({token!r})')
        position += 1
        return token

    def peek():
        return tokens[position] if position < len(tokens) else ''

    def connection():
        if peek() == ')':
            return []
        if peek() == '{':
            take('{')
            nets = [take()]
            while peek() == ',':
                take(',')
                nets.append(take())
            take('}')
            return nets
        return [take()]

    # Read the module's statements
    while position < len(tokens):
        word = take()
        if word == 'module':
            if netlist.module is not None:
                raise TableError(f'{path}: more than one module; the table needs a flat netlist')
            netlist.module = take()
            while take() != ';':
                pass
        elif word in ('input', 'output', 'inout'):
            bits = None
            if peek() == '[':
                take('[')
                high = int(take())
                take(':')
                low = int(take())
                take(']')
                bits = range(min(high, low), max(high, low) + 1)
            while True:
                name = take()
                for bit in (bits if bits is not None else [None]):
                    netlist.ports[name if bit is None else f'{name}[{bit}]'] = word
                if take() == ';':
                    break
        elif word == 'wire':
            while take() != ';':
                pass
        elif word == 'assign':
            target = take()
            take('=')
            source = take()
            take(';')
            aliases[target] = source
        elif word == 'endmodule':
            break
        else:
            name = take()
            take('(')
            connections = []
            while peek() not in (')', ''):
                take('.')
                pin = take()
                take('(')
                nets = connection()
                take(')')
                if len(nets) == 1:
                    connections.append((pin, nets[0]))
                else:
                    connections.extend((f'{pin}[{len(nets) - 1 - index}]', net) for index, net in enumerate(nets))
                if peek() == ',':
                    take(',')
            take(')')
            take(';')
            instances.append((word, name, connections))
    if netlist.module is None:
        raise TableError(f'{path}: no module')

    # Join nets that an assign names twice
    def canonical(net):
        seen = 0
        while net in aliases and seen < 100:
            net, seen = aliases[net], seen + 1
        return net

    for port, direction in netlist.ports.items():
        net = netlist.port_nets[port] = canonical(port)
        if direction == 'input':
            netlist.drivers[net].append((None, port))
        else:
            netlist.loads[net].append((None, port))

    # Connect each instance by its cell's pin directions
    for cell_name, name, connections in instances:
        cell = cells.get(cell_name)
        if cell is None:
            if any(not re.fullmatch(r"\d+'.*", net) for _, net in connections):
                raise TableError(f'{path}: cell {cell_name} of {name} has no Liberty')
            cell = cells.setdefault(cell_name, Cell(cell_name, False))
        netlist.cells[name] = cell
        pins = []
        for pin, net in connections:
            if re.fullmatch(r"\d+'.*", net):
                continue
            net = canonical(net)
            if base_name(pin) not in cell.directions:
                raise TableError(f'{path}: pin {pin} of {name} is not in the Liberty of {cell_name}')
            pins.append((pin, net))
            if cell.outputs(pin):
                netlist.drivers[net].append((name, pin))
            if cell.inputs(pin):
                netlist.loads[net].append((name, pin))
        netlist.pins[name] = pins
    return netlist


def read_power(path):
    power = {}
    with open(path, newline='') as file:
        reader = csv.reader(file, delimiter='\t')
        header = next(reader, None)
        expected = ['instance', 'cell', 'internal_w', 'switching_w', 'leakage_w', 'total_w']
        if header != expected:
            raise TableError(f'{path}: header {header}, expected {expected}')
        for number, row in enumerate(reader, 2):
            if len(row) != 6:
                raise TableError(f'{path}:{number}: {len(row)} columns, expected 6')
            try:
                values = [float(value) * 1e3 for value in row[2:]]
            except ValueError:
                raise TableError(f'{path}:{number}: unparsed power {row[2:]}')
            if row[0] in power:
                raise TableError(f'{path}:{number}: instance {row[0]} listed twice')
            power[row[0]] = (row[1], values)
    return power


def read_report(path):
    report = json.loads(Path(path).read_text())
    figures = report.get('figures', {})
    wanted = ['power_mw'] + [f'{kind}_power_mw' for kind in KINDS[:3] + GROUPS]
    missing = [name for name in wanted if not isinstance(figures.get(name), (int, float))]
    if missing:
        raise TableError(f'{path}: no figure {", ".join(missing)}')
    return {name: float(figures[name]) for name in wanted}


def read_registers(path):
    record = {}
    with open(path, newline='') as file:
        for number, line in enumerate(file, 1):
            line = line.rstrip('\n')
            if not line or line.startswith('#'):
                continue
            fields = line.split('\t')
            if len(fields) != 6:
                raise TableError(f'{path}:{number}: {len(fields)} columns, expected 6')
            source, fate, instance, _, _, detail = fields
            if fate == 'kept':
                gate = detail[len('behind the clock gate '):] if detail.startswith('behind the clock gate ') else None
                record[instance] = (source, gate)
    if not record:
        raise TableError(f'{path}: no kept register')
    return record


class Level:
    """The netlist's instances sorted into groups, units and the clock network."""

    def __init__(self, netlist, record, clocks, hold_pattern):
        self.netlist = netlist
        if netlist.module not in UNITS:
            raise TableError(f'no unit table for module {netlist.module}')
        self.rules = [(unit, re.compile(pattern)) for unit, pattern in UNITS[netlist.module]]
        self.order = {unit: index for index, (unit, _) in enumerate(self.rules)}
        self.record = record
        self.clocks = clocks
        self.hold_pattern = re.compile(hold_pattern)
        self.notes = []

    def rule_unit(self, name, macros=True):
        for unit, pattern in self.rules:
            if (macros or unit not in MACRO_UNITS) and pattern.match(name):
                return unit
        return None

    def inputs(self, name):
        cell = self.netlist.cells[name]
        return [net for pin, net in self.netlist.pins[name] if cell.inputs(pin)]

    def outputs(self, name):
        cell = self.netlist.cells[name]
        return [net for pin, net in self.netlist.pins[name] if cell.outputs(pin)]

    def sort(self):
        netlist = self.netlist
        cells = netlist.cells
        self.registers = {name for name, cell in cells.items() if cell.sequential and not cell.gate and not cell.macro}
        self.macros = {name for name, cell in cells.items() if cell.macro}

        # Assign registers from the record
        self.register_unit = {}
        self.record_gate = {}
        unrecorded = 0
        self.spares = {name for name in cells if SPARE_NAME.match(name)}
        for name in sorted(self.registers):
            if name in self.spares:
                self.register_unit[name] = SPARE
                continue
            if name in self.record:
                source, gate = self.record[name]
                self.record_gate[name] = gate
            else:
                source = re.sub(r'\$_.*$', '', name)
                unrecorded += 1
            unit = self.rule_unit(source, macros=False)
            if unit is None:
                raise TableError(f'register {name} (source {source}) matches no unit')
            self.register_unit[name] = unit
        spare_registers = len(self.registers & self.spares)
        say(f'{len(self.registers) - spare_registers} registers, {unrecorded} of them not in the register record'
            + (f', and {spare_registers} spare registers' if spare_registers else ''))
        missing = [name for name in self.record if name not in cells]
        if missing:
            self.notes.append(f'{len(missing)} registers of the record are not in the netlist, '
                              f'for example {missing[0]}')

        self.trace_clocks()
        self.assign_logic()
        if self.spares:
            self.notes.append(f'{len(self.spares)} spare cells (spare_r*) form the unit {SPARE}, among them '
                              f'{spare_registers} registers and {len(self.gates & self.spares)} clock gates')

    def trace_clocks(self):
        netlist = self.netlist
        cells = netlist.cells
        self.clock_cells = set()
        self.gates = set()
        self.parent = {}
        self.clock_sinks = set()
        self.clock_on_data = 0
        queue = deque()
        seen = set()
        for clock in self.clocks:
            if netlist.ports.get(clock) != 'input':
                raise TableError(f'clock {clock} is not an input port of {netlist.module}')
            queue.append(netlist.port_nets[clock])
            seen.add(netlist.port_nets[clock])

        # Walk from each clock port through buffers, inverters and gates to the clock pins
        while queue:
            net = queue.popleft()
            drivers = [name for name, _ in netlist.drivers[net] if name is not None]
            driver = drivers[0] if drivers else None
            for name, pin in netlist.loads[net]:
                if name is None:
                    continue
                cell = cells[name]
                if cell.macro:
                    self.clock_sinks.add(name)
                    self.parent[name] = driver
                    continue
                if cell.gate:
                    if base_name(pin) not in cell.gate_clock_pins:
                        self.clock_on_data += 1
                        continue
                    self.gates.add(name)
                elif cell.sequential:
                    if base_name(pin) in cell.clock_pins:
                        self.clock_sinks.add(name)
                        self.parent[name] = driver
                    else:
                        self.clock_on_data += 1
                    continue
                elif not self.outputs(name):
                    continue
                if name in self.clock_cells:
                    continue
                self.clock_cells.add(name)
                self.parent[name] = driver
                for output in self.outputs(name):
                    if output not in seen:
                        seen.add(output)
                        queue.append(output)
        self.clock_nets = seen
        unclocked = sorted(self.registers - self.clock_sinks)
        if unclocked:
            raise TableError(f'{len(unclocked)} registers have no clock from {", ".join(self.clocks)}, '
                             f'for example {unclocked[0]}')
        if self.clock_on_data:
            self.notes.append(f'{self.clock_on_data} clock net loads are data pins')

        # Find the nearest gate above each part of the tree
        self.nearest_gate = {}

        def nearest(name):
            chain = []
            gate = None
            while name is not None:
                if name in self.nearest_gate:
                    gate = self.nearest_gate[name]
                    break
                chain.append(name)
                above = self.parent.get(name)
                if above in self.gates:
                    gate = above
                    break
                name = above
            for item in chain:
                self.nearest_gate[item] = gate
            return gate

        for name in sorted(self.clock_cells | self.clock_sinks):
            nearest(name)

        # Mark the tree above every gate as trunk. A spare gate's clock pin is a leaf of the tree
        # like a register's, so the buffers above it stay as they would be without it.
        self.trunk = set()
        for gate in self.gates - self.spares:
            name = self.parent.get(gate)
            while name is not None and name not in self.trunk and self.nearest_gate.get(name) is None:
                self.trunk.add(name)
                name = self.parent.get(name)

        # Give each gate the unit of the registers right behind it, or else of all below it
        below = defaultdict(list)
        for register in self.registers:
            gate = self.nearest_gate[register]
            direct = True
            while gate is not None:
                below[gate].append((register, direct))
                gate = self.nearest_gate.get(gate)
                direct = False
        self.gate_unit = {}
        for gate in sorted(self.gates):
            direct = [self.register_unit[name] for name, first in below[gate] if first]
            units = direct or [self.register_unit[name] for name, _ in below[gate]]
            self.gate_unit[gate] = self.majority(units) if units else OTHER

        # Compare the gates with the synthesis record's
        differ = [name for name in self.registers
                  if name in self.record_gate and self.record_gate[name] != self.nearest_gate[name]]
        self.record_differences = len(differ)
        say(f'clock network: {len(self.clock_cells)} cells, {len(self.gates)} of them gates; '
            f'{len(differ)} registers whose gate differs from the register record')

    def majority(self, units):
        counts = Counter(units)
        return min(counts, key=lambda unit: (-counts[unit], self.order.get(unit, len(self.order))))

    def endpoint_unit(self, name):
        if name in self.registers:
            return self.register_unit[name]
        if name in self.gates:
            return self.gate_unit[name]
        if name in self.macros:
            return self.rule_unit(name, macros=False)
        return None

    def assign_logic(self):
        netlist = self.netlist
        cells = netlist.cells
        self.logic = {name for name in cells
                      if name not in self.registers and name not in self.macros
                      and name not in self.clock_cells and name not in self.spares and self.outputs(name)}
        self.logic_unit = {}
        how = {}

        # Cells that keep a unit's path in their name
        for name in sorted(self.logic):
            unit = self.rule_unit(name, macros=False) if '.' in name else None
            if unit is not None:
                self.logic_unit[name] = unit
                how[name] = 'name'

        # Spread units from their nets through the logic, nearest first
        def spread(seeds, forward):
            net_unit = {}
            queue = deque()
            for _, _, net, unit in sorted(seeds):
                if net not in net_unit:
                    net_unit[net] = unit
                    queue.append(net)
            found = {}
            expanded = set()
            while queue:
                net = queue.popleft()
                unit = net_unit[net]
                ends = netlist.loads[net] if forward else netlist.drivers[net]
                for name, _ in ends:
                    if name not in self.logic or name in expanded:
                        continue
                    expanded.add(name)
                    if name not in self.logic_unit:
                        found[name] = unit
                    for next_net in (self.outputs(name) if forward else self.inputs(name)):
                        if next_net not in net_unit:
                            net_unit[next_net] = unit
                            queue.append(next_net)
            return found

        # Nearest register, gate or memory forward through the fan-out
        seeds = []
        for name in self.registers | self.gates | self.macros:
            unit = self.endpoint_unit(name)
            if unit is None:
                continue
            cell = cells[name]
            for pin, net in netlist.pins[name]:
                if cell.inputs(pin) and net not in self.clock_nets:
                    seeds.append((self.order.get(unit, len(self.order)), name, net, unit))
        found = spread(seeds, forward=False)
        self.logic_unit.update(found)
        how.update(dict.fromkeys(found, 'forward'))

        # Else the nearest register or memory back through the fan-in
        seeds = []
        for name in self.registers | self.macros:
            unit = self.endpoint_unit(name)
            if unit is None:
                continue
            for net in self.outputs(name):
                seeds.append((self.order.get(unit, len(self.order)), name, net, unit))
        found = spread(seeds, forward=True)
        self.logic_unit.update(found)
        how.update(dict.fromkeys(found, 'backward'))

        # Count the rules on the cells outside the hold buffers' row
        self.logic_rule = Counter(how.get(name, 'other') for name in self.logic
                                  if not self.hold_pattern.fullmatch(name))
        rule = self.logic_rule
        say(f'logic: {sum(rule.values())} cells besides hold buffers, {rule["name"]} by name, '
            f'{rule["forward"]} by the registers they drive, {rule["backward"]} by the registers that drive them, '
            f'{rule["other"]} other')

    def group(self, name):
        cell = self.netlist.cells[name]
        if cell.macro:
            return 'macro'
        if cell.pad:
            return 'pad'
        # The sign-off books a spare clock gate as combinational, since no clock passes a gate
        # whose enable is tied low
        if name in self.clock_cells and not (name in self.spares and name in self.gates):
            return 'clock'
        if cell.sequential:
            return 'sequential'
        return 'combinational'

    def row(self, name):
        if name in self.spares:
            return SPARE
        if name in self.macros:
            return self.rule_unit(name) or OTHER
        if name in self.registers:
            return self.register_unit[name]
        if name in self.clock_cells:
            if name in self.gates or self.nearest_gate.get(name) is not None:
                return GATES
            return TRUNK if name in self.trunk else FREE_LEAVES
        if self.hold_pattern.fullmatch(name):
            return HOLD
        if name in self.logic:
            return self.logic_unit.get(name, OTHER)
        return PHYSICAL

    # Hold buffers by the class of the paths that they pad
    def hold_class(self, name, row_level, scan_ports):
        netlist = self.netlist
        cells = netlist.cells
        ends = set()
        seen = {name}
        queue = deque(self.outputs(name))
        visited = set(queue)
        while queue:
            net = queue.popleft()
            for load, pin in netlist.loads[net]:
                if load is None:
                    ends.add('scan' if scan_ports.match(pin) else 'port')
                    continue
                cell = cells[load]
                if load in self.registers:
                    pin = base_name(pin)
                    ends.add('scan' if pin in cell.scan_pins else 'reset' if pin in cell.reset_pins
                             else 'clock' if pin in cell.clock_pins else 'data')
                elif load in self.gates:
                    ends.add('gate')
                elif cell.macro:
                    ends.add('memory' if cell.memory else 'block')
                elif load in self.logic and load not in seen:
                    seen.add(load)
                    for output in self.outputs(load):
                        if output not in visited:
                            visited.add(output)
                            queue.append(output)
        starts = set()
        seen = {name}
        queue = deque(self.inputs(name))
        visited = set(queue)
        while queue:
            net = queue.popleft()
            for driver, pin in netlist.drivers[net]:
                if driver is None:
                    starts.add('scan' if scan_ports.match(pin) else 'port')
                    continue
                cell = cells[driver]
                if driver in self.registers:
                    starts.add('register')
                elif cell.macro:
                    starts.add('memory' if cell.memory else 'block')
                elif driver in self.logic and driver not in seen:
                    seen.add(driver)
                    inputs = self.inputs(driver)
                    if not inputs:
                        starts.add('constant')
                    for input_net in inputs:
                        if input_net not in visited:
                            visited.add(input_net)
                            queue.append(input_net)
        if 'scan' in ends or 'scan' in starts:
            return 'scan shift', ends, starts
        if 'memory' in ends:
            return 'into the SRAMs', ends, starts
        if 'block' in ends or 'block' in starts or row_level and ('port' in ends or 'port' in starts):
            return 'across the tile row', ends, starts
        if 'port' in ends:
            return 'output port', ends, starts
        if 'port' in starts:
            return 'input port', ends, starts
        if ends == {'data'} and starts and starts <= {'register', 'memory'}:
            return 'functional flop to flop', ends, starts
        return 'other', ends, starts


def add(total, values):
    for index, value in enumerate(values):
        total[index] += value


def close(value, figure):
    return abs(value - figure) <= TOLERANCE * abs(figure) + 1e-6


def build_tables(args):
    cells = {}
    for path in args.liberty:
        read_liberty(path, False, cells)
    for path in args.macro_liberty:
        read_liberty(path, True, cells)
    say(f'{len(cells)} cells from {len(args.liberty) + len(args.macro_liberty)} Liberty files')

    signoff = Path(args.signoff)
    report = read_report(signoff / 'report.json')
    power = read_power(signoff / 'power' / 'instances.tsv')
    say(f'{len(power)} instances in {signoff / "power" / "instances.tsv"}')
    netlist = read_netlist(args.netlist, cells)
    say(f'{netlist.module}: {len(netlist.cells)} instances, {len(netlist.ports)} port bits')
    record = read_registers(args.registers)

    # Every instance has exactly one power row
    extra = sorted(set(power) - set(netlist.cells))
    missing = sorted(set(netlist.cells) - set(power))
    if extra or missing:
        raise TableError(f'netlist instances without a power row: {len(missing)}'
                         f'{" (" + missing[0] + ")" if missing else ""}, power rows of no instance: {len(extra)}'
                         f'{" (" + extra[0] + ")" if extra else ""}')
    wrong = [name for name, (cell, _) in power.items() if netlist.cells[name].name != cell]
    if wrong:
        raise TableError(f'{len(wrong)} power rows name another cell than the netlist, for example {wrong[0]}')

    # Hardened blocks count with their own run's power, as the report does
    block_power = {}
    for item in args.block_report:
        cell_name, _, path = item.partition('=')
        block_power[cell_name] = read_report(path)['power_mw']
    values = {}
    for name, (cell_name, figures) in power.items():
        figures = list(figures)
        if netlist.cells[name].macro and not netlist.cells[name].memory and not any(figures):
            if cell_name not in block_power:
                raise TableError(f'block {name} ({cell_name}) has no power; give its own report with --block-report')
            figures[3] = block_power[cell_name]
        values[name] = figures

    level = Level(netlist, record, args.clock, args.hold_pattern)
    level.sort()

    # Groups against the report
    groups = {group: [0.0] * 4 for group in GROUPS}
    for name, figures in values.items():
        add(groups[level.group(name)], figures)
    total = [sum(groups[group][index] for group in GROUPS) for index in range(4)]
    checks = []
    for group in GROUPS:
        checks.append((f'{group}_power_mw', groups[group][3], report[f'{group}_power_mw']))
    for index, kind in enumerate(KINDS[:3]):
        checks.append((f'{kind}_power_mw', total[index], report[f'{kind}_power_mw']))
    checks.append(('power_mw', total[3], report['power_mw']))
    failures = [f'{name}: the instances sum to {value:.4f} mW, the report gives {figure:.4f} mW'
                for name, value, figure in checks if not close(value, figure)]
    for name, value, figure in checks:
        say(f'{name}: instances {value:.4f} mW, report {figure:.4f} mW')
    if failures:
        raise TableError('groups disagree with the report by more than 0.5%: ' + '; '.join(failures))

    # Units
    rows = defaultdict(lambda: {'instances': 0, 'registers': 0, 'blocks': 0, 'power': [0.0] * 4})
    for name, figures in values.items():
        row = rows[level.row(name)]
        row['instances'] += 1
        row['registers'] += name in level.registers
        row['blocks'] += name in level.macros and not netlist.cells[name].memory
        add(row['power'], figures)
    unit_total = [sum(row['power'][index] for row in rows.values()) for index in range(4)]
    if sum(row['instances'] for row in rows.values()) != len(values) or not close(unit_total[3], report['power_mw']):
        raise TableError(f'the units sum to {unit_total[3]:.4f} mW, the report gives {report["power_mw"]:.4f} mW')

    # Clock gates and their subtrees by unit
    gate_rows = defaultdict(lambda: {'gates': 0, 'registers': 0, 'buffers': 0,
                                     'gate_power': 0.0, 'buffer_power': 0.0})
    for gate in level.gates:
        row = gate_rows[level.gate_unit[gate]]
        row['gates'] += 1
        row['gate_power'] += values[gate][3]
    for name in level.clock_cells - level.gates:
        gate = level.nearest_gate.get(name)
        if gate is not None:
            row = gate_rows[level.gate_unit[gate]]
            row['buffers'] += 1
            row['buffer_power'] += values[name][3]
    for name in level.registers:
        gate = level.nearest_gate[name]
        if gate is not None:
            gate_rows[level.gate_unit[gate]]['registers'] += 1

    # Registers behind a gate or not, by unit
    gating = defaultdict(lambda: [0, 0.0, 0, 0.0])
    for name in level.registers:
        row = gating[level.register_unit[name]]
        offset = 0 if level.nearest_gate[name] is not None else 2
        row[offset] += 1
        row[offset + 1] += values[name][3]

    tables = {
        'module': netlist.module,
        'report': report,
        'groups': groups,
        'total': total,
        'rows': rows,
        'gate_rows': gate_rows,
        'gating': gating,
        'level': level,
        'values': values,
        'block_power': sum(values[name][3] for name in level.macros if not netlist.cells[name].memory),
    }

    # Hold buffers by path class
    holds = sorted(name for name in values if level.row(name) == HOLD)
    if not holds:
        raise TableError(f'no instance matches the hold buffers\' names {args.hold_pattern}; '
                         f'give them with --hold-pattern')
    classes = defaultdict(lambda: [0, 0.0])
    mixed = 0
    scan_ports = re.compile(args.scan_ports)
    for name in holds:
        kind, ends, _ = level.hold_class(name, args.row_level, scan_ports)
        classes[kind][0] += 1
        classes[kind][1] += values[name][3]
        mixed += len(ends) > 1
    tables['hold_classes'] = classes
    tables['hold_mixed'] = mixed
    delay_cells = [name for name in values if 'dlygate' in netlist.cells[name].name
                   and level.row(name) != HOLD]
    if delay_cells:
        level.notes.append(f'{len(delay_cells)} delay cells carry other names than the hold buffers '
                           f'(for example {sorted(delay_cells)[0]}) and stay with their units')
    say(f'{len(holds)} hold buffers, {sum(values[name][3] for name in holds):.4f} mW')
    return tables


def share(value, total):
    return f'{100 * value / total:.1f}' if total else '0.0'


def own_share(row, tables):
    own_mw = tables['report']['power_mw'] - tables['block_power']
    return '' if row['blocks'] else share(row['power'][3], own_mw)


def fmt(value):
    return f'{0.0 if abs(value) < 5e-5 else value:.4f}'


def write_csv(path, tables):
    report = tables['report']
    total_mw = report['power_mw']
    header = ['table', 'row', 'instances', 'registers', 'gates', 'buffers', 'internal_mw', 'switching_mw',
              'leakage_mw', 'total_mw', 'report_mw', 'share_pct', 'own_share_pct']
    with open(path, 'w', newline='') as file:
        writer = csv.writer(file, lineterminator='\n')

        def put(row):
            writer.writerow(row + [''] * (len(header) - len(row)))

        put(header)
        for group in GROUPS:
            values = tables['groups'][group]
            put(['group', group, '', '', '', '', *map(fmt, values), fmt(report[f'{group}_power_mw']),
                 share(values[3], total_mw)])
        put(['group', 'total', '', '', '', '', *map(fmt, tables['total']), fmt(total_mw), '100.0'])
        for name, row in sorted(tables['rows'].items(), key=lambda item: -item[1]['power'][3]):
            put(['unit', name, row['instances'], row['registers'], '', '', *map(fmt, row['power']), '',
                 share(row['power'][3], total_mw), own_share(row, tables)])
        for name, row in sorted(tables['gate_rows'].items(),
                                key=lambda item: -item[1]['gate_power'] - item[1]['buffer_power']):
            power = row['gate_power'] + row['buffer_power']
            put(['clock_gates', name, row['gates'] + row['buffers'], row['registers'], row['gates'],
                 row['buffers'], '', '', '', fmt(power), '', share(power, total_mw)])
        for name, (gated, gated_power, free, free_power) in sorted(tables['gating'].items()):
            put(['registers_gated', name, gated, gated, '', '', '', '', '', fmt(gated_power), '',
                 share(gated_power, total_mw)])
            put(['registers_ungated', name, free, free, '', '', '', '', '', fmt(free_power), '',
                 share(free_power, total_mw)])


def write_hold_csv(path, tables):
    total_mw = tables['report']['power_mw']
    with open(path, 'w', newline='') as file:
        writer = csv.writer(file, lineterminator='\n')
        writer.writerow(['class', 'buffers', 'total_mw', 'share_pct'])
        for name in HOLD_CLASSES:
            count, power = tables['hold_classes'].get(name, [0, 0.0])
            writer.writerow([name, count, fmt(power), share(power, total_mw)])


def rst_table(header, rows):
    widths = [max(len(str(item)) for item in column) for column in zip(header, *rows)]
    rule = '  '.join('=' * width for width in widths)
    lines = [rule, '  '.join(str(item).ljust(width) for item, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append('  '.join(str(item).ljust(width) for item, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def write_rst(path, tables, title, sources, hold):
    report = tables['report']
    total_mw = report['power_mw']
    level = tables['level']
    lines = [f'.. Written by scripts/power_table.py from {", ".join(sources)}', '',
             title, '=' * len(title), '']

    lines += ['Groups', '------', '']
    rows = []
    for group in GROUPS:
        values = tables['groups'][group]
        rows.append([group, *map(fmt, values), fmt(report[f'{group}_power_mw']), share(values[3], total_mw)])
    rows.append(['total', *map(fmt, tables['total']), fmt(total_mw), '100.0'])
    lines += rst_table(['group', 'internal (mW)', 'switching (mW)', 'leakage (mW)', 'total (mW)',
                        'report (mW)', 'share (%)'], rows)
    if tables['block_power']:
        lines += ['', f'Hardened blocks count with their own runs\' power, {fmt(tables["block_power"])} mW in the '
                  f'macro group, so the level\'s own part is {fmt(total_mw - tables["block_power"])} mW.']
    lines += ['']

    lines += ['Units', '-----', '']
    rows = []
    blocks = bool(tables['block_power'])
    for name, row in sorted(tables['rows'].items(), key=lambda item: -item[1]['power'][3]):
        rows.append([name, row['instances'], row['registers'], *map(fmt, row['power']),
                     share(row['power'][3], total_mw)] + ([own_share(row, tables) or '-'] if blocks else []))
    lines += rst_table(['unit', 'instances', 'registers', 'internal (mW)', 'switching (mW)', 'leakage (mW)',
                        'total (mW)', 'share (%)'] + (['own part (%)'] if blocks else []), rows)
    rule = level.logic_rule
    lines += ['', f'Logic cells take the unit of the nearest register, gate or memory that they drive '
              f'({rule["forward"]} cells), else of the nearest register or memory that drives them '
              f'({rule["backward"]}). {rule["name"]} cells keep a unit in their name, and {rule["other"]} '
              f'fall to other logic.', '']

    lines += ['Clock gates by unit', '-------------------', '']
    rows = []
    for name, row in sorted(tables['gate_rows'].items(),
                            key=lambda item: -item[1]['gate_power'] - item[1]['buffer_power']):
        power = row['gate_power'] + row['buffer_power']
        rows.append([name, row['gates'], row['registers'], row['buffers'], fmt(row['gate_power']),
                     fmt(row['buffer_power']), fmt(power), share(power, total_mw)])
    lines += rst_table(['unit', 'gates', 'registers', 'subtree buffers', 'gates (mW)', 'buffers (mW)',
                        'total (mW)', 'share (%)'], rows)
    lines += ['', f'A subtree holds every buffer and inverter below the gate down to its registers or to the '
              f'next gate. The gate counts with the unit of most of the registers right behind it. '
              f'{level.record_differences} registers sit behind another gate than the synthesis record names.', '']

    lines += ['Registers behind a gate', '-----------------------', '']
    rows = []
    for name, (gated, gated_power, free, free_power) in sorted(tables['gating'].items(),
                                                              key=lambda item: -item[1][1] - item[1][3]):
        rows.append([name, gated, fmt(gated_power), free, fmt(free_power)])
    totals = [sum(row[index] for row in tables['gating'].values()) for index in range(4)]
    rows.append(['all', totals[0], fmt(totals[1]), totals[2], fmt(totals[3])])
    lines += rst_table(['unit', 'gated', 'gated (mW)', 'ungated', 'ungated (mW)'], rows)
    lines += ['']

    if hold:
        lines += ['Hold buffers by path class', '--------------------------', '']
        rows = []
        for name in HOLD_CLASSES:
            count, power = tables['hold_classes'].get(name, [0, 0.0])
            rows.append([name, count, fmt(power), share(power, total_mw)])
        count = sum(item[0] for item in tables['hold_classes'].values())
        power = sum(item[1] for item in tables['hold_classes'].values())
        rows.append(['all', count, fmt(power), share(power, total_mw)])
        lines += rst_table(['class', 'buffers', 'total (mW)', 'share (%)'], rows)
        lines += ['', 'Each buffer is followed through the logic to its endpoints and back to its start points. It '
                  'takes the first class that fits: a scan input pin or scan port at either end, an SRAM input, '
                  'a tile\'s pin (inside a tile, its data ports), an output port, an input port, and otherwise '
                  'flop to flop when only data pins of registers are reached from registers or SRAMs. '
                  f'{tables["hold_mixed"]} buffers reach endpoints of more than one kind.', '']

    if level.notes:
        lines += ['Notes', '-----', '']
        lines += [f'- {note}' for note in level.notes]
        lines += ['']
    Path(path).write_text('\n'.join(lines))


def main():
    parser = argparse.ArgumentParser(description='Power of one level by group, unit, clock network and hold buffer')
    parser.add_argument('--signoff', required=True, help='sign-off output folder with report.json and power/')
    parser.add_argument('--netlist', required=True, help="the level's final netlist")
    parser.add_argument('--registers', required=True, help='the synthesis register record')
    parser.add_argument('--liberty', action='append', required=True, help='standard cell Liberty')
    parser.add_argument('--macro-liberty', action='append', default=[], help='Liberty of a macro')
    parser.add_argument('--block-report', action='append', default=[],
                        help='CELL=report.json of a hardened block, whose own run gives its power')
    parser.add_argument('--clock', action='append', required=True, help='clock port')
    parser.add_argument('--hold-pattern', default=r'(eco_)?hold\d+', help='names of the hold repair buffers')
    parser.add_argument('--scan-ports', default=r'scan_(in|out)', help='names of the scan ports')
    parser.add_argument('--row-level', action='store_true', help='the level is a tile whose data ports cross the row')
    parser.add_argument('--title', default=None)
    parser.add_argument('--csv', required=True)
    parser.add_argument('--rst', required=True)
    parser.add_argument('--hold-csv', help='also classify the hold buffers by path and write their table here')
    args = parser.parse_args()

    try:
        tables = build_tables(args)
        Path(args.csv).parent.mkdir(parents=True, exist_ok=True)
        write_csv(args.csv, tables)
        if args.hold_csv:
            write_hold_csv(args.hold_csv, tables)
        title = args.title or f'Power of {tables["module"]}'
        sources = [args.signoff, args.netlist, args.registers]
        write_rst(args.rst, tables, title, sources, bool(args.hold_csv))
    except (TableError, OSError, ValueError) as error:
        say(f'FAIL: {error}')
        return 1
    say(f'wrote {args.csv} and {args.rst}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
