#!/usr/bin/env python3
# Flat timing across the hierarchy

import argparse
import math
import os
import shlex
import subprocess
import sys
from pathlib import Path

import corners
from change_listing import ListingError, read_listing, registers as change_registers

# A view's boundary arc may differ from the routed block by the specification's 60 ps, and a
# path meets one such arc for each block that it starts or ends in. Flat and hierarchical
# slack of a crossing path may differ by that much and no more.
ARC_TOLERANCE_NS = 0.060
TOP_INSERTION_NS = 4.6
BLOCK_INSERTION_NS = 2.7
SKEW_NS = 0.6


def say(text):
    print(f"flat_timing: {text}", flush=True)


def fail(text):
    say(text)
    say("FAIL")
    sys.exit(1)


def run_session(options, corner, view, out):
    environment = dict(os.environ)
    environment.update({
        "CHECK_THREADS": str(options.threads),
        "CHECK_CORNER": corner,
        "CHECK_FULL_ANNOTATION": "1" if options.full_annotation else "0",
        "CHECK_VIEW": view,
        "CHECK_TOP": options.top,
        "CHECK_BLOCK": options.block,
        "CHECK_CLOCK": options.clock,
        "CHECK_CLOCKS": options.clocks,
        "CHECK_SDC": options.sdc,
        "CHECK_TOP_NETLIST": options.top_netlist,
        "CHECK_TOP_SPEF": corners.expand(options.top_spef, corner),
        "CHECK_BLOCK_NETLIST": options.block_netlist,
        "CHECK_BLOCK_SPEF": corners.expand(options.block_spef, corner),
        "CHECK_BLOCK_LIB": corners.expand(options.block_lib, corner),
        "CHECK_OUT": str(out),
    })
    log = out.with_suffix(".log")
    command = [*shlex.split(options.timer), "scripts/flat_timing.tcl"]
    say(f"{view} timing at the {corner} corner, log {log}")
    if out.exists():
        out.unlink()
    with open(log, "w") as output:
        try:
            result = subprocess.run(command, env=environment, stdout=output, stderr=subprocess.STDOUT)
        except OSError as error:
            fail(f"the timer does not start: {error}")
    if result.returncode != 0 or not out.is_file():
        tail = log.read_text().splitlines()[-5:]
        fail(f"the {view} session at {corner} ended with {result.returncode}: " + " | ".join(tail))
    return [line.split("\t") for line in out.read_text().splitlines()]


def summary(rows):
    values = {row[1]: float(row[2]) for row in rows if row[0] == "summary"}
    if set(values) != {"setup", "hold"}:
        fail("a session report lacks its setup or hold summary")
    return values


def groups(rows):
    found = {}
    for row in rows:
        if row[0] != "group":
            continue
        name = row[1]
        found[name] = {}
        for check, slack, start, end in (row[2:6], row[6:10]):
            found[name][check] = None if slack == "none" else (float(slack), start, end)
    if not found:
        fail("a session report has no boundary group")
    return found


def instance_of(pin):
    return "/".join(pin.split("/")[:-1])


def spare_register(pin, used=()):
    # Spare registers (spare_r*) sit behind a clock gate that is never enabled, unless a change
    # has used them
    parts = pin.split("/")
    return len(parts) > 1 and parts[-2].startswith("spare_r") and instance_of(pin) not in used


