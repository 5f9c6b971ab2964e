#!/usr/bin/env python3
# Four-state reset simulation of the top

import argparse
import json
import os
import re
import subprocess
import sys
from pathlib import Path


def say(text):
    print(f"reset_x: {text}", flush=True)


def fail(text):
    say(text)
    say("FAIL")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", required=True, help="what is simulated, for the report")
    parser.add_argument("--design", type=Path, help="design description whose RTL is simulated")
    parser.add_argument("--replace", action="append", default=[], metavar="FILE=OTHER",
                        help="simulate OTHER in place of one of the design's files")
    parser.add_argument("--netlist", type=Path, nargs="*", default=[])
    parser.add_argument("--models", type=Path, nargs="+", required=True)
    parser.add_argument("--bench", type=Path, required=True)
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--simulator", required=True)
    options = parser.parse_args()

    sources = []
    defines = []
    if options.design:
        if not options.design.is_file():
            fail(f"missing design description {options.design}")
        design = json.loads(options.design.read_text())
        sources += [Path(name) for name in design["files"]]
        given = design.get("defines") or {}
        defines = [f"{name}={value}" for name, value in given.items()] if isinstance(given, dict) else list(given)
    for replacement in options.replace:
        original, other = map(Path, replacement.split("=", 1))
        if original not in sources:
            fail(f"{original} is not among the design's files")
        sources[sources.index(original)] = other
    sources += options.netlist
    if not sources:
        fail("nothing to simulate")
    for source in [options.bench, *options.models, *sources]:
        if not source.is_file():
            fail(f"missing input {source}")
    say(f"{options.name}: {len(sources)} design files, {len(options.models)} models")

    # Name the spare cells, which the bench sees only through the outputs
    for netlist in options.netlist:
        cells = re.findall(r"^\s*(sg13g2_\w+)\s+(spare_r\S+)\s*\(", netlist.read_text(), re.M)
        if cells:
            registers = sum(1 for cell, _ in cells if cell.startswith("sg13g2_sdf"))
            say(f"{netlist}: {len(cells)} spare cells, {registers} of them registers")

    options.work.mkdir(parents=True, exist_ok=True)
    log = options.work / "simulation.log"
    command = [options.simulator, "reset_x_tb", str(options.work), str(options.bench),
               *map(str, options.models), *map(str, sources)]
    say("running the simulator: " + " ".join(command))
    environment = dict(os.environ)
    if defines:
        environment["SIM_DEFINES"] = " ".join([*environment.get("SIM_DEFINES", "").split(), *defines])
        say("defines of the design: " + " ".join(defines))
    result_line = None
    with open(log, "w") as output:
        try:
            process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                       env=environment)
        except OSError as error:
            fail(f"the simulator does not start: {error}")
        for line in process.stdout:
            output.write(line)
            if line.startswith("reset_x: "):
                print(line.rstrip(), flush=True)
                if line.startswith("reset_x: result "):
                    result_line = line.split()[-1]
        process.wait()
    if process.returncode != 0:
        fail(f"the simulator ended with {process.returncode}, see {log}")
    if result_line is None:
        fail(f"the bench gave no result, see {log}")
    say(f"{options.name}: {result_line}")
    sys.exit(0 if result_line == "PASS" else 1)


if __name__ == "__main__":
    main()
