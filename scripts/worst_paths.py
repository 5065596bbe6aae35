#!/usr/bin/env python3
import argparse
import os
import re
import sys

MODES = ("func", "shift")
GROUPS = ("clk", "hclk")
TOLERANCE_NS = 0.00015

ROW = re.compile(r"^((?:\s+-?\d+\.\d+|\s+\d+)+)\s+([^\s\d.-].*)$")
EDGE = re.compile(r"^clock \S+ \((rise|fall) edge\)$")
SLACK = re.compile(r"^slack \((MET|VIOLATED)\)$")
EXCEPTIONS = ("max_delay", "min_delay")
TOTALS = ("data arrival time", "data required time")


class ReportError(Exception):
    pass


def rows(lines):
    for line in lines:
        if not line.strip() or not line.strip("- "):
            continue
        match = ROW.match(line)
        if not match:
            raise ReportError(f"unparsed line '{line.strip()}'")
        numbers = [float(value) for value in match.group(1).split()]
        text = match.group(2)
        if len(numbers) < 2 and not (text in TOTALS or SLACK.match(text)):
            raise ReportError(f"unparsed line '{line.strip()}'")
        edge = None
        if text[:2] in ("^ ", "v "):
            edge, text = text[0], text[2:]
        yield numbers, edge, text


def point(block, label):
    for index, line in enumerate(block):
        if line.startswith(label + ":"):
            text = line[len(label) + 1:].strip()
            if "(" not in text and index + 1 < len(block):
                text += " " + block[index + 1].strip()
            name, _, kind = text.partition(" (")
            return name, kind.rstrip(")")
    raise ReportError(f"no {label} line")


def header(block, label):
    for line in block:
        if line.startswith(label + ":"):
            return line[len(label) + 1:].strip()
    return None


def edge_time(section):
    times = [numbers[-1] for numbers, _, text in section if EDGE.match(text)]
    return times[0] if times else None


def clock_pin(section, instance):
    clock = edge_time(section)
    if clock is None:
        raise ReportError(f"no clock edge before {instance}")
    for numbers, edge, text in section:
        if edge is not None and text.split(" (")[0].startswith(instance + "/"):
            return {"clock": numbers[-1] - clock}
    raise ReportError(f"no clock pin of {instance}")


# input and output delays are referred to a register's clock pin, whose arrival is kept beside the delay
def port(section, label, sign):
    for index, (numbers, _, text) in enumerate(section):
        if text == label:
            delay = {"port": sign * numbers[-2]}
            pins = [row for row in section[:index] if row[1] is not None]
            if pins:
                delay["reference"] = pins[-1][0][-1] - (edge_time(section) or 0.0)
            return delay
    raise ReportError(f"no {label} line")


def term(section, label, exception):
    values = [numbers[-2] for numbers, _, text in section if text == label]
    if values:
        return abs(values[0])
    if exception:
        return None
    raise ReportError(f"no {label} line")


