#!/usr/bin/env python3
# Damaged copies of a layout with spares

import argparse
import re
import sys
from pathlib import Path

from check_spares import ReadError, def_section, net_pins, statements


def say(text):
    print(f"spare_bad_inputs: {text}", flush=True)


def pair(instance, pin):
    return f"( {instance} {pin} )"


def add_pin(statement, instance, pin):
    name = statement.split()[1]
    return statement.replace(f"- {name} ", f"- {name} {pair(instance, pin)} ", 1)


def remove_pin(statement, instance, pin):
    pattern = re.compile(rf"\s*\(\s+{re.escape(instance)}\s+{re.escape(pin)}\s+\)")
    changed, count = pattern.subn("", statement, count=1)
    if count != 1:
        raise ReadError(f"{pair(instance, pin)} is not on net {statement.split()[1]}")
    return changed


class Layout:
    """A DEF split around its COMPONENTS and NETS sections, for editing statement by statement."""

    def __init__(self, path):
        self.path = path
        self.text = Path(path).read_text()
        body, _, self.component_start, self.component_end = def_section(self.text, "COMPONENTS", path)
        self.components = statements(body)
        body, _, self.net_start, self.net_end = def_section(self.text, "NETS", path)
        self.nets = statements(body)
        if self.component_end > self.net_start:
            raise ReadError(f"{path}: COMPONENTS does not come before NETS")
        self.pins = [net_pins(statement, f"{path}: NETS") for statement in self.nets]

    def write(self, path, components, nets):
        def section(name, items):
            return f"{name} {len(items)} ;\n" + "".join(f"    {item} ;\n" for item in items) + f"END {name}"

        Path(path).write_text(self.text[:self.component_start] + section("COMPONENTS", components)
                              + self.text[self.component_end:self.net_start] + section("NETS", nets)
                              + self.text[self.net_end:])

    def net_of(self, instance, pin):
        for index, (_, pins) in enumerate(self.pins):
            if (instance, pin) in pins:
                return index
        return None


def loaded_output(layout, cluster, path):
    instance, pin = f"{cluster}_inv_0", "Y"
    if layout.net_of(instance, pin) is not None:
        raise ReadError(f"{instance} {pin} is on a net already")

    # Pick the first small net of the function, away from spares, ports and clocks
    for index, (name, pins) in enumerate(layout.pins):
        if 2 <= len(pins) <= 4 and not any(inst == "PIN" or inst.startswith("spare_r") or pin_ == "CLK"
                                           for inst, pin_ in pins):
            break
    else:
        raise ReadError(f"{layout.path}: no net of 2 to 4 cell pins")
    nets = list(layout.nets)
    nets[index] = add_pin(nets[index], instance, pin)
    layout.write(path, layout.components, nets)
    say(f"{path}: {instance} {pin} added to net {name}")


def missing_cluster(layout, cluster, path):
    prefix = f"{cluster}_"
    components = [statement for statement in layout.components if not statement.split()[1].startswith(prefix)]
    removed = len(layout.components) - len(components)
    if not removed:
        raise ReadError(f"{layout.path} has no cell of {cluster}")
    nets = []
    dropped = 0
    for statement, (name, pins) in zip(layout.nets, layout.pins):
        for instance, pin in pins:
            if instance.startswith(prefix):
                statement = remove_pin(statement, instance, pin)
        if name.startswith(prefix) and not net_pins(statement, path)[1]:
            dropped += 1
            continue
        nets.append(statement)
    layout.write(path, components, nets)
    say(f"{path}: {removed} cells of {cluster} taken out of COMPONENTS and NETS, {dropped} of its nets dropped")


def tie_fanout(layout, cluster, loads, path):
    driver = re.compile(rf"^{re.escape(cluster)}_tielo_\d+$")
    ties = [(index, [pin for pin in pins if not driver.match(pin[0])]) for index, (_, pins) in enumerate(layout.pins)
            if any(driver.match(instance) for instance, _ in pins)]
    if len(ties) < 2 or sum(len(pins) for _, pins in ties) < loads:
        raise ReadError(f"{layout.path}: too few low tie nets or loads in {cluster}")

    # Move low inputs onto the most loaded tie net until it carries the given number
    ties.sort(key=lambda tie: -len(tie[1]))
    target, target_pins = ties[0]
    nets = list(layout.nets)
    moved = []
    for index, pins in ties[1:]:
        while pins and len(target_pins) + len(moved) < loads:
            instance, pin = pins.pop()
            nets[index] = remove_pin(nets[index], instance, pin)
            nets[target] = add_pin(nets[target], instance, pin)
            moved.append(f"{instance} {pin}")
    layout.write(path, layout.components, nets)
    say(f"{path}: {', '.join(moved)} moved onto {layout.pins[target][0]}, which now has {loads} loads")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", type=Path, required=True)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--cluster", default="spare_r00_c00")
    parser.add_argument("--loads", type=int, default=9)
    options = parser.parse_args()

    try:
        say(f"reading {options.def_file}")
        layout = Layout(options.def_file)
        options.out.mkdir(parents=True, exist_ok=True)
        loaded_output(layout, options.cluster, options.out / "loaded_output.def")
        missing_cluster(layout, options.cluster, options.out / "missing_cluster.def")
        tie_fanout(layout, options.cluster, options.loads, options.out / "tie_fanout.def")
    except (OSError, ReadError) as error:
        say(f"FAIL  {error}")
        sys.exit(1)


if __name__ == "__main__":
    main()
