#!/usr/bin/env python3
# Nets and spares of the overrun change

import argparse
import json
import random
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "scripts"))
import liberty  # noqa: E402

PATTERNS = 4096
MASK = (1 << PATTERNS) - 1
SPARE = re.compile(r"^(spare_r\d+_c\d+)_(\w+)_(\d+)$")
INSTANCE = re.compile(r"^\s*(sg13g2_\w+|RM_\w+|txbf_tile)\s+(\S+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")


def say(text):
    print(f"overrun_nets: {text}", flush=True)


def fail(text):
    print(f"overrun_nets: FAIL  {text}", flush=True)
    sys.exit(1)


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


# Read the cells' functions from the Liberty
def read_cells(path):
    cells = {}
    root = liberty.parse(Path(path).read_text())
    for library in root.children("library"):
        for cell in library.children("cell"):
            name = cell.arguments[0]
            inputs, outputs = [], {}
            sequential = bool(cell.children("ff") or cell.children("latch") or
                              "clock_gating_integrated_cell" in cell.attributes)
            for pin in cell.children("pin"):
                direction = pin.attributes.get("direction")
                if direction == "input":
                    inputs.append(pin.arguments[0])
                elif direction == "output":
                    outputs[pin.arguments[0]] = pin.attributes.get("function")
            cells[name] = {"inputs": inputs, "outputs": outputs, "sequential": sequential}
    if not cells:
        fail(f"no cell in {path}")
    return cells


def compile_function(text, inputs):
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    for pin in sorted(inputs, key=len, reverse=True):
        expression = re.sub(rf"\b{pin}\b", f"v['{pin}']", expression)
    if expression.strip() in ("0", "1"):
        return (lambda v: 0) if expression.strip() == "0" else (lambda v: MASK)
    code = compile(expression, "<function>", "eval")
    return lambda v: eval(code, {}, {"v": v}) & MASK


# Read the netlist's instances and ports
def read_netlist(path):
    text = Path(path).read_text()
    instances = {}
    for match in INSTANCE.finditer(text):
        cell, name, body = match.groups()
        pins = {pin: plain(net) for pin, net in PIN.findall(body) if net.strip()}
        instances[plain(name)] = {"cell": cell, "pins": pins}
    inputs = []
    for match in re.finditer(r"^\s*input\s+(\[(\d+):(\d+)\]\s+)?(\S+?)\s*;", text, re.M):
        if match.group(1):
            high, low = int(match.group(2)), int(match.group(3))
            inputs += [f"{match.group(4)}[{bit}]" for bit in range(low, high + 1)]
        else:
            inputs.append(match.group(4))
    # Assignments of one net to another are buffers of zero delay
    assigns = {plain(left): plain(right)
               for left, right in re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+?)\s*;", text, re.M)}
    return instances, inputs, assigns


