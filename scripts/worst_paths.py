#!/usr/bin/env python3
# Worst paths of a level's sign-off

import argparse
import re
import sys
from pathlib import Path

# Times in the reports have four decimals, and every printed increment is rounded on its own
ROUNDING_NS = 0.00005
MARGINS_NS = (0.66, 1.32)

NUMBER = r"-?\d+\.\d+"
DRIVER_LINE = re.compile(rf"^\s*(\d+)\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+([\^v])\s+(\S+)\s+\((\S+)\)$")
LOAD_LINE = re.compile(rf"^\s*({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+([\^v])\s+(\S+)\s+\((\S+)\)$")
LABEL_LINE = re.compile(rf"^\s*({NUMBER})\s+({NUMBER})\s+(?:[\^v]\s+)?([a-z_].*)$")
TOTAL_LINE = re.compile(rf"^\s*({NUMBER})\s+(data arrival time|data required time)$")
SLACK_LINE = re.compile(rf"^\s*({NUMBER})\s+slack \((MET|VIOLATED)\)$")
CLOCK_EDGE = re.compile(r"^clock (\S+) \((rise|fall) edge\)$")
CHECK_LABEL = re.compile(r"^library (setup|hold|recovery|removal) time$")


class ReportError(Exception):
    pass


def say(text):
    print(f"worst_paths: {text}", file=sys.stderr, flush=True)


def read_lines(path):
    if not path.is_file():
        raise ReportError(f"missing report {path}")
    return path.read_text().splitlines()


def close(a, b, lines):
    return abs(a - b) <= ROUNDING_NS * (lines + 1) + 1e-9


class TimingPath:
    def __init__(self, source, line):
        self.source = source
        self.line = line
        self.start = self.end = self.group = self.kind = None
        self.start_is_port = False
        self.launch = []
        self.capture = []
        self.arrival = self.required = self.slack = None

    def where(self):
        return f"{self.source}:{self.line}"


def parse_report(path):
    """Every path of a full_clock_expanded report, with its lines."""
    lines = read_lines(path)
    paths = []
    current = None
    state = "outside"
    pending = None
    for number, text in enumerate(lines, 1):
        stripped = text.strip()
        where = f"{path}:{number}"

        # Path header
        if stripped.startswith("Startpoint: "):
            if state != "outside":
                raise ReportError(f"{where}: a path starts inside the path at line {current.line}")
            current = TimingPath(path, number)
            current.start = stripped.split()[1]
            current.start_is_port = "input port" in stripped or "inout port" in stripped
            pending = "start"
            state = "header"
            continue
        if state == "outside":
            if stripped == "" or re.match(r"^\[WARNING [A-Z]+-\d+\]", stripped):
                continue
            raise ReportError(f"{where}: unparsed line outside a path: {stripped}")
        if state == "header":
            if stripped.startswith("Endpoint: "):
                current.end = stripped.split()[1]
                pending = "end"
            elif stripped.startswith("(") and pending:
                if pending == "start" and ("input port" in stripped or "inout port" in stripped):
                    current.start_is_port = True
            elif stripped.startswith("Path Group: "):
                current.group = stripped[len("Path Group: "):]
                pending = None
            elif stripped.startswith("Path Type: "):
                current.kind = stripped[len("Path Type: "):]
                if current.kind not in ("max", "min"):
                    raise ReportError(f"{where}: unknown path type {current.kind}")
            elif stripped == "":
                pass
            elif stripped.split() == ["Fanout", "Cap", "Slew", "Delay", "Time", "Description"]:
                state = "columns"
            else:
                raise ReportError(f"{where}: unparsed header line: {stripped}")
            continue
        if state == "columns":
            if not re.fullmatch(r"-+", stripped):
                raise ReportError(f"{where}: expected the column rule, found: {stripped}")
            if None in (current.start, current.end, current.group, current.kind):
                raise ReportError(f"{where}: path header without start, end, group or type")
            state = "launch"
            continue

        # Launch and data lines up to the arrival
        if state in ("launch", "capture"):
            side = current.launch if state == "launch" else current.capture
            total = TOTAL_LINE.match(text)
            if total:
                value = float(total.group(1))
                if state == "launch" and total.group(2) == "data arrival time":
                    current.arrival = value
                    state = "between"
                elif state == "capture" and total.group(2) == "data required time":
                    current.required = value
                    state = "summary"
                else:
                    raise ReportError(f"{where}: {total.group(2)} out of place")
                continue
            match = DRIVER_LINE.match(text)
            if match:
                side.append({"kind": "driver", "incr": float(match.group(4)), "time": float(match.group(5)),
                             "pin": match.group(7), "cell": match.group(8), "line": number})
                continue
            match = LOAD_LINE.match(text)
            if match:
                side.append({"kind": "load", "incr": float(match.group(2)), "time": float(match.group(3)),
                             "pin": match.group(5), "cell": match.group(6), "line": number})
                continue
            match = LABEL_LINE.match(text)
            if match:
                side.append({"kind": "label", "incr": float(match.group(1)), "time": float(match.group(2)),
                             "label": match.group(3).strip(), "line": number})
                continue
            raise ReportError(f"{where}: unparsed path line: {stripped}")
        if state == "between":
            if stripped == "":
                state = "capture"
                continue
            raise ReportError(f"{where}: expected a blank line after the arrival, found: {stripped}")

        # Required, arrival and slack summary
        if state == "summary":
            if re.fullmatch(r"-+", stripped):
                continue
            total = TOTAL_LINE.match(text)
            if total:
                value = float(total.group(1))
                expected = current.required if total.group(2) == "data required time" else -current.arrival
                if not close(value, expected, 0):
                    raise ReportError(f"{where}: summary {total.group(2)} {value:.4f} differs from {expected:.4f} above")
                continue
            match = SLACK_LINE.match(text)
            if match:
                current.slack = float(match.group(1))
                paths.append(current)
                current = None
                state = "outside"
                continue
            raise ReportError(f"{where}: unparsed summary line: {stripped}")
        raise ReportError(f"{where}: parser in unknown state {state}")
    if state != "outside":
        raise ReportError(f"{path}: report ends inside the path at line {current.line} (truncated?)")
    if not paths:
        raise ReportError(f"{path}: no paths in the report")
    return paths