def arcs_met(flat_path, instances):
    # Count the blocks that a flat path starts or ends in
    _, start, end = flat_path
    return sum(any(pin.startswith(instance + "/") for instance in instances) for pin in (start, end))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--timer", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--block", required=True)
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--clocks", choices=["ideal", "propagated"], required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--top-spef", required=True, help="{role} and {corner} stand for the corner")
    parser.add_argument("--block-netlist", required=True)
    parser.add_argument("--block-spef", required=True, help="{role} and {corner} stand for the corner")
    parser.add_argument("--block-lib", required=True, help="the block's timing views; {role} stands for the corner")
    parser.add_argument("--corners", default="slow fast")
    parser.add_argument("--full-annotation", action="store_true",
                        help="fail where a driver lacks parasitics, as with extracted ones")
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--change", type=Path, help="change listing, whose registers count as function registers")
    options = parser.parse_args()
    options.work.mkdir(parents=True, exist_ok=True)

    # Registers that a metal-only change made of spares
    used = []
    if options.change:
        try:
            listing = read_listing(options.change, options.top)
        except ListingError as error:
            fail(str(error))
        used = change_registers(listing)
        say(f"change listing {options.change}: {len(used)} spare registers count as function registers")

    failures = []
    for corner in options.corners.split():
        flat_rows = run_session(options, corner, "flat", options.work / f"{corner}_flat.tsv")
        hier_rows = run_session(options, corner, "hier", options.work / f"{corner}_hier.tsv")

        # Worst slack flat and on the block views
        flat = summary(flat_rows)
        hier = summary(hier_rows)
        for check in ("setup", "hold"):
            say(f"{corner} {check} WNS: flat {flat[check]:.3f} ns, on the block views {hier[check]:.3f} ns")
            if flat[check] < 0:
                failures.append(f"flat {check} violated at {corner} ({flat[check]:.3f} ns)")

        # Slack of each group of paths across a block's edge
        flat_groups = groups(flat_rows)
        hier_groups = groups(hier_rows)
        instances = sorted({name.split("/")[0] for name in flat_groups})
        say(f"{corner}: group, check, flat slack, slack on views, difference, tolerance (ns)")
        for name in sorted(set(flat_groups) | set(hier_groups)):
            for check in ("setup", "hold"):
                flat_path = flat_groups.get(name, {}).get(check)
                hier_path = hier_groups.get(name, {}).get(check)
                if flat_path is None and hier_path is None:
                    say(f"  {name:22s} {check:5s} no path in either view")
                    continue
                if flat_path is None or hier_path is None:
                    failures.append(f"{name} {check} at {corner} has paths in one view only")
                    say(f"  {name:22s} {check:5s} FAIL: paths in one view only")
                    continue
                tolerance = ARC_TOLERANCE_NS * arcs_met(flat_path, instances)
                difference = flat_path[0] - hier_path[0]
                ok = abs(difference) <= tolerance + 1e-9
                say(f"  {name:22s} {check:5s} {flat_path[0]:8.3f} {hier_path[0]:8.3f} {difference:+8.3f} "
                    f"{tolerance:6.3f} {'ok' if ok else 'FAIL'}")
                if not ok:
                    failures.append(f"{name} {check} at {corner}: flat and view slack differ by {difference:+.3f} ns")

        # Clock insertion and skew over every sink of the core domain. Both come from the
        # late arrivals, so that the spread of the derates between early and late is no skew.
        registers = [row for row in flat_rows if row[0] == "register"]
        spares = [row for row in registers if spare_register(row[2], used)]
        registers = [row for row in registers if not spare_register(row[2], used)]
        ports = {row[1]: float(row[2]) for row in flat_rows if row[0] == "clock_port"}
        if not registers or set(ports) != set(instances):
            fail(f"the flat report at {corner} lacks the clock arrival times")

        # Arrival at each register of the change. Its clock passes the opened spare gate, whose
        # delay adds to the leaf that the gate hangs on.
        if used:
            arrival_of = {instance_of(row[2]): float(row[3]) for row in registers}
            for name in used:
                arrival = arrival_of.get(name)
                if arrival is None:
                    failures.append(f"{name} of the change is no register of {options.clock} at {corner}")
                    say(f"{corner} {options.clock}: {name} of the change is no register of {options.clock}")
                elif not math.isfinite(arrival):
                    failures.append(f"no clock edge reaches {name} of the change at {corner}")
                    say(f"{corner} {options.clock}: no clock edge reaches {name} of the change")
                else:
                    say(f"{corner} {options.clock}: {name} of the change, arrival {arrival:.3f} ns")
            unclocked = {name for name in used if not math.isfinite(arrival_of.get(name, 0.0))}
            registers = [row for row in registers if instance_of(row[2]) not in unclocked]
        # The SRAM clock pins count among the sinks
        memories = [row for row in flat_rows if row[0] == "memory"]
        if not memories:
            fail(f"the flat report at {corner} lacks the SRAM clock pins")
        memory_late = [float(row[3]) for row in memories]
        if not all(math.isfinite(arrival) for arrival in memory_late):
            fail(f"no clock edge reaches an SRAM clock pin at {corner}")
        late = [float(row[3]) for row in registers] + memory_late
        insertion = max(late)
        skew = max(late) - min(late)
        say(f"{corner} {options.clock}: {len(memories)} SRAM clock pins, arrival {min(memory_late):.3f} to "
            f"{max(memory_late):.3f} ns")
        say(f"{corner} {options.clock}: {len(registers)} registers and {len(memories)} SRAM clock pins, insertion "
            f"{min(late):.3f} to {insertion:.3f} ns (limit {TOP_INSERTION_NS}), skew {skew:.3f} ns (limit {SKEW_NS})")
        if insertion > TOP_INSERTION_NS:
            failures.append(f"insertion delay {insertion:.3f} ns at {corner} over {TOP_INSERTION_NS}")
        if skew > SKEW_NS:
            failures.append(f"skew {skew:.3f} ns at {corner} over {SKEW_NS}")
        if spares:
            # A gate whose enable is tied low passes no clock edge, and the timer gives no arrival
            arrivals = [float(row[3]) for row in spares if math.isfinite(float(row[3]))]
            shown = f"arrival {min(arrivals):.3f} to {max(arrivals):.3f} ns" if arrivals else "no clock edge reaches them"
            if arrivals and len(arrivals) < len(spares):
                shown += f", none at {len(spares) - len(arrivals)}"
            say(f"{corner} {options.clock}: {len(spares)} spare registers apart from the figures above, {shown}")
        for instance in instances:
            inside = [float(row[3]) - ports[instance] for row in registers if row[1] == instance]
            if not inside:
                fail(f"no register of {instance} in the flat report at {corner}")
            say(f"{corner} {instance}: clock port at {ports[instance]:.3f} ns, insertion inside "
                f"{min(inside):.3f} to {max(inside):.3f} ns (limit {BLOCK_INSERTION_NS})")
            if max(inside) > BLOCK_INSERTION_NS:
                failures.append(f"{instance} insertion {max(inside):.3f} ns at {corner} over {BLOCK_INSERTION_NS}")

    for failure in failures:
        say(f"failed: {failure}")
    say("PASS" if not failures else "FAIL")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
