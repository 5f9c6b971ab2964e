#!/usr/bin/env python3
# Boundary arcs of a block's timing views against its extracted layout

import argparse
import os
import shlex
import subprocess
import sys
from pathlib import Path

import corners
import liberty

TOLERANCE_NS = 0.060

# Every load point is compared, and the slew points up to these. Steeper slews than a
# buffered top gives lie beyond them, and the flat timing check times the tile at the
# slews that the top really gives.
CLOCK_SLEW_RANGE_NS = 0.35
DATA_SLEW_RANGE_NS = 0.65


def say(text):
    print(f"view_arcs: {text}", flush=True)


def fail(text):
    say(text)
    say("FAIL")
    sys.exit(1)


def read_arcs(path, clock):
    """Each table of the view: pin, kind, edge, rows and its axes as (variable, points)."""
    if not path.is_file():
        fail(f"missing timing view {path}")
    library = liberty.parse(path.read_text()).groups[0]
    cells = library.children("cell")
    if len(cells) != 1:
        fail(f"{path} holds {len(cells)} cells, not one")
    templates = {group.arguments[0]: group for group in library.children("lu_table_template")}
    pins = cells[0].children("pin") + [pin for bus in cells[0].children("bus") for pin in bus.children("pin")]
    arcs = []
    skipped = set()
    for pin in pins:
        name = pin.arguments[0]
        capacitance = float(pin.attributes.get("rise_capacitance", pin.attributes.get("capacitance", 0.0)))
        for timing in pin.children("timing"):
            kind = timing.attributes.get("timing_type", "combinational")
            related = timing.attributes.get("related_pin", clock)
            if kind in ("min_pulse_width", "minimum_period"):
                skipped.add(kind)
                continue
            if related != clock:
                fail(f"{name} has a {kind} arc from {related}, which this check does not measure")
            if kind == "rising_edge":
                # The early times stand in the groups with an sdf_cond
                kind = "early" if "sdf_cond" in timing.attributes else "late"
            elif kind in ("setup_rising", "recovery_rising"):
                kind = "setup"
            elif kind in ("hold_rising", "removal_rising"):
                kind = "hold"
            elif kind in ("max_clock_tree_path", "min_clock_tree_path"):
                kind = kind.split("_")[0] + "_tree"
            else:
                fail(f"{name} has a {kind} arc, which this check does not measure")
            for group in timing.groups:
                if group.kind not in ("rise_constraint", "fall_constraint", "cell_rise", "cell_fall"):
                    continue
                rows, indices = liberty.table(group)
                template = templates.get(group.arguments[0]) if group.arguments else None
                axes = []
                for number in ("1", "2"):
                    if template is None or f"variable_{number}" not in template.attributes:
                        continue
                    points = indices.get(f"index_{number}") or liberty.numbers(template.complex[f"index_{number}"][0])
                    axes.append((template.attributes[f"variable_{number}"], points))
                if len(axes) == 1:
                    rows = [[row[0] for row in rows]] if len(rows) > 1 else rows
                    axes = [(None, [0.0])] + axes
                if len(axes) != 2 or len(rows) != len(axes[0][1]) or len(rows[0]) != len(axes[1][1]):
                    fail(f"the table of {name} {kind} does not match its template")
                edge = "rise" if group.kind in ("rise_constraint", "cell_rise") else "fall"
                arcs.append({"pin": name, "kind": kind, "edge": edge, "rows": rows, "axes": axes,
                             "capacitance": capacitance})
    if not arcs:
        fail(f"no arc in {path}")
    for kind in sorted(skipped):
        say(f"{path.name}: {kind} of the clock pin is left to the sign-off's pulse-width check")
    return arcs


def axis_points(arcs, variable, limit):
    """Each pin's table points on one axis, united over its arcs, within the limit."""
    found = {}
    for arc in arcs:
        for name, points in arc["axes"]:
            if name == variable:
                found.setdefault(arc["pin"], set()).update(value for value in points if value <= limit + 1e-9)
    return {pin: sorted(values) for pin, values in found.items()}


def clock_slews(arcs):
    slews = {value for values in axis_points(arcs, "related_pin_transition", CLOCK_SLEW_RANGE_NS).values()
             for value in values}
    slews |= {value for values in axis_points(arcs, "input_net_transition", CLOCK_SLEW_RANGE_NS).values()
              for value in values}
    return sorted(slews) or [0.0]


