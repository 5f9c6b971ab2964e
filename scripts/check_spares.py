#!/usr/bin/env python3
# Spare cells of a layout

import argparse
import re
import sys
from pathlib import Path

from change_listing import ListingError, plain, read_listing

SPARE_PREFIX = "spare_r"
FILLER = re.compile(r"^sg13g2_(fill|decap)_\d+$")
SWAPPED = {"E", "W", "FE", "FW"}
PLACED = {"PLACED", "FIXED"}
SCAN_PINS = ("SCD", "SCE")
SHOWN = 8


class ReadError(Exception):
    pass


def say(text):
    print(f"check_spares: {text}", flush=True)


def read_text(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise ReadError(f"can't read {path}: {error.strerror}")


def tcl_word(text, index, where):
    """One braced or bare Tcl word from index, and the index after it."""
    if index >= len(text) or text[index].isspace():
        raise ReadError(f"{where}: no value")
    if text[index] == "{":
        depth = 0
        for end in range(index, len(text)):
            if text[end] == "{":
                depth += 1
            elif text[end] == "}":
                depth -= 1
                if depth == 0:
                    return text[index + 1:end], end + 1
        raise ReadError(f"{where}: unbalanced braces")
    end = index
    while end < len(text) and not text[end].isspace():
        end += 1
    word = text[index:end]
    if any(character in word for character in '{}[]$"\\;'):
        raise ReadError(f"{where}: can't read the Tcl word {word!r}")
    return word, end


def tcl_list(text, where):
    words = []
    index = 0
    while True:
        while index < len(text) and text[index].isspace():
            index += 1
        if index == len(text):
            return words
        word, index = tcl_word(text, index, where)
        if index < len(text) and not text[index].isspace():
            raise ReadError(f"{where}: no space after {word!r}")
        words.append(word)


def strip_comments(text):
    return "\n".join("" if line.lstrip().startswith("#") else line for line in text.splitlines())


def tcl_setting(path, name):
    """The literal value of the last `set name` in a file, else None."""
    text = strip_comments(read_text(path))
    found = list(re.finditer(rf"^[ \t]*set[ \t]+{re.escape(name)}[ \t]+", text, re.M))
    if not found:
        return None
    return tcl_word(text, found[-1].end(), f"{path}: {name}")[0]


def level_grid(path, seen=()):
    """The spare grid of a level's settings, following its sourced settings if it sets none."""
    if path in seen:
        raise ReadError(f"{path} sources itself")
    value = tcl_setting(path, "spare_grid")
    if value is not None:
        return value, path
    text = strip_comments(read_text(path))
    for match in reversed(list(re.finditer(r"^[ \t]*source[ \t]+(\S+\.cfg\.tcl)[ \t]*$", text, re.M))):
        sourced = Path(match.group(1))
        if not sourced.is_file():
            sourced = path.parent.parent / match.group(1)
        found = level_grid(sourced, seen + (path,))
        if found[0] is not None:
            return found
    return None, path


def number(word, where, kind=float):
    try:
        return kind(word)
    except ValueError:
        raise ReadError(f"{where}: {word!r} is not a number")


def spare_centres(grid, where):
    """Name and centre of every cluster, numbered as the spare step numbers them."""
    centres = []
    first_row = 0
    for region in tcl_list(grid, where):
        words = tcl_list(region, where)
        if len(words) != 6:
            raise ReadError(f"{where}: region {{{region}}} is not x0 y0 x1 y1 columns rows")
        x0, y0, x1, y1 = (number(word, where) for word in words[:4])
        columns, rows = (number(word, where, int) for word in words[4:])
        if columns < 1 or rows < 1 or x1 <= x0 or y1 <= y0:
            raise ReadError(f"{where}: bad region {{{region}}}")
        for row in range(rows):
            for column in range(columns):
                x = x0 + (column + 0.5) * (x1 - x0) / columns
                y = y0 + (row + 0.5) * (y1 - y0) / rows
                centres.append((f"spare_r{first_row + row:02d}_c{column:02d}", x, y))
        first_row += rows
    if not centres:
        raise ReadError(f"{where}: the spare grid is empty")
    return centres


def read_cluster(path):
    """Cluster contents, tie cells and limits from the spare cluster settings."""
    values = {}
    for name in ("spare_cluster", "spare_tie_low", "spare_tie_high", "spare_tie_loads", "spare_row_width",
                 "spare_region_margin", "spare_register_clock", "spare_gate_pins"):
        value = tcl_setting(path, name)
        if value is None:
            raise ReadError(f"{path} does not set {name}")
        values[name] = value
    where = f"{path}: spare_cluster"
    words = tcl_list(values["spare_cluster"], where)
    if not words or len(words) % 5:
        raise ReadError(f"{where} is not a list of kind, cell, count, low pins, high pins")
    kinds = []
    for index in range(0, len(words), 5):
        kind, cell, count, low, high = words[index:index + 5]
        kinds.append((kind, cell, number(count, where, int), tcl_list(low, where), tcl_list(high, where)))
    cluster = {"kinds": kinds}
    for polarity, name in (("lo", "spare_tie_low"), ("hi", "spare_tie_high")):
        spec = tcl_list(values[name], f"{path}: {name}")
        if len(spec) != 2:
            raise ReadError(f"{path}: {name} is not a cell and its pin")
        cluster[polarity] = tuple(spec)
    cluster["loads"] = number(values["spare_tie_loads"], f"{path}: spare_tie_loads", int)
    cluster["row_width"] = number(values["spare_row_width"], f"{path}: spare_row_width")
    cluster["margin"] = number(values["spare_region_margin"], f"{path}: spare_region_margin")
    cluster["register_clock"] = values["spare_register_clock"]
    gate_pins = tcl_list(values["spare_gate_pins"], f"{path}: spare_gate_pins")
    if len(gate_pins) != 2:
        raise ReadError(f"{path}: spare_gate_pins is not a clock input and output")
    cluster["gate_clock"], cluster["gate_output"] = gate_pins
    if cluster["loads"] < 1:
        raise ReadError(f"{path}: spare_tie_loads is {cluster['loads']}")
    return cluster


def plan(centres, cluster):
    """Every planned spare: name to (cluster, cell, role), and each cluster's cells and tie nets."""
    spares = {}
    clusters = {}
    for name, x, y in centres:
        cells = []
        pins = {"lo": [], "hi": []}
        for kind, cell, count, low, high in cluster["kinds"]:
            for index in range(count):
                instance = f"{name}_{kind}_{index}"
                cells.append(instance)
                spares[instance] = (name, cell, kind)
                pins["lo"] += [(instance, pin) for pin in low]
                pins["hi"] += [(instance, pin) for pin in high]

        # Share each polarity's pins evenly over as few nets as the load limit allows
        ties = []
        for polarity in ("lo", "hi"):
            loads = pins[polarity]
            nets = (len(loads) + cluster["loads"] - 1) // cluster["loads"]
            for index in range(nets):
                instance = f"{name}_tie{polarity}_{index}"
                spares[instance] = (name, cluster[polarity][0], f"tie{polarity}")
                cells.append(instance)
                ties.append((instance, polarity, loads[index * len(loads) // nets:(index + 1) * len(loads) // nets]))
        clusters[name] = {"centre": (x, y), "cells": cells, "pins": pins, "ties": ties}
    return spares, clusters


def read_lef(path):
    """Size and pin directions of every cell of a LEF."""
    cells = {}
    macro = pin = None
    for line_number, line in enumerate(read_text(path).splitlines(), 1):
        words = line.split()
        if not words:
            continue
        if macro is None:
            if words[0] == "MACRO" and len(words) == 2:
                macro = words[1]
                cells[macro] = {"size": None, "pins": {}}
            continue
        if pin is not None:
            if words[0] == "DIRECTION" and len(words) >= 2:
                cells[macro]["pins"][pin] = words[1]
            elif words == ["END", pin]:
                pin = None
            continue
        if words[0] == "PIN" and len(words) == 2:
            pin = words[1]
            cells[macro]["pins"][pin] = None
        elif words[0] == "SIZE":
            if len(words) < 4 or words[2] != "BY":
                raise ReadError(f"{path}:{line_number}: can't read {line.strip()!r}")
            cells[macro]["size"] = (number(words[1], path), number(words[3], path))
        elif words == ["END", macro]:
            macro = None
    if macro is not None:
        raise ReadError(f"{path}: MACRO {macro} has no END")
    if not cells:
        raise ReadError(f"{path} holds no MACRO")
    for name, cell in cells.items():
        if cell["size"] is None:
            raise ReadError(f"{path}: {name} has no SIZE")
    return cells


def def_section(text, name, path):
    """Body of a DEF section, and the count that its header declares."""
    header = re.search(rf"^[ \t]*{name} (\d+) ;[ \t]*$", text, re.M)
    if not header:
        raise ReadError(f"{path}: no {name} section")
    end = re.compile(rf"^[ \t]*END {name}[ \t]*$", re.M).search(text, header.end())
    if not end:
        raise ReadError(f"{path}: {name} has no END")
    return text[header.end():end.start()], int(header.group(1)), header.start(), end.end()


def statements(body):
    """The statements of a DEF section, each without its closing semicolon."""
    parts = [part.strip() for part in re.split(r"\s;(?=\s|$)", body)]
    if parts and not parts[-1]:
        parts.pop()
    return parts


def net_pins(statement, where):
    """Name and (instance, pin) pairs of a NETS statement; a port is ('PIN', name)."""
    head = re.split(r"\s\+\s(?!SYNTHESIZED)", statement, maxsplit=1)[0]
    words = head.split()
    if len(words) < 2 or words[0] != "-":
        raise ReadError(f"{where}: can't read {statement[:80]!r}")
    pins = []
    index = 2
    while index < len(words):
        if words[index] != "(" or index + 3 >= len(words):
            raise ReadError(f"{where}: net {words[1]}: can't read {' '.join(words[index:index + 4])!r}")
        instance, pin = words[index + 1], words[index + 2]
        index += 3
        if words[index:index + 2] == ["+", "SYNTHESIZED"]:
            index += 2
        if index >= len(words) or words[index] != ")":
            raise ReadError(f"{where}: net {words[1]}: unclosed pin ( {instance} {pin}")
        if instance == "*":
            raise ReadError(f"{where}: net {words[1]}: a wildcard pin in NETS")
        pins.append((instance, pin))
        index += 1
    return words[1], pins


def read_def(path):
    """Units, components, port directions and nets of a DEF."""
    say(f"reading {path}")
    text = read_text(path)
    units = re.search(r"^[ \t]*UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        raise ReadError(f"{path}: no UNITS DISTANCE MICRONS")
    scale = float(units.group(1))

    components = {}
    body, declared, _, _ = def_section(text, "COMPONENTS", path)
    for statement in statements(body):
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            raise ReadError(f"{path}: COMPONENTS: can't read {statement[:80]!r}")
        status, x, y, orientation = "UNPLACED", None, None, None
        for index, word in enumerate(words):
            if word != "+" or index + 1 >= len(words):
                continue
            keyword = words[index + 1]
            if keyword in ("PLACED", "FIXED", "COVER"):
                place = words[index + 2:index + 7]
                if len(place) != 5 or place[0] != "(" or place[3] != ")":
                    raise ReadError(f"{path}: {words[1]}: can't read its place")
                status = keyword
                x, y = (number(value, path, int) / scale for value in place[1:3])
                orientation = place[4]
            elif keyword == "UNPLACED":
                status = keyword
        components[words[1]] = {"cell": words[2], "status": status, "x": x, "y": y, "orientation": orientation}
    if len(components) != declared:
        raise ReadError(f"{path}: COMPONENTS declares {declared} but holds {len(components)}")

    ports = {}
    body, declared, _, _ = def_section(text, "PINS", path)
    for statement in statements(body):
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            raise ReadError(f"{path}: PINS: can't read {statement[:80]!r}")
        direction = None
        for index in range(len(words) - 2):
            if words[index:index + 2] == ["+", "DIRECTION"]:
                direction = words[index + 2]
        ports[words[1]] = direction
    if len(ports) != declared:
        raise ReadError(f"{path}: PINS declares {declared} but holds {len(ports)}")

    nets = {}
    body, declared, _, _ = def_section(text, "NETS", path)
    for statement in statements(body):
        name, pins = net_pins(statement, f"{path}: NETS")
        nets[name] = pins
    if len(nets) != declared:
        raise ReadError(f"{path}: NETS declares {declared} but holds {len(nets)}")
    say(f"  {len(components)} components, {len(ports)} ports, {len(nets)} nets, {scale:.0f} units a micron")
    design = re.search(r"^[ \t]*DESIGN (\S+) ;", text, re.M)
    return {"components": components, "ports": ports, "nets": nets, "design": design.group(1) if design else None}


def cell_box(component, cells):
    width, height = cells[component["cell"]]["size"]
    if component["orientation"] in SWAPPED:
        width, height = height, width
    return component["x"], component["y"], component["x"] + width, component["y"] + height


def direction(instance, pin, layout, cells):
    """Direction of a pin: a cell's from the LEF, a port's seen from inside, else None."""
    if instance == "PIN":
        return {"INPUT": "OUTPUT", "OUTPUT": "INPUT"}.get(layout["ports"].get(pin), layout["ports"].get(pin))
    component = layout["components"].get(instance)
    if component is None or component["cell"] not in cells:
        return None
    return cells[component["cell"]]["pins"].get(pin)


def read_change(path, layout):
    """The used spares of a change listing, by instance, for the layout's design."""
    try:
        listing = read_listing(path)
    except ListingError as error:
        raise ReadError(str(error))
    if listing["design"] != layout["design"]:
        raise ReadError(f"the change listing {path} is of {listing['design']}, the layout of {layout['design']}")
    return listing, {spare["instance"]: spare for spare in listing["spares"]}


def listing_faults(listed, layout, cells, pin_net):
    """Used spares whose cell, or the net of a signal pin, differs from the change listing."""
    faults = []
    for instance, spare in sorted(listed.items()):
        component = layout["components"].get(instance)
        if component is None:
            faults.append(f"{instance} of the change listing is missing")
            continue
        if component["cell"] != spare["cell"]:
            faults.append(f"{instance} is {component['cell']}, the change listing gives {spare['cell']}")
            continue
        signal = {pin for pin, kind in cells[component["cell"]]["pins"].items() if kind in ("INPUT", "OUTPUT")}
        if set(spare["pins"]) != signal:
            faults.append(f"{instance} has the pins {' '.join(sorted(signal))}, the change listing gives "
                          f"{' '.join(sorted(spare['pins']))}")
        for pin in sorted(signal & set(spare["pins"])):
            net = pin_net.get((instance, pin))
            if plain(net) != plain(spare["pins"][pin]):
                faults.append(f"{instance} {pin} is on {f'net {net}' if net else 'no net'}, the change listing "
                              f"gives {spare['pins'][pin] or 'none'}")
    return faults


def shown(items):
    items = list(items)
    text = "; ".join(items[:SHOWN])
    return text + (f"; and {len(items) - SHOWN} more" if len(items) > SHOWN else "")


class Report:
    def __init__(self):
        self.lines = []
        self.failed = False

    def line(self, text):
        say(text)
        self.lines.append(text)

    def result(self, name, failures, passing):
        if failures:
            self.failed = True
            count = f"{len(failures)} fault" + ("s" if len(failures) > 1 else "")
            self.line(f"FAIL  {name}: {count}: {shown(failures)}")
        else:
            self.line(f"PASS  {name}: {passing}")


def check(options, report):
    cluster = read_cluster(options.cluster)
    grid, grid_file = level_grid(options.settings)
    if grid is None:
        raise ReadError(f"{options.settings} and its sourced settings set no spare_grid")
    centres = spare_centres(grid, f"{grid_file}: spare_grid")
    spares, clusters = plan(centres, cluster)
    say(f"plan: {len(clusters)} clusters of {len(spares) // len(clusters)} cells from {grid_file}")

    cells = read_lef(options.lef)
    say(f"{options.lef}: {len(cells)} cells")
    for kind, cell, _, low, high in cluster["kinds"]:
        if cell not in cells:
            raise ReadError(f"{options.lef} has no cell {cell}, which the spare cluster holds")
        for pin in low + high:
            if cells[cell]["pins"].get(pin) != "INPUT":
                raise ReadError(f"{options.lef}: {cell} has no input {pin}")
        needed = {"reg": [cluster["register_clock"]], "clkgate": [cluster["gate_clock"], cluster["gate_output"]]}
        for pin in needed.get(kind, []):
            if pin not in cells[cell]["pins"]:
                raise ReadError(f"{options.lef}: {cell} has no pin {pin}")
    for cell, pin in (cluster["lo"], cluster["hi"]):
        if cells.get(cell, {"pins": {}})["pins"].get(pin) != "OUTPUT":
            raise ReadError(f"{options.lef}: no tie cell {cell} with the output {pin}")
    layout = read_def(options.def_file)
    components = layout["components"]
    nets = layout["nets"]

    # Index every pin's net
    pin_net = {}
    for net, pins in nets.items():
        for pin in pins:
            pin_net[pin] = net

    def drivers(net):
        return [pin for pin in nets[net] if direction(*pin, layout, cells) in ("OUTPUT", "INOUT")]

    # Spares that a metal-only change used. The rules below skip them, and a tie net or gated
    # clock may hold a pin that the listing puts there.
    listed = {}
    if options.change:
        listing, listed = read_change(options.change, layout)
        report.line(f"change listing {options.change}: {len(listed)} used spares")

    def listed_on(pin, net):
        return plain(listed.get(pin[0], {}).get("pins", {}).get(pin[1])) == plain(net)

    # Placed spares
    say("checking the placed spares")
    failures = []
    for name, data in clusters.items():
        absent = [instance for instance in data["cells"] if instance not in components]
        if len(absent) == len(data["cells"]):
            failures.append(f"cluster {name} is missing (all {len(absent)} cells)")
            continue
        failures += [f"{instance} is missing" for instance in absent]
        for instance in data["cells"]:
            component = components.get(instance)
            if component is None:
                continue
            planned = spares[instance][1]
            if component["cell"] != planned:
                failures.append(f"{instance} is {component['cell']}, not {planned}")
            if component["status"] not in PLACED:
                failures.append(f"{instance} is {component['status']}")
    unplanned = sorted(name for name in components if name.startswith(SPARE_PREFIX) and name not in spares)
    failures += [f"{name} ({components[name]['cell']}) is not a planned spare" for name in unplanned]
    report.result("placed", failures, f"{len(clusters)} clusters, {len(spares)} spare cells PLACED or FIXED "
                  f"with their planned cells, no unplanned spare_r* instance")

    # Tied inputs
    say("checking the tied inputs")
    failures = []
    bad_pins = set()
    tied = {"lo": 0, "hi": 0}
    tie_outputs = {(instance, cluster[polarity][1]): (name, polarity)
                   for name, data in clusters.items() for instance, polarity, _ in data["ties"]}
    for name, data in clusters.items():
        for polarity in ("lo", "hi"):
            tie_cell = cluster[polarity][0]
            own = set(data["pins"][polarity])
            for instance, pin in data["pins"][polarity]:
                if instance not in components or instance in listed:
                    continue
                net = pin_net.get((instance, pin))
                problem = None
                if net is None:
                    problem = "is on no net"
                else:
                    sources = drivers(net)
                    expected = [source for source in sources if tie_outputs.get(source) == (name, polarity)]
                    others = [other for other in nets[net] if other not in own and other not in expected
                              and not listed_on(other, net)]
                    if len(sources) != 1 or len(expected) != 1:
                        found = ", ".join(" ".join(source) for source in sources) or "nothing"
                        problem = f"is on net {net}, driven by {found}, not by one {tie_cell} of {name}"
                    elif others:
                        problem = f"is on net {net}, which also holds {' '.join(others[0])}"
                if problem:
                    failures.append(f"{instance} {pin} {problem}")
                    bad_pins.add((instance, pin))
                else:
                    tied[polarity] += 1
    if not tied["lo"] + tied["hi"]:
        failures.append("no tied spare input to check")
    report.result("ties", failures, f"{tied['lo']} inputs tied low and {tied['hi']} tied high, each on a net "
                  f"driven by one tie cell of its own cluster and holding only that cluster's tied inputs")

    # Unloaded outputs and the spare clocks
    say("checking the spare outputs and clocks")
    failures = []
    outputs = 0
    tie_cells = {cluster["lo"][0], cluster["hi"][0]}
    gate_nets = []
    for instance, (name, cell, kind) in sorted(spares.items()):
        if instance not in components or kind.startswith("tie") or instance in listed:
            continue
        for pin, pin_direction in cells[cell]["pins"].items():
            if pin_direction != "OUTPUT" or (kind == "clkgate" and pin == cluster["gate_output"]):
                continue
            outputs += 1
            net = pin_net.get((instance, pin))
            if net is not None and len(nets[net]) > 1:
                failures.append(f"{instance} {pin} has a load on net {net} ({len(nets[net]) - 1} other pins)")
                bad_pins.add((instance, pin))
    for name, data in clusters.items():
        gate = f"{name}_clkgate_0"
        registers = [instance for instance in data["cells"] if instance.startswith(f"{name}_reg_")]
        if gate not in components:
            continue
        gclk = pin_net.get((gate, cluster["gate_output"]))
        expected = {(gate, cluster["gate_output"])} | {(register, cluster["register_clock"])
                                                       for register in registers}
        if gclk is None:
            failures.append(f"{gate} {cluster['gate_output']} is on no net")
        else:
            extra = {pin for pin in set(nets[gclk]) - expected if not listed_on(pin, gclk)}
            if extra:
                failures.append(f"gated clock {gclk} of {name} also reaches "
                                f"{', '.join(' '.join(pin) for pin in sorted(extra))}")
                if gate not in listed:
                    bad_pins.add((gate, cluster["gate_output"]))
        for register in registers:
            net = pin_net.get((register, cluster["register_clock"]))
            if register in components and register not in listed and (gclk is None or net != gclk):
                failures.append(f"{register} {cluster['register_clock']} is on {net or 'no net'}, not on {gate}'s "
                                f"{cluster['gate_output']}")
                bad_pins.add((register, cluster["register_clock"]))
        clock = pin_net.get((gate, cluster["gate_clock"]))
        if clock is None:
            failures.append(f"{gate} {cluster['gate_clock']} is on no net")
        elif not drivers(clock):
            failures.append(f"{gate} {cluster['gate_clock']} is on net {clock}, which nothing drives")
        elif any(components.get(source, {}).get("cell") in tie_cells for source, _ in drivers(clock)):
            failures.append(f"{gate} {cluster['gate_clock']} is on the tie net {clock}")
        else:
            gate_nets.append(clock)
    if not outputs or not gate_nets:
        failures.append("no spare output or clock gate to check")
    clock_nets = sorted(set(gate_nets))
    clock_names = " ".join(clock_nets) if len(clock_nets) <= 3 else f"{len(clock_nets)} nets"
    report.result("outputs", failures, f"{outputs} spare outputs without a load, {len(gate_nets)} gated clocks "
                  f"each on its own gate and registers alone, {len(gate_nets)} gate clock pins on driven clock "
                  f"nets ({clock_names})")

    # Scan chains follow from the tied scan inputs and the unloaded outputs
    failures = []
    registers = [instance for instance, (_, _, kind) in spares.items()
                 if kind == "reg" and instance in components and instance not in listed]
    scan_pins = list(SCAN_PINS)
    register_outputs = [pin for kind, cell, _, _, _ in cluster["kinds"] if kind == "reg"
                        for pin, pin_direction in cells[cell]["pins"].items() if pin_direction == "OUTPUT"]
    for kind, cell, _, low, _ in cluster["kinds"]:
        if kind == "reg" and not set(SCAN_PINS) <= set(low):
            failures.append(f"the cluster does not tie {' and '.join(SCAN_PINS)} of its {cell} low")
    if not registers:
        failures.append("no spare register to check")
    for register in sorted(registers):
        bad = [pin for pin in scan_pins + register_outputs if (register, pin) in bad_pins]
        if bad:
            failures.append(f"{register} may be in a chain through {' '.join(bad)}")
    report.result("scan", failures, f"none of {len(registers)} spare registers is in a chain, since "
                  f"{' and '.join(scan_pins)} are tied and {' '.join(register_outputs)} has no load "
                  f"(from the ties and outputs checks)")

    # Used spares against the change listing
    if options.change:
        say("checking the used spares against the change listing")
        failures = []
        roles = {"reg": "register", "clkgate": "clock_gate"}
        for instance, spare in sorted(listed.items()):
            if instance not in spares or spares[instance][2].startswith("tie"):
                failures.append(f"{instance} of the change listing is a tie cell or no planned spare")
                continue
            name, cell, kind = spares[instance]
            if spare["role"] != roles.get(kind, "logic") or spare["cell"] != cell:
                failures.append(f"{instance} is a planned {cell}, listed as the {spare['role']} {spare['cell']}")
        failures += listing_faults(listed, layout, cells, pin_net)

        # A pin moved off its net of release 1.4 touches both nets
        before = {}
        for name, data in clusters.items():
            for instance, polarity, loads in data["ties"]:
                for pin in loads:
                    before[pin] = pin_net.get((instance, cluster[polarity][1]))
            gate = f"{name}_clkgate_0"
            before[(gate, cluster["gate_output"])] = pin_net.get((gate, cluster["gate_output"]))
            for instance in data["cells"]:
                if instance.startswith(f"{name}_reg_"):
                    before[(instance, cluster["register_clock"])] = before[(gate, cluster["gate_output"])]
        touched = {plain(net) for net in listing["nets"]}
        for instance, spare in sorted(listed.items()):
            for pin, net in sorted(spare["pins"].items()):
                if (instance, pin) in before:
                    old = before[(instance, pin)]
                elif direction(instance, pin, layout, cells) == "OUTPUT":
                    old = None
                else:
                    continue
                if plain(net) == plain(old):
                    continue
                if old and plain(old) not in touched:
                    failures.append(f"{instance} {pin} leaves net {old}, which the listing's nets omit")
                if net and plain(net) not in touched:
                    failures.append(f"{instance} {pin} joins net {net}, which the listing's nets omit")

        # Spares that break the rules above and are not listed
        for instance in sorted({instance for instance, _ in bad_pins}):
            pins = " ".join(pin for other, pin in sorted(bad_pins) if other == instance)
            failures.append(f"{instance} is used ({pins}), but the change listing omits it")
        report.result("change", failures, f"{len(listed)} used spares connected pin by pin as the change listing "
                      f"gives, each pin moved off its net of release 1.4 with both nets among the {len(touched)} "
                      f"touched nets, no other spare used")

    # Spares unchanged since the spare step
    failures = []
    if Path(options.base_def).resolve() == Path(options.def_file).resolve():
        base_components = components
        source = "the same file"
    else:
        base_components = read_def(options.base_def)["components"]
        source = str(options.base_def)
    now = {name: data["cell"] for name, data in components.items() if name.startswith(SPARE_PREFIX)}
    then = {name: data["cell"] for name, data in base_components.items() if name.startswith(SPARE_PREFIX)}
    failures += [f"{name} ({then[name]}) was removed" for name in sorted(set(then) - set(now))]
    failures += [f"{name} ({now[name]}) was added" for name in sorted(set(now) - set(then))]
    failures += [f"{name} was {then[name]} and is {now[name]}" for name in sorted(set(now) & set(then))
                 if now[name] != then[name]]
    if not now:
        failures.append(f"no spare cell in {options.def_file}")
    report.result("unchanged", failures, f"{len(now)} spare cells equal those of {source} in name and cell")

    # Spares inside their regions
    failures = []
    half = cluster["row_width"] / 2 + cluster["margin"]
    widest = tallest = 0.0
    least = None
    outside = []
    for name, data in clusters.items():
        x, y = data["centre"]
        boxes = []
        for instance in data["cells"]:
            component = components.get(instance)
            if component is None or component["x"] is None:
                continue
            box = cell_box(component, cells)
            boxes.append(box)
            slack = min(box[0] - (x - half), box[1] - (y - half), x + half - box[2], y + half - box[3])
            least = slack if least is None else min(least, slack)
            if slack < -1e-6:
                outside.append((slack, f"{instance} at ({box[0]:.2f}, {box[1]:.2f}) to ({box[2]:.2f}, {box[3]:.2f}) um "
                                f"leaves the region of {name} by {-slack:.2f} um"))
        if boxes:
            widest = max(widest, max(box[2] for box in boxes) - min(box[0] for box in boxes))
            tallest = max(tallest, max(box[3] for box in boxes) - min(box[1] for box in boxes))
    failures += [text for _, text in sorted(outside)]
    if least is None:
        failures.append("no placed spare to check")
    report.result("regions", failures, f"every spare within {2 * half:.1f} um squares on its grid point, "
                  f"least margin {least if least is not None else 0:.2f} um, clusters at most {widest:.2f} x "
                  f"{tallest:.2f} um")

    # Tie net loads
    failures = []
    most = 0
    count = 0
    idle = []
    for instance, (name, cell, kind) in sorted(spares.items()):
        if not kind.startswith("tie") or instance not in components:
            continue
        net = pin_net.get((instance, cluster[kind[3:]][1]))
        if net is None:
            idle.append(instance)
            continue
        count += 1
        loads = len(nets[net]) - 1
        most = max(most, loads)
        if loads > cluster["loads"]:
            failures.append(f"tie net {net} has {loads} loads against a limit of {cluster['loads']}")
    if not count:
        failures.append("no tie net to check")
    unused = f", {len(idle)} tie cells unconnected ({shown(idle)})" if idle else ""
    report.result("tie loads", failures, f"{count} tie nets, at most {most} loads against a limit of "
                  f"{cluster['loads']}{unused}")

    # Distance of every standard cell from a cluster
    say("checking the distance of every standard cell from a grid point")
    failures = []
    points = [data["centre"] for data in clusters.values()
              if all(instance in components for instance in data["cells"])]
    if not points:
        failures.append("no complete spare cluster to measure from")
    checked = skipped = excluded = 0
    far = []
    worst = (-1.0, None, None)
    for instance, component in components.items():
        if component["cell"] not in cells:
            excluded += 1
            continue
        if FILLER.match(component["cell"]):
            skipped += 1
            continue
        if component["x"] is None:
            failures.append(f"{instance} is {component['status']}")
            continue
        x0, y0, x1, y1 = cell_box(component, cells)
        x, y = (x0 + x1) / 2, (y0 + y1) / 2
        if not points:
            continue
        distance, point = min((abs(x - px) + abs(y - py), (px, py)) for px, py in points)
        checked += 1
        if distance > worst[0]:
            worst = (distance, instance, point)
        if distance > options.distance:
            far.append((-distance, f"{instance} at ({x:.2f}, {y:.2f}) is {distance:.1f} um from the nearest "
                                   f"complete cluster's grid point"))
    failures += [text for _, text in sorted(far)]
    if not checked and points:
        failures.append("no standard cell to check")
    distance, instance, point = worst
    where = f"{distance:.1f} um ({instance}, grid point {point[0]:.2f}, {point[1]:.2f})" if instance else "none"
    report.result("distance", failures, f"{checked} standard cells within {options.distance:g} um of one of "
                  f"{len(points)} complete clusters' grid points, worst {where}, {skipped} fill and decap cells "
                  f"and {excluded} macros and blocks not counted")

    report.line("")
    report.line(f"clusters           {len(clusters)}")
    report.line(f"spare cells        {len(now)} of {len(spares)} planned")
    report.line(f"tie nets           {count}")
    report.line(f"most tie loads     {most}")
    report.line(f"cells checked      {checked}")
    report.line(f"worst distance     {distance:.1f} um" if instance else "worst distance     none")
    if options.change:
        report.line(f"used spares        {len(listed)}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", type=Path, required=True)
    parser.add_argument("--base-def", type=Path, required=True)
    parser.add_argument("--settings", type=Path, required=True)
    parser.add_argument("--cluster", type=Path, required=True)
    parser.add_argument("--lef", type=Path, required=True)
    parser.add_argument("--distance", type=float, default=200.0)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--change", type=Path, help="change listing: its spares are used as listed, the others unused")
    options = parser.parse_args()

    report = Report()
    report.line(f"spares of {options.def_file} against {options.base_def}, grid of {options.settings}")
    try:
        check(options, report)
    except ReadError as error:
        report.failed = True
        report.line(f"FAIL  read: {error}")
    report.line("FAIL" if report.failed else "PASS")
    options.out.parent.mkdir(parents=True, exist_ok=True)
    options.out.write_text("\n".join(report.lines) + "\n")
    sys.exit(1 if report.failed else 0)


if __name__ == "__main__":
    main()