# Read placements from the DEF in microns
def read_places(path):
    places = {}
    text = Path(path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for name, x, y in re.findall(r"-\s+(\S+)\s+\S+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", section):
        places[name.replace("\\", "")] = (int(x) / units, int(y) / units)
    return places


# A net's value from its driver's function and the values of the driver's inputs. A net that
# no cell drives, such as a memory or tile output, takes free values where a source is given.
def drive(design, net, value_of, free):
    if net in design.assigns:
        return value_of(design.assigns[net])
    if net not in design.driver:
        if free is None:
            raise KeyError(f"net {net} has no driver and no value")
        return free(PATTERNS)
    name, pin = design.driver[net]
    instance = design.instances[name]
    cell = design.cells[instance["cell"]]
    key = (instance["cell"], pin)
    if key not in design.functions:
        design.functions[key] = compile_function(cell["outputs"][pin], cell["inputs"])
    inputs = {input_pin: value_of(instance["pins"][input_pin]) if input_pin in instance["pins"] else 0
              for input_pin in cell["inputs"]}
    return design.functions[key](inputs)


class Design:
    def __init__(self, cells, instances, inputs, assigns, places):
        self.cells = cells
        self.instances = instances
        self.places = places
        self.driver = {}
        self.loads = {}
        for name, instance in instances.items():
            cell = cells.get(instance["cell"])
            for pin, net in instance["pins"].items():
                if cell and pin in cell["outputs"]:
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.inputs = inputs
        self.assigns = assigns
        self.values = {}
        self.functions = {}

    # Simulate every net from random sources
    def simulate(self, seed):
        self.generator = random.Random(seed)
        for net in self.inputs:
            self.values[net] = self.generator.getrandbits(PATTERNS)
        for name, instance in sorted(self.instances.items()):
            cell = self.cells.get(instance["cell"])
            if cell is not None and cell["sequential"]:
                for pin, net in instance["pins"].items():
                    if pin in cell["outputs"]:
                        self.values.setdefault(net, self.generator.getrandbits(PATTERNS))
        sys.setrecursionlimit(100000)
        for net in list(self.driver) + list(self.assigns):
            self.value(net)

    def value(self, net):
        if net not in self.values:
            self.values[net] = drive(self, net, self.value, self.generator.getrandbits)
        return self.values[net]

    def place_of_net(self, net):
        if net in self.driver:
            return self.places.get(self.driver[net][0])
        return None


def invert(value):
    return value ^ MASK


def equal_bits(values, constant):
    result = MASK
    for bit, value in enumerate(values):
        result &= value if (constant >> bit) & 1 else invert(value)
    return result


# Functions of the signals that the change needs, over the release's register outputs
def targets(v):
    state = [v(f"u_sequencer.state_q[{bit}]") for bit in range(3)]
    address = [v(f"u_access.address_q[{bit}]") for bit in range(14)]
    access_state = [v(f"u_access.state_q[{bit}]") for bit in range(3)]
    test_mode = v("test_mode")
    core_reset = (test_mode & v("rst_n")) | (invert(test_mode) & v("u_core_reset_sync.second_q"))
    control_reset = (test_mode & core_reset) | (invert(test_mode) & v("u_control_reset_sync.second_q"))
    index = address[0:6]
    is_template = equal_bits(address[11:14], 0)
    is_table = equal_bits(address[9:14], 0b00100)
    register_write = (equal_bits(access_state, 1) & invert(is_template) & invert(is_table) &
                      v("u_access.write_q"))
    status = equal_bits(index, 16)
    read_bit = equal_bits(index, 1) & v("u_registers.fire_length[4]")
    for beam in range(4):
        read_bit |= equal_bits(index, 4 + beam) & v(f"u_registers.g_beam[{beam}].base_q[4]")
    for level in range(5):
        read_bit |= equal_bits(index, 8 + level) & v(f"u_registers.g_level[{level}].level_q[4]")
    read_bit |= equal_bits(index, 17) & v("u_registers.element_mask[4]")
    fire_pulse = v("u_sequencer.fire_q") & invert(v("u_sequencer.fire_previous_q"))
    return {
        "state_0": state[0],
        "state_1": state[1],
        "idle_or_setup": equal_bits(state, 0) | equal_bits(state, 1),
        "firing": equal_bits(state, 3),
        "pulse_n": invert(fire_pulse),
        "reset": invert(control_reset),
        "keep": control_reset & invert(register_write & status),
        "status_select": status,
        "scan_en": v("scan_en"),
    }, read_bit


# The register outputs and inputs that each function reads
STATE = [f"u_sequencer.state_q[{bit}]" for bit in range(3)]
RESET = ["test_mode", "rst_n", "u_core_reset_sync.second_q", "u_control_reset_sync.second_q"]
INDEX = [f"u_access.address_q[{bit}]" for bit in range(6)]
SOURCES = {
    "state_0": STATE[:1],
    "state_1": STATE[1:2],
    "idle_or_setup": STATE,
    "firing": STATE,
    "pulse_n": ["u_sequencer.fire_q", "u_sequencer.fire_previous_q"],
    "reset": RESET,
    "keep": RESET + [f"u_access.state_q[{bit}]" for bit in range(3)] +
            [f"u_access.address_q[{bit}]" for bit in range(14)] + ["u_access.write_q"],
    "status_select": INDEX,
    "scan_en": ["scan_en"],
}
READ_SOURCES = INDEX + ["u_registers.fire_length[4]", "u_registers.element_mask[4]"] + \
    [f"u_registers.g_beam[{beam}].base_q[4]" for beam in range(4)] + \
    [f"u_registers.g_level[{level}].level_q[4]" for level in range(5)]
MOST_INPUTS = 26


# Sources of a net's cone: inputs, register and macro outputs
def cone_sources(design, net, found=None):
    found = set() if found is None else found
    stack, seen = [net], set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in design.assigns:
            stack.append(design.assigns[net])
            continue
        driver = design.driver.get(net)
        cell = design.cells.get(design.instances[driver[0]]["cell"]) if driver else None
        if cell is None or cell["sequential"]:
            found.add(net)
            continue
        stack += [design.instances[driver[0]]["pins"][pin] for pin in cell["inputs"]
                  if pin in design.instances[driver[0]]["pins"]]
    return found


# Every input pattern of the given sources, one bit a pattern
def exhaustive(sources):
    width = 1 << len(sources)
    values = {}
    for index, source in enumerate(sources):
        block = 1 << index
        unit = ((1 << block) - 1) << block
        repeat = unit
        length = 2 * block
        while length < width:
            repeat |= repeat << length
            length *= 2
        values[source] = repeat & ((1 << width) - 1)
    return values


def evaluate(design, net, values):
    if net not in values:
        values[net] = drive(design, net, lambda other: evaluate(design, other, values), None)
    return values[net]


# Prove over every input pattern of the cone that nets compute what check() asks of them
def prove(design, nets, sources, check):
    global MASK
    inputs = set(sources)
    for net in nets:
        cone_sources(design, net, inputs)
    if len(inputs) > MOST_INPUTS:
        return False
    saved = MASK
    MASK = (1 << (1 << len(inputs))) - 1
    try:
        values = exhaustive(sorted(inputs))
        given = dict(values)
        getter = lambda name: given.get(name, 0)
        results = [evaluate(design, net, values) for net in nets]
        return check(getter, results)
    finally:
        MASK = saved


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


# The gate where the register read data's bit 4 is chosen: its output is the inverse of that
# bit, or a qualifier on another input, and one of its other inputs can take the flag's term
def read_point(design, read_bit, flag):
    found = []
    for name, instance in design.instances.items():
        cell = design.cells.get(instance["cell"])
        if not cell or cell["sequential"] or SPARE.match(name) or len(cell["outputs"]) != 1:
            continue
        output_pin, function = next(iter(cell["outputs"].items()))
        output = instance["pins"].get(output_pin)
        if output is None:
            continue
        value = design.values[output]
        for qualifier_pin in cell["inputs"]:
            qualifier = design.values[instance["pins"][qualifier_pin]]
            if value != (invert(read_bit) | qualifier) & MASK:
                continue
            compute = compile_function(function, cell["inputs"])
            for pin in cell["inputs"]:
                net = instance["pins"][pin]
                if pin == qualifier_pin or len(design.loads.get(net, [])) != 1:
                    continue
                inputs = {p: design.values[instance["pins"][p]] for p in cell["inputs"]}
                inputs[pin] &= invert(flag)
                if compute(inputs) != (invert(read_bit | flag) | qualifier) & MASK:
                    continue

                # Prove both on every input pattern, the flag's term free
                def check(v, results, pin=pin, qualifier_pin=qualifier_pin, compute=compute, cell=cell):
                    inputs = dict(zip(cell["inputs"], results))
                    bit = targets(v)[1]
                    term = v("overrun flag") & equal_bits([v(f"u_access.address_q[{b}]") for b in range(6)], 16)
                    before = compute(inputs)
                    inputs[pin] &= invert(term)
                    return (before == (invert(bit) | inputs[qualifier_pin]) & MASK and
                            compute(inputs) == (invert(bit | term) | inputs[qualifier_pin]) & MASK)
                if prove(design, [instance["pins"][p] for p in cell["inputs"]], READ_SOURCES + ["overrun flag"], check):
                    found.append((name, pin, net, output, instance["pins"][qualifier_pin]))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--connections", required=True)
    parser.add_argument("--max-fanout", type=int, default=8)
    options = parser.parse_args()

    # Read the release's final top and simulate it
    say(f"reading {options.liberty}")
    cells = read_cells(options.liberty)
    say(f"reading {options.netlist} and {options.def_file}")
    instances, inputs, assigns = read_netlist(options.netlist)
    design = Design(cells, instances, inputs, assigns, read_places(options.def_file))
    unknown = sorted({instance["cell"] for instance in instances.values()
                      if instance["cell"] not in cells and not instance["cell"].startswith(("RM_", "txbf_"))})
    if unknown:
        fail(f"cells without a Liberty function: {unknown[:5]}")
    say(f"{len(instances)} instances, {PATTERNS} random patterns")
    design.simulate(1)
    wanted, read_bit = targets(lambda name: design.values[name] if name in design.values else fail(f"no net {name}"))

    # Find every net of each function
    by_value = {}
    for name, value in wanted.items():
        by_value.setdefault(value, []).append(name)
    found = {name: [] for name in wanted}
    for net, value in design.values.items():
        if value in by_value and (net in design.driver or net in design.inputs):
            for name in by_value[value]:
                found[name].append(net)
    # Keep the nets that agree on every input pattern of their cone, since random patterns miss
    # a function that differs in a rare case, such as a clear on one register's write
    for name, nets in found.items():
        proven = [net for net in nets if prove(design, [net], SOURCES[name],
                                               lambda v, results, name=name: results[0] == targets(v)[0][name])]
        if not proven:
            fail(f"no net computes {name}")
        say(f"{name}: {len(nets)} nets agree on random patterns, {len(proven)} proven on every pattern")
        found[name] = proven

    # Find where the register read data's bit 4 is chosen
    flag = design.generator.getrandbits(PATTERNS) & wanted["status_select"]
    points = read_point(design, read_bit, flag)
    # Either input of the gate's AND term serves, so the first pin is taken
    if len({point[0] for point in points}) != 1:
        fail(f"{len(points)} gates choose the register read data's bit 4 in the expected form: {points[:4]}")
    read_gate, read_pin, read_net, read_output, qualifier = points[0]
    say(f"register read data bit 4 chosen at {read_gate} ({design.instances[read_gate]['cell']}), output "
        f"{read_output} qualified by {qualifier}; the flag's term joins its pin {read_pin} ({read_net})")

    # The cluster nearest the drivers of the sources
    sources = [found["firing"], found["pulse_n"], found["keep"], found["status_select"], [read_net]]
    points = []
    for nets in sources:
        places = [design.place_of_net(net) for net in nets if design.place_of_net(net)]
        if places:
            points.append(places[0])
    centre = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
    clusters = {}
    for name in instances:
        match = SPARE.match(name)
        if match and name in design.places:
            clusters.setdefault(match.group(1), []).append(name)
    def cluster_place(cluster):
        places = [design.places[name] for name in clusters[cluster]]
        return (sum(p[0] for p in places) / len(places), sum(p[1] for p in places) / len(places))

    # Take the nearest cluster whose needed cells are all free: every input on a tie net of the
    # cluster and no output with a load
    needed = ["reg_0", "reg_1", "clkgate_0", "nor2_0", "nor2_1", "mux2_0", "and2_0", "o21ai_0", "inv_0", "inv_1",
              "a21oi_0"]
    def free(cluster):
        for cell in needed:
            instance = design.instances.get(f"{cluster}_{cell}")
            if instance is None:
                return False
            master = cells[instance["cell"]]
            for pin, net in instance["pins"].items():
                if pin in master["outputs"]:
                    if design.loads.get(net) and not cell.startswith("clkgate"):
                        return False
                elif pin in ("D", "SCD", "SCE", "GATE", "RESET_B", "A", "B", "A0", "A1", "A2", "S", "B1") and \
                        not re.match(rf"^{cluster}_(lo|hi)_\d+$", net):
                    return False
        return True
    usable = [cluster for cluster in clusters if free(cluster)]
    if not usable:
        fail("no cluster has every cell that the change needs free")
    cluster = min(usable, key=lambda c: distance(cluster_place(c), centre))
    here = cluster_place(cluster)
    say(f"sources centred at ({centre[0]:.1f}, {centre[1]:.1f}) um; {len(usable)} of {len(clusters)} clusters have "
        f"the cells free, the nearest {cluster} at ({here[0]:.1f}, {here[1]:.1f}) um, {distance(here, centre):.1f} um away")

    # The nearest net of each function with room for the loads that it gains
    gained = {"state_0": 1, "state_1": 1, "idle_or_setup": 1, "firing": 1, "pulse_n": 1, "reset": 1,
              "keep": 1, "status_select": 1, "scan_en": 3}
    chosen = {}
    for name, nets in found.items():
        usable = []
        for net in nets:
            place = design.place_of_net(net)
            loads = len(design.loads.get(net, []))
            if place is None or loads + gained[name] > options.max_fanout:
                continue
            # The clock gate's test enable joins a net of the other clock gates
            if name == "scan_en" and not any(design.instances[load]["cell"] == "sg13g2_slgcp_1"
                                             for load, _ in design.loads.get(net, [])):
                continue
            usable.append((distance(place, here), net, loads))
        if not usable:
            fail(f"no net of {name} has room for {gained[name]} more loads")
        usable.sort()
        distance_um, net, loads = usable[0]
        driver = "/".join(design.driver[net]) if net in design.driver else "port"
        chosen[name] = {"net": net, "driver": driver, "loads": loads, "distance_um": round(distance_um, 1)}
        say(f"{name}: {net} from {driver}, {loads} loads, {distance_um:.1f} um from the cluster")

    # The spares of the cluster
    spare = lambda kind, number=0: f"{cluster}_{kind}_{number}"
    high = design.instances[spare("reg", 0)]["pins"]["RESET_B"]

    # The nearest core register whose scan data comes from another core register
    def core_register(name):
        instance = design.instances.get(name)
        clock = instance["pins"].get("CLK", "") if instance else ""
        return (instance is not None and instance["cell"].startswith("sg13g2_sdfrbpq") and not SPARE.match(name)
                and clock.startswith("clknet_") and clock.endswith("_clk"))
    def scan_source(net):
        for _ in range(8):
            if net not in design.driver:
                return None
            name, pin = design.driver[net]
            cell = design.instances[name]["cell"]
            if cell.startswith("sg13g2_sdfrbpq"):
                return name
            if not cell.startswith(("sg13g2_buf", "sg13g2_dlygate")):
                return None
            net = design.instances[name]["pins"]["A"]
        return None
    links = []
    for name in instances:
        if not core_register(name) or name not in design.places:
            continue
        scan_net = design.instances[name]["pins"].get("SCD")
        source = scan_source(scan_net) if scan_net else None
        if source and core_register(source):
            links.append((distance(design.places[name], here), name, scan_net, source))
    if not links:
        fail("no scan link between two core registers")
    links.sort()
    _, after, after_net, before = links[0]

    # The chain's scan input port, back along the scan data inputs
    chain, register = None, before
    for _ in range(len(instances)):
        net = design.instances[register]["pins"].get("SCD")
        while net in design.driver and not design.instances[design.driver[net][0]]["cell"].startswith("sg13g2_sdfrbpq"):
            driver = design.instances[design.driver[net][0]]
            if not driver["cell"].startswith(("sg13g2_buf", "sg13g2_dlygate")):
                fail(f"the chain through {before} passes a {driver['cell']}")
            net = driver["pins"]["A"]
        if net in design.inputs:
            chain = net
            break
        if net not in design.driver:
            fail(f"the chain through {before} starts at no port")
        register = design.driver[net][0]
    if chain is None:
        fail(f"the chain through {before} is a loop")
    say(f"scan: the new registers go between {before} and {after} on the chain from {chain}, "
        f"{links[0][0]:.1f} um from the cluster")

    # Connections of every used spare, each pin given
    s = lambda name: chosen[name]["net"]
    new = lambda name: f"overrun_{name}"
    pulse, flag_register = spare("reg", 0), spare("reg", 1)
    gate = design.instances[spare("clkgate", 0)]["pins"]
    plan = [
        (spare("nor2", 0), {"A": s("state_0"), "B": s("idle_or_setup"), "Y": new("drain")}),
        (spare("mux2", 0), {"S": s("state_1"), "A0": new("drain"), "A1": s("firing"), "X": new("window")}),
        (spare("nor2", 1), {"A": s("pulse_n"), "B": s("reset"), "Y": new("pulse_kept")}),
        (spare("and2", 0), {"A": new("pulse_kept"), "B": new("window"), "X": new("pulse_d")}),
        (pulse, {"D": new("pulse_d"), "CLK": gate["GCLK"], "RESET_B": high, "SCD": after_net,
                 "SCE": s("scan_en"), "Q": new("pulse_q")}),
        (spare("o21ai", 0), {"A1": new("flag_q"), "A2": new("pulse_q"), "B1": s("keep"), "Y": new("flag_d_n")}),
        (spare("inv", 0), {"A": new("flag_d_n"), "Y": new("flag_d")}),
        (flag_register, {"D": new("flag_d"), "CLK": gate["GCLK"], "RESET_B": high, "SCD": new("pulse_q"),
                         "SCE": s("scan_en"), "Q": new("flag_q")}),
        (spare("inv", 1), {"A": read_net, "Y": new("read_term_n")}),
        (spare("a21oi", 0), {"A1": new("flag_q"), "A2": s("status_select"), "B1": new("read_term_n"),
                             "Y": new("read_term")}),
        (spare("clkgate", 0), {"CLK": gate["CLK"], "GATE": high, "SCE": s("scan_en"), "GCLK": gate["GCLK"]}),
    ]
    moves = [{"instance": read_gate, "pin": read_pin, "from": read_net, "to": new("read_term")},
             {"instance": after, "pin": "SCD", "from": after_net, "to": new("flag_q")}]

    # Every net touched: new nets, and nets that gain or lose a pin
    roles = {pulse: ("register", "u_sequencer.overrun_pulse_q"), flag_register: ("register", "u_sequencer.overrun"),
             spare("clkgate", 0): ("clock_gate", "")}
    spares = []
    touched = set()
    for name, pins in plan:
        instance = design.instances[name]
        cell = cells[instance["cell"]]
        for pin in cell["inputs"] + list(cell["outputs"]):
            if pin not in pins:
                pins[pin] = instance["pins"].get(pin)
        for pin, net in pins.items():
            if net != instance["pins"].get(pin):
                touched.update(n for n in (net, instance["pins"].get(pin)) if n)
        role, function = roles.get(name, ("logic", ""))
        spares.append({"instance": name, "cell": instance["cell"], "role": role, "function": function,
                       "pins": dict(sorted(pins.items()))})
    for move in moves:
        touched.update([move["from"], move["to"]])

    listing = {
        "design": "txbf_top",
        "cluster": cluster,
        "signals": chosen,
        "read_point": {"instance": read_gate, "pin": read_pin, "net": read_net, "qualifier": qualifier},
        "spares": spares,
        "moves": moves,
        "scan": {"chain": chain, "after": before, "before": after, "registers": [pulse, flag_register]},
        "new_nets": sorted({net for _, pins in plan for net in pins.values() if net and net.startswith("overrun_")}),
        "nets": sorted(touched),
    }
    Path(options.out).write_text(json.dumps(listing, indent=2) + "\n")

    # Connections for the layout, one pin a line: instance, pin, net
    lines = []
    for name, pins in plan:
        for pin, net in sorted(pins.items()):
            if net and net != design.instances[name]["pins"].get(pin):
                lines.append(f"{name} {pin} {net}")
    for move in moves:
        lines.append(f"{move['instance']} {move['pin']} {move['to']}")
    Path(options.connections).write_text("\n".join(lines) + "\n")
    say(f"{len(spares)} spares, {len(listing['new_nets'])} new nets, {len(touched)} nets touched; "
        f"written to {options.out}")


if __name__ == "__main__":
    main()