def plan(arcs):
    """Rounds of port settings, each with what it measures."""
    rounds = []
    constraint_arcs = [arc for arc in arcs if arc["kind"] in ("setup", "hold")]
    output_arcs = [arc for arc in arcs if arc["kind"] in ("late", "early")]
    tree_arcs = [arc for arc in arcs if arc["kind"].endswith("_tree")]

    # Inputs: a clock slew and a data slew a round, each at a table point
    if constraint_arcs:
        data_slews = axis_points(constraint_arcs, "constrained_pin_transition", DATA_SLEW_RANGE_NS)
        for clock_slew in clock_slews(constraint_arcs):
            for place in range(max(map(len, data_slews.values()))):
                slews = {pin: values[place] for pin, values in data_slews.items() if place < len(values)}
                rounds.append({"clock_slew": clock_slew, "slews": slews, "loads": {}, "measure": "input"})

    # Outputs: a clock slew and a load a round
    if output_arcs:
        loads = axis_points(output_arcs, "total_output_net_capacitance", float("inf"))
        for clock_slew in clock_slews(output_arcs):
            for place in range(max(map(len, loads.values()))):
                rounds.append({"clock_slew": clock_slew, "slews": {}, "measure": "output",
                               "loads": {pin: values[place] for pin, values in loads.items() if place < len(values)}})

    # Clock tree: each clock slew point
    if tree_arcs:
        for clock_slew in clock_slews(tree_arcs):
            rounds.append({"clock_slew": clock_slew, "slews": {}, "loads": {}, "measure": "clock"})
    return rounds


def table_value(arc, settings):
    """The table's value at a round's settings, or None where they are no table point."""
    wanted = {None: 0.0, "related_pin_transition": settings["clock_slew"],
              "input_net_transition": settings["clock_slew"],
              "constrained_pin_transition": settings["slews"].get(arc["pin"]),
              "total_output_net_capacitance": settings["loads"].get(arc["pin"])}
    places = []
    for variable, points in arc["axes"]:
        value = wanted.get(variable)
        if value is None:
            return None
        place = next((place for place, point in enumerate(points) if abs(point - value) <= 1e-7), None)
        if place is None:
            return None
        places.append(place)
    return arc["rows"][places[0]][places[1]]


