#!/usr/bin/env python3
# Core clock period of a grade

import argparse
import json
import re
import sys
import tomllib
from pathlib import Path

NUMBER = r"(\d+(?:\.\d*)?)"


def say(text):
    print(f"grade_period: {text}", flush=True)


def read_text(path):
    if not path.is_file():
        raise ValueError(f"missing file {path}")
    return path.read_text()


def design_periods(path, clock):
    """period_ns and target_ns of the clock's entry in a design description."""
    try:
        design = json.loads(read_text(path))
    except json.JSONDecodeError as error:
        raise ValueError(f"{path} is not JSON: {error}")
    entries = [entry for entry in design.get("clocks") or [] if entry.get("port") == clock]
    if len(entries) != 1:
        raise ValueError(f"{path} has {len(entries)} clock entries for {clock}, not one")
    found = []
    for key in ("period_ns", "target_ns"):
        value = entries[0].get(key)
        if not isinstance(value, (int, float)):
            raise ValueError(f"{path}: {clock} {key} is {value!r}, not a number")
        found.append((f"{clock} {key}", float(value)))
    return found


def sdc_periods(path, clock):
    """The functional period of the clock variable, and the period that creates the clock."""
    text = read_text(path)
    variable = f"{clock}_period"
    lines = [line.strip() for line in text.splitlines() if re.match(rf"\s*set\s+{variable}\b", line)]
    if len(lines) != 1:
        raise ValueError(f"{path} sets {variable} in {len(lines)} lines, not one")
    line = lines[0]

    # Either one period, or a shift period and a functional one chosen by the mode
    plain = re.fullmatch(rf"set\s+{variable}\s+{NUMBER}", line)
    by_mode = re.fullmatch(rf'set\s+{variable}\s+\[expr\s*\{{\s*\$mode\s+eq\s+"shift"\s*\?\s*{NUMBER}\s*:\s*{NUMBER}\s*\}}\s*\]',
                           line)
    if plain:
        period = float(plain.group(1))
    elif by_mode:
        period = float(by_mode.group(2))
    else:
        raise ValueError(f"{path}: can't parse: {line}")

    # The clock must be created from that variable or with the same number
    creates = [line.strip() for line in text.splitlines() if re.match(rf"\s*create_clock\b.*-name\s+{clock}\b", line)]
    if len(creates) != 1:
        raise ValueError(f"{path} creates {clock} in {len(creates)} lines, not one")
    argument = re.search(r"-period\s+(\S+)", creates[0])
    if not argument:
        raise ValueError(f"{path}: can't parse: {creates[0]}")
    found = [(f"functional {variable}", period)]
    if argument.group(1) != f"${variable}":
        try:
            found.append((f"create_clock {clock} -period", float(argument.group(1))))
        except ValueError:
            raise ValueError(f"{path}: can't parse: {creates[0]}")
    return found


def config_periods(path, figure):
    """The max of every goal on the figure in a sign-off configuration."""
    try:
        config = tomllib.loads(read_text(path))
    except tomllib.TOMLDecodeError as error:
        raise ValueError(f"{path} is not TOML: {error}")
    goals = [goal for goal in config.get("goal", []) if goal.get("figure") == figure]
    if not goals:
        raise ValueError(f"{path} has no goal on {figure}")
    found = []
    for goal in goals:
        value = goal.get("max")
        if not isinstance(value, (int, float)):
            raise ValueError(f"{path}: the goal on {figure} has max {value!r}, not a number")
        found.append((f"goal {figure} max", float(value)))
    return found


def report_periods(path, figure):
    """The figure as the sign-off measured it."""
    try:
        report = json.loads(read_text(path))
    except json.JSONDecodeError as error:
        raise ValueError(f"{path} is not JSON: {error}")
    value = (report.get("figures") or {}).get(figure)
    if not isinstance(value, (int, float)):
        raise ValueError(f"{path} has no figure {figure}")
    return [(f"figure {figure}", float(value))]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--period", type=float, required=True, help="the grade's period in ns")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--figure", default="period_ns")
    parser.add_argument("--design", type=Path, nargs="+", required=True)
    parser.add_argument("--sdc", type=Path, nargs="+", required=True)
    parser.add_argument("--config", type=Path, nargs="+", required=True)
    parser.add_argument("--report", type=Path, nargs="*", default=[], help="sign-off reports, where there are any")
    options = parser.parse_args()

    # Read each place in turn
    places = [(path, lambda path=path: design_periods(path, options.clock)) for path in options.design]
    places += [(path, lambda path=path: sdc_periods(path, options.clock)) for path in options.sdc]
    places += [(path, lambda path=path: config_periods(path, options.figure)) for path in options.config]
    places += [(path, lambda path=path: report_periods(path, options.figure)) for path in options.report]
    if not options.report:
        say("no sign-off report given, so the measured figure is not read")

    failures = []
    for path, read in places:
        try:
            found = read()
        except ValueError as error:
            say(f"FAIL  {error}")
            failures.append(str(error))
            continue
        for name, value in found:
            if abs(value - options.period) <= 1e-9:
                say(f"{path}: {name} {value:g} ns, ok")
            else:
                say(f"FAIL  {path}: {name} is {value:g} ns, not {options.period:g} ns")
                failures.append(f"{path}: {name}")

    if failures:
        say(f"FAIL  {len(failures)} of the readings above fail")
        sys.exit(1)
    say(f"PASS  {len(places)} files give {options.period:g} ns")


if __name__ == "__main__":
    main()
