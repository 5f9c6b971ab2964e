#!/usr/bin/env python3
# Power goals and period of the low-power build

import argparse
import sys
import tomllib
from pathlib import Path

from grade_period import design_periods, read_text, report_periods, sdc_periods


FAILURES = []


def say(text):
    print(f"lowpower_settings: {text}", flush=True)


def failure(text):
    say(f"FAIL  {text}")
    FAILURES.append(text)


def read_config(path, seen=()):
    """A sign-off configuration and every file that it includes, in order, as (path, table)."""
    if path in seen:
        raise ValueError(f"{path} includes itself")
    try:
        table = tomllib.loads(read_text(path))
    except tomllib.TOMLDecodeError as error:
        raise ValueError(f"{path} is not TOML: {error}")
    included = table.get("include", [])
    if isinstance(included, str):
        included = [included]
    if not isinstance(included, list) or not all(isinstance(name, str) for name in included):
        raise ValueError(f"{path}: can't read include = {included!r}")
    files = [(path, table)]
    for name in included:
        files += read_config(Path(name), seen + (path,))
    return files


def power_keys(table, where=""):
    """Every key whose name holds 'power', anywhere in a table."""
    found = []
    if isinstance(table, dict):
        for key, value in table.items():
            name = f"{where}.{key}" if where else key
            if "power" in key.lower():
                found.append(name)
            found += power_keys(value, name)
    elif isinstance(table, list):
        for index, value in enumerate(table):
            found += power_keys(value, f"{where}[{index}]")
    return found


def check_config(path, figure, limit):
    """One goal on the figure with exactly that max, and no power settings."""
    files = read_config(path)
    names = ", ".join(str(name) for name, _ in files)
    say(f"{path}: reads {names}")

    # Power settings in the configuration or in any file that it includes
    for name, table in files:
        for key in power_keys(table):
            section = "a [power] section" if key.split(".")[0] == "power" else f"the power setting {key}"
            failure(f"{name} has {section}")

    # The goal on the figure, in whichever of the files it stands
    goals = [(name, goal) for name, table in files for goal in table.get("goal", [])
             if isinstance(goal, dict) and goal.get("figure") == figure]
    if len(goals) != 1:
        failure(f"{path} and its includes hold {len(goals)} goals on {figure}, not one")
        return
    name, goal = goals[0]
    value = goal.get("max")
    if set(goal) != {"figure", "max"}:
        failure(f"{name}: the goal on {figure} sets {', '.join(sorted(set(goal) - {'figure'}))}, not max alone")
    elif not isinstance(value, (int, float)) or abs(value - limit) > 1e-9:
        failure(f"{name}: the goal on {figure} has max {value}, not {limit:g}")
    else:
        say(f"{name}: goal {figure} max {value:g}, ok")


def goal_argument(text):
    path, _, value = text.rpartition("=")
    try:
        return Path(path), float(value)
    except ValueError:
        raise argparse.ArgumentTypeError(f"not CONFIG=MAX: {text}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--goal", type=goal_argument, nargs="+", required=True,
                        help="a sign-off configuration and the max of its power goal, as CONFIG=MAX")
    parser.add_argument("--figure", default="power_mw")
    parser.add_argument("--period", type=float, required=True, help="the core period in ns")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--design", type=Path, nargs="+", required=True)
    parser.add_argument("--sdc", type=Path, nargs="+", required=True)
    parser.add_argument("--report", type=Path, nargs="*", default=[], help="sign-off reports, where there are any")
    options = parser.parse_args()

    # Check the power goal and settings of each configuration
    for path, limit in options.goal:
        try:
            check_config(path, options.figure, limit)
        except ValueError as error:
            failure(str(error))

    # Check the period in the design descriptions, the constraints and the sign-off's figures
    places = [(path, lambda path=path: design_periods(path, options.clock)) for path in options.design]
    places += [(path, lambda path=path: sdc_periods(path, options.clock)) for path in options.sdc]
    for figure in (f"period_{options.clock}_ns", "period_ns"):
        places += [(path, lambda path=path, figure=figure: report_periods(path, figure)) for path in options.report]
    if not options.report:
        say("no sign-off report given, so the measured period is not read")
    for path, read in places:
        try:
            found = read()
        except ValueError as error:
            failure(str(error))
            continue
        for name, value in found:
            if abs(value - options.period) <= 1e-9:
                say(f"{path}: {name} {value:g} ns, ok")
            else:
                failure(f"{path}: {name} is {value:g} ns, not {options.period:g} ns")

    if FAILURES:
        say(f"FAIL  {len(FAILURES)} of the readings above fail")
        sys.exit(1)
    say(f"PASS  {len(options.goal)} power goals without power settings, and {options.period:g} ns in "
        f"{len(places)} places")


if __name__ == "__main__":
    main()