def write_request(path, rounds, arcs):
    # A view's load index counts the pin's own capacitance, which the layout has as wire
    own = {arc["pin"]: arc["capacitance"] for arc in arcs}
    lines = []
    for number, settings in enumerate(rounds):
        lines.append(f"round\t{number}\t{settings['measure']}\t{settings['clock_slew']}")
        for port, value in settings["slews"].items():
            lines.append(f"slew\t{number}\t{port}\t{value}")
        for port, value in settings["loads"].items():
            lines.append(f"load\t{number}\t{port}\t{max(0.0, value - own[port])}")
    path.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--timer", required=True)
    parser.add_argument("--block", required=True)
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--clocks", choices=["ideal", "propagated"], required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--mode", required=True, help="the constraints' mode in which the views are written")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", required=True, help="{role} and {corner} stand for the corner")
    parser.add_argument("--lib", required=True, help="{role} and {corner} stand for the corner")
    parser.add_argument("--derate", type=float, required=True,
                        help="the top's derate on cell delays, which it also applies to the view's delay arcs")
    parser.add_argument("--corners", default="slow typ fast")
    parser.add_argument("--full-annotation", action="store_true",
                        help="fail where a driver lacks parasitics, as with extracted ones")
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--threads", type=int, default=4)
    options = parser.parse_args()
    options.work.mkdir(parents=True, exist_ok=True)

    failures = 0
    compared = 0
    for corner in options.corners.split():
        view = Path(corners.expand(options.lib, corner))
        arcs = read_arcs(view, options.clock)
        rounds = plan(arcs)
        request = options.work / f"{corner}_request.tsv"
        out = options.work / f"{corner}_measured.tsv"
        log = options.work / f"{corner}.log"
        write_request(request, rounds, arcs)
        say(f"{corner}: {len(arcs)} tables in {view}, {len(rounds)} rounds of port settings")

        environment = dict(os.environ)
        environment.update({
            "CHECK_THREADS": str(options.threads),
            "CHECK_CORNER": corner,
            "CHECK_FULL_ANNOTATION": "1" if options.full_annotation else "0",
            "CHECK_BLOCK": options.block,
            "CHECK_CLOCK": options.clock,
            "CHECK_CLOCKS": options.clocks,
            "CHECK_SDC": options.sdc,
            "CHECK_MODE": options.mode,
            "CHECK_NETLIST": options.netlist,
            "CHECK_SPEF": corners.expand(options.spef, corner),
            "CHECK_REQUEST": str(request),
            "CHECK_OUT": str(out),
        })
        if out.exists():
            out.unlink()
        with open(log, "w") as output:
            try:
                result = subprocess.run([*shlex.split(options.timer), "scripts/view_arcs.tcl"], env=environment,
                                        stdout=output, stderr=subprocess.STDOUT)
            except OSError as error:
                fail(f"the timer does not start: {error}")
        if result.returncode != 0 or not out.is_file():
            tail = " | ".join(log.read_text().splitlines()[-5:])
            fail(f"the timing session at {corner} ended with {result.returncode}: {tail}")

        measured = {}
        for line in out.read_text().splitlines():
            number, port, quantity, value = line.split("\t")
            measured[(int(number), port, quantity)] = None if value == "none" else float(value)

        # Compare each table point with the layout's timing at the same settings
        worst = {}
        misses = []
        checked = set()
        wanted = {"input": ("setup", "hold"), "output": ("late", "early"), "clock": ("max_tree", "min_tree")}
        for number, settings in enumerate(rounds):
            for arc_number, arc in enumerate(arcs):
                name, kind, edge = arc["pin"], arc["kind"], arc["edge"]
                if kind not in wanted[settings["measure"]]:
                    continue
                expected = table_value(arc, settings)
                if expected is None:
                    continue
                # The view's delays carry no derate, and the top derates them as cell delays;
                # its setup and hold checks already hold the derated paths inside the block.
                if kind in ("late", "max_tree"):
                    expected *= 1.0 + options.derate
                elif kind in ("early", "min_tree"):
                    expected *= 1.0 - options.derate
                checked.add(arc_number)
                point = f"clock slew {settings['clock_slew']:g}"
                if name in settings["slews"]:
                    point += f", data slew {settings['slews'][name]:g}"
                if name in settings["loads"]:
                    point += f", load {settings['loads'][name]:g}"
                key = (number, name, f"{kind}_{edge}")
                if key not in measured:
                    fail(f"{corner}: the session measured no {kind} {edge} of {name} in round {number}")
                value = measured[key]
                compared += 1
                if value is None:
                    misses.append((float("inf"), f"{name} {kind} {edge}: the layout has no such path, the view {expected:.3f} ns"))
                    continue
                difference = value - expected
                family = (name.split("[")[0], kind)
                if family not in worst or abs(difference) > abs(worst[family][0]):
                    worst[family] = (difference, name, edge, point, expected, value)
                if abs(difference) > TOLERANCE_NS:
                    misses.append((abs(difference), f"{name} {kind} {edge} at {point}: view {expected:.3f}, "
                                                    f"layout {value:.3f}, difference {difference:+.3f} ns"))

        unchecked = [arc for number, arc in enumerate(arcs) if number not in checked]
        if unchecked:
            fail(f"{corner}: {len(unchecked)} tables have no point in the compared range, such as "
                 f"{unchecked[0]['pin']} {unchecked[0]['kind']} {unchecked[0]['edge']}")

        say(f"{corner}: worst difference, layout less view, by port and arc (ns)")
        for (port, kind), (difference, name, edge, point, expected, value) in sorted(worst.items()):
            say(f"  {port:14s} {kind:9s} {difference:+7.3f}  {'ok' if abs(difference) <= TOLERANCE_NS else 'FAIL'}"
                f"  ({name} {edge}, {point}: view {expected:.3f}, layout {value:.3f})")
        for _, text in sorted(misses, reverse=True)[:10]:
            say(f"  FAIL {text}")
        if len(misses) > 10:
            say(f"  and {len(misses) - 10} more points over {TOLERANCE_NS * 1000:.0f} ps at {corner}")
        failures += len(misses)

    say(f"{compared} table points compared, {failures} over {TOLERANCE_NS * 1000:.0f} ps")
    say("PASS" if failures == 0 and compared > 0 else "FAIL")
    sys.exit(0 if failures == 0 and compared > 0 else 1)


if __name__ == "__main__":
    main()