def check_steps(path, lines, start_time):
    """Each line's increment must lead from the previous time to its own."""
    previous = start_time
    for entry in lines:
        if not close(previous + entry["incr"], entry["time"], 1):
            raise ReportError(f"{path.source}:{entry['line']}: {previous:.4f} + {entry['incr']:.4f} "
                              f"is not the line's time {entry['time']:.4f}")
        previous = entry["time"]


def split_launch(path):
    lines = path.launch
    if not lines:
        raise ReportError(f"{path.where()}: path has no launch lines")
    check_steps(path, lines, 0.0)

    # Find the launch edge and where the clock ends
    edge = 0.0
    first = 0
    if lines[0]["kind"] == "label" and CLOCK_EDGE.match(lines[0]["label"]):
        edge = lines[0]["incr"]
        first = 1
    if path.start_is_port:
        marks = [i for i, entry in enumerate(lines) if entry["kind"] == "label" and entry["label"] == "input external delay"]
        if len(marks) != 1:
            raise ReportError(f"{path.where()}: port start {path.start} without exactly one input external delay line")
        clock_end = marks[0]
        data_begin = clock_end + 1
        input_delay = lines[clock_end]["incr"]
    else:
        marks = [i for i, entry in enumerate(lines) if entry["kind"] in ("driver", "load") and entry["pin"].startswith(path.start + "/")]
        if not marks:
            raise ReportError(f"{path.where()}: no clock pin line of the start {path.start}")
        clock_end = marks[0] + 1
        data_begin = clock_end
        input_delay = 0.0
    clock_lines = lines[first:clock_end]
    for entry in clock_lines:
        if entry["kind"] == "label" and entry["label"] not in ("clock source latency", "clock network delay (propagated)",
                                                               "clock network delay (ideal)"):
            raise ReportError(f"{path.where()}: unexpected line in the launch clock: {entry['label']}")
    launch_clock = sum(entry["incr"] for entry in clock_lines)

    # Data lines: the first is the start's output, the last the endpoint pin
    data = lines[data_begin:]
    for entry in data:
        if entry["kind"] == "label":
            raise ReportError(f"{path.where()}: unexpected line in the data path: {entry['label']}")
    if not data or data[-1]["kind"] != "load":
        raise ReportError(f"{path.where()}: data path does not end on a load pin")
    first_stage = data[0]["incr"] if data[0]["kind"] == "driver" else 0.0
    drivers = [entry for entry in data if entry["kind"] == "driver"]
    loads = [entry for entry in data if entry["kind"] == "load"]
    logic = sum(entry["incr"] for entry in drivers[1:]) if data[0]["kind"] == "driver" else sum(entry["incr"] for entry in drivers)
    wires = sum(entry["incr"] for entry in loads)

    # Sums must give the reported arrival
    total = edge + launch_clock + input_delay + first_stage + logic + wires
    if not close(total, path.arrival, len(lines)):
        raise ReportError(f"{path.where()}: launch parts add up to {total:.4f}, the report's arrival is {path.arrival:.4f}")
    if not close(lines[-1]["time"], path.arrival, 0):
        raise ReportError(f"{path.where()}: last line time {lines[-1]['time']:.4f} is not the arrival {path.arrival:.4f}")
    return {
        "edge": edge,
        "launch_clock": launch_clock,
        "input_delay": input_delay,
        "first_stage": first_stage,
        "stages": len(drivers) - (1 if data[0]["kind"] == "driver" else 0),
        "logic": logic,
        "wires": wires,
    }