def parse_path(block):
    start, start_kind = point(block, "Startpoint")
    end, end_kind = point(block, "Endpoint")
    group = header(block, "Path Group")
    check = header(block, "Path Type")
    if group is None or check not in ("max", "min"):
        raise ReportError("no path group or type")

    titles = [index for index, line in enumerate(block) if line.split()[-1:] == ["Description"]]
    if len(titles) != 1:
        raise ReportError("no table")
    table = list(rows(block[titles[0] + 1:]))
    marks = [index for index, (_, _, text) in enumerate(table) if text in TOTALS]
    order = [table[index][2] for index in marks]
    if order != ["data arrival time", "data required time", "data required time", "data arrival time"]:
        raise ReportError("arrival and required times out of order")
    if len(table) != marks[3] + 2 or not SLACK.match(table[-1][2]):
        raise ReportError("no slack line")
    launch = table[:marks[0]]
    capture = table[marks[0] + 1:marks[1]]
    arrival = table[marks[0]][0][-1]
    required = table[marks[1]][0][-1]
    slack = table[-1][0][-1]
    expected = required - arrival if check == "max" else arrival - required
    if abs(expected - slack) > TOLERANCE_NS:
        raise ReportError(f"slack {slack:.4f} differs from the arrival and required times ({expected:.4f})")

    # a max_delay or min_delay path has no capture clock, uncertainty or pessimism
    exception = any(text in EXCEPTIONS for _, _, text in capture)
    if start_kind.startswith("input port"):
        launch_latency = port(launch, "input external delay", 1.0)
    elif exception and edge_time(launch) is None:
        launch_latency = None
    else:
        launch_latency = clock_pin(launch, start)
    if exception:
        capture_latency = None
    elif end_kind.startswith("output port"):
        capture_latency = port(capture, "output external delay", -1.0)
    else:
        capture_latency = clock_pin(capture, end)

    return {
        "group": group, "check": check, "start": start, "end": end, "slack": slack,
        "launch": launch_latency, "capture": capture_latency,
        "crpr": term(capture, "clock reconvergence pessimism", exception),
        "uncertainty": term(capture, "clock uncertainty", exception),
    }


def read_report(path):
    if not os.path.isfile(path):
        raise ReportError(f"{path}: missing")
    try:
        with open(path) as report:
            lines = report.read().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        raise ReportError(f"{path}: {error}")
    starts = [index for index, line in enumerate(lines) if line.startswith("Startpoint:")]
    if not starts:
        raise ReportError(f"{path}: no path")
    paths = []
    for number, (first, last) in enumerate(zip(starts, starts[1:] + [len(lines)]), 1):
        try:
            paths.append(parse_path(lines[first:last]))
        except ReportError as error:
            raise ReportError(f"{path}: path {number}: {error}")
    groups = {entry["group"] for entry in paths}
    for group in GROUPS:
        if group not in groups:
            raise ReportError(f"{path}: no path in group {group}")
    return paths


def picoseconds(value):
    return "-" if value is None else f"{value * 1000:.1f}"


def latency_text(latency):
    if latency is None:
        return "-"
    if "clock" in latency:
        return picoseconds(latency["clock"])
    text = "port " + picoseconds(latency["port"])
    if "reference" in latency:
        text += " ref " + picoseconds(latency["reference"])
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("signoff_out", help="sign-off output folder, e.g. build/signoff/chondrite_ofe")
    parser.add_argument("--setup-corner", default="SS")
    parser.add_argument("--hold-corner", default="FF")
    arguments = parser.parse_args()

    table = [("mode", "check", "start", "end", "launch", "capture", "crpr", "uncertainty", "slack")]
    try:
        for mode in MODES:
            for report, corner in (("setup", arguments.setup_corner), ("hold", arguments.hold_corner)):
                path = os.path.join(arguments.signoff_out, "timing", mode, corner, report + ".rpt")
                worst = min(read_report(path), key=lambda entry: entry["slack"])
                table.append((mode, f"{report} {corner}", worst["start"], worst["end"],
                              latency_text(worst["launch"]), latency_text(worst["capture"]),
                              picoseconds(worst["crpr"]), picoseconds(worst["uncertainty"]),
                              f"{worst['slack'] * 1000:+.1f}"))
    except ReportError as error:
        print(f"worst_paths: FAIL {error}", file=sys.stderr)
        return 1

    widths = [max(len(row[column]) for row in table) for column in range(len(table[0]))]
    numeric = range(4, len(widths))
    for row in table:
        cells = [cell.rjust(width) if column in numeric else cell.ljust(width)
                 for column, (cell, width) in enumerate(zip(row, widths))]
        print("  ".join(cells).rstrip())
    print("times in ps, and a dash marks a term that a max_delay or min_delay path does not have")
    return 0


if __name__ == "__main__":
    sys.exit(main())