def split_capture(path):
    lines = path.capture
    if not lines:
        raise ReportError(f"{path.where()}: path has no capture lines")
    check_steps(path, lines, 0.0)
    parts = {"edge": 0.0, "capture_clock": 0.0, "uncertainty": 0.0, "crpr": 0.0, "check": 0.0, "output_delay": 0.0,
             "bound": 0.0, "check_name": None}
    for entry in lines:
        label = entry.get("label")
        if entry["kind"] in ("driver", "load") or label in ("clock source latency", "clock network delay (propagated)",
                                                            "clock network delay (ideal)"):
            parts["capture_clock"] += entry["incr"]
        elif label and CLOCK_EDGE.match(label):
            parts["edge"] += entry["incr"]
        elif label == "clock uncertainty":
            parts["uncertainty"] += entry["incr"]
        elif label == "clock reconvergence pessimism":
            parts["crpr"] += entry["incr"]
        elif label and CHECK_LABEL.match(label):
            parts["check"] += entry["incr"]
            parts["check_name"] = CHECK_LABEL.match(label).group(1)
        elif label == "output external delay":
            parts["output_delay"] += entry["incr"]
            parts["check_name"] = "output"
        elif label in ("max_delay", "min_delay"):
            parts["bound"] += entry["incr"]
        else:
            raise ReportError(f"{path.source}:{entry['line']}: unexpected line in the capture: {label}")
    if parts["check_name"] is None:
        raise ReportError(f"{path.where()}: capture has no library check or output delay")
    if parts["bound"]:
        parts["check_name"] += " (bound)"
    total = sum(value for key, value in parts.items() if key != "check_name")
    if not close(total, path.required, len(lines)):
        raise ReportError(f"{path.where()}: capture parts add up to {total:.4f}, the report's required time is {path.required:.4f}")
    slack = path.required - path.arrival if path.kind == "max" else path.arrival - path.required
    if not close(slack, path.slack, 2):
        raise ReportError(f"{path.where()}: required and arrival give slack {slack:.4f}, the report says {path.slack:.4f}")
    return parts


def analyse(paths):
    for path in paths:
        path.parts = split_launch(path)
        path.parts.update({f"capture_{key}" if key == "edge" else key: value for key, value in split_capture(path).items()})
    return paths


def corner_folder(signoff, mode, role):
    folder = signoff / "timing" / mode
    if not folder.is_dir():
        raise ReportError(f"missing timing folder {folder}")
    found = sorted(entry for entry in folder.iterdir() if entry.is_dir() and entry.name.startswith(role + "_"))
    if len(found) != 1:
        raise ReportError(f"expected one {role} corner in {folder}, found {len(found)}")
    return found[0]


def worst(paths, count):
    return sorted(paths, key=lambda path: (path.slack, path.end, path.start))[:count]


def table(headers, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(headers, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(headers, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def ns(value):
    return f"{value:.4f}"


def name(text):
    return f"``{text}``"


PATH_HEADERS = ["#", "start", "end", "check", "slack", "arrival", "launch clock", "input delay", "first stage",
                "stages", "stage delay", "end wire", "capture clock", "CRPR"]


def path_rows(paths, first=1):
    rows = []
    for number, path in enumerate(paths, first):
        parts = path.parts
        rows.append([
            str(number), name(path.start), name(path.end), parts["check_name"], ns(path.slack),
            ns(path.arrival - parts["edge"]), ns(parts["launch_clock"]), ns(parts["input_delay"]),
            ns(parts["first_stage"]), str(parts["stages"]), ns(parts["logic"]), ns(parts["wires"]),
            ns(parts["capture_clock"]), ns(parts["crpr"]),
        ])
    return rows


def read_slack_rows(tsv):
    """Setup-side slack rows of the sign-off's timing facts: slack, start, end, check."""
    if not tsv.is_file():
        raise ReportError(f"missing timing facts {tsv}")
    rows = []
    finished = False
    for number, text in enumerate(tsv.read_text().splitlines(), 1):
        fields = text.split("\t")
        if finished:
            raise ReportError(f"{tsv}:{number}: row after the end row")
        if fields[0] == "end":
            finished = True
        if fields[0] != "slack":
            continue
        if len(fields) != 7 or fields[1] not in ("max", "min"):
            raise ReportError(f"{tsv}:{number}: unparsed slack row: {text}")
        if fields[1] == "max":
            try:
                slack = float(fields[4])
            except ValueError:
                raise ReportError(f"{tsv}:{number}: unparsed slack {fields[4]}")
            rows.append((slack, fields[6], fields[5], fields[2]))
    if not finished:
        raise ReportError(f"{tsv} has no end row (truncated?)")
    if not rows:
        raise ReportError(f"{tsv} has no setup slacks")
    return rows


def endpoint_slacks(rows):
    """Worst slack of every endpoint over its path groups."""
    ends = {}
    for slack, start, end, check in rows:
        if end not in ends or slack < ends[end][0]:
            ends[end] = (slack, start, check)
    return ends


def instance_of(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else pin


def register_of(pin):
    """Register name of a pin as the crossing list spells it: no pin, no mapped-cell suffix."""
    return instance_of(pin).split("$", 1)[0]


def crossing_bounds(signoff, rows, listed):
    """Worst slack of each bounded crossing, from the sign-off's crossing list and endpoint slacks."""
    crossings = signoff / "crossings" / "crossings.tsv"
    lines = read_lines(crossings)
    if not lines or lines[0].split("\t") != ["mode", "from", "clock", "to", "clock", "entry"]:
        raise ReportError(f"{crossings}: unexpected header")
    bounds = {}
    for number, text in enumerate(lines[1:], 2):
        fields = text.split("\t")
        if len(fields) != 6:
            raise ReportError(f"{crossings}:{number}: unparsed line: {text}")
        mode, source, source_clock, target, target_clock, _ = fields
        if mode != "func":
            continue
        bound = f"{source if source_clock == 'asynchronous' else source_clock} to {target_clock}"
        bounds.setdefault(bound, set()).add((source, target))
    found = []
    for bound in sorted(bounds):
        pairs = bounds[bound]
        matches = [row for row in rows if (register_of(row[1]), register_of(row[2])) in pairs]
        if not matches:
            raise ReportError(f"no endpoint slack for the crossings {bound}")
        slack, start, end, check = min(matches)
        detail = next((path for path in listed if instance_of(start) == path.start and instance_of(end) == path.end
                       and close(path.slack, slack, 2)), None)
        found.append((bound, len(pairs), slack, start, end, check, detail))
    return found


def level_text(signoff):
    out = []
    level = signoff.name

    # Setup and hold of each mode
    sections = [
        ("func", "slow", "setup.rpt", 3, "Setup in mode func at the slow corner"),
        ("func", "fast", "hold.rpt", 3, "Hold in mode func at the fast corner"),
        ("shift", "slow", "setup.rpt", 1, "Setup in mode shift at the slow corner"),
        ("shift", "fast", "hold.rpt", 1, "Hold in mode shift at the fast corner"),
    ]
    func_slow = None
    for mode, role, report, count, title in sections:
        folder = corner_folder(signoff, mode, role)
        say(f"{level}: reading {folder / report}")
        paths = analyse(parse_report(folder / report))
        groups = sorted({path.group for path in paths})
        say(f"{level}: {len(paths)} paths in groups {', '.join(groups)} add up to their arrival and required times")
        if mode == "func" and role == "slow":
            func_slow = (folder, paths)
        out.append(f"{title} ({folder.name}), the {'worst path' if count == 1 else f'{count} worst paths'} "
                   f"of {len(paths)} that the report lists in {len(groups)} path groups:")
        out.append("")
        out.append(table(PATH_HEADERS, path_rows(worst(paths, count))))
        out.append("")

    # Crossing bounds
    folder, listed = func_slow
    tsv = folder / "sta.tsv"
    say(f"{level}: reading {signoff / 'crossings' / 'crossings.tsv'} and {tsv}")
    slack_rows = read_slack_rows(tsv)
    bounds = crossing_bounds(signoff, slack_rows, listed)
    if not bounds:
        out.append(f"The sign-off lists no clock-domain crossings at {level} in mode func.")
        out.append("")
    else:
        out.append(f"Bounded crossings in mode func at the slow corner ({folder.name}), the worst endpoint of each "
                   "bound. Where that path is one the report lists, its split follows the bounds table.")
        out.append("")
        rows = []
        detailed = []
        for bound, pairs, slack, start, end, check, detail in bounds:
            reference = "not listed in setup.rpt"
            if detail is not None:
                detailed.append(detail)
                reference = f"path {len(detailed)} below"
            rows.append([bound, str(pairs), name(start), name(end), check, ns(slack), reference])
        out.append(table(["bound", "crossings", "start", "end", "check", "slack", "split"], rows))
        out.append("")
        if detailed:
            out.append(table(PATH_HEADERS, path_rows(detailed)))
            out.append("")

    # Endpoints near the clock
    ends = endpoint_slacks(slack_rows)
    say(f"{level}: {len(ends)} setup-side endpoints in {tsv}")
    rows = []
    for margin in MARGINS_NS:
        below = [end for end, (slack, _, _) in ends.items() if slack < margin]
        rows.append([f"under {margin:.2f} ns", str(len(below))])
    rows.append(["worst", ns(min(slack for slack, _, _ in ends.values()))])
    out.append(f"Setup-side endpoints in mode func at the slow corner ({folder.name}), {len(ends)} in all, "
               "each at its worst slack over every path group:")
    out.append("")
    out.append(table(["endpoints", "count"], rows))
    out.append("")

    # Registers behind the nearest endpoints
    margin = MARGINS_NS[0]
    registers = {}
    for end, (slack, _, _) in ends.items():
        if slack < margin:
            register = re.sub(r"\[\d+\]$", "", register_of(end))
            count, worst_slack = registers.get(register, (0, slack))
            registers[register] = (count + 1, min(worst_slack, slack))
    if registers:
        out.append(f"Endpoints under {margin:.2f} ns by register:")
        out.append("")
        rows = [[name(register), str(count), ns(worst_slack)]
                for register, (count, worst_slack) in sorted(registers.items(), key=lambda item: (item[1][1], item[0]))]
        out.append(table(["register", "endpoints", "worst slack"], rows))
        out.append("")
    return out


def main():
    parser = argparse.ArgumentParser(description="Worst paths of a level's sign-off as reStructuredText tables")
    parser.add_argument("signoff", type=Path, help="the level's sign-off output folder")
    parser.add_argument("--out", type=Path, help="file to write; standard output without it")
    options = parser.parse_args()
    try:
        if not options.signoff.is_dir():
            raise ReportError(f"missing sign-off folder {options.signoff}")
        lines = level_text(options.signoff)
    except (ReportError, ValueError) as error:
        say(f"FAIL: {error}")
        sys.exit(1)
    text = "\n".join(lines).rstrip() + "\n"
    if options.out:
        options.out.parent.mkdir(parents=True, exist_ok=True)
        options.out.write_text(text)
        say(f"wrote {options.out}")
    else:
        sys.stdout.write(text)
    say("PASS")


if __name__ == "__main__":
    main()
