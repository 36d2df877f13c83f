#!/usr/bin/env python3
"""Liberty model of the block held against the block's own port paths at the same corner and mode."""

import argparse
import bisect
import gzip
import re
import sys


class CheckError(Exception):
    pass


# Liberty
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}():;,]|[^\s{}():;,"]+')


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return TOKEN.findall(text)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_liberty(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as stream:
        words = tokens(stream.read())
    position = 0

    def statement(parent):
        nonlocal position
        name = words[position]
        position += 1
        if words[position] == ":":
            position += 1
            value = []
            while words[position] != ";":
                value.append(words[position])
                position += 1
            position += 1
            parent.attributes[name] = " ".join(value).strip('"')
            return
        if words[position] != "(":
            raise CheckError(f"{path}: Liberty statement not understood near {name} {words[position]}")
        position += 1
        args = []
        while words[position] != ")":
            if words[position] != ",":
                args.append(words[position].strip('"'))
            position += 1
        position += 1
        if position < len(words) and words[position] == "{":
            position += 1
            group = Group(name, args)
            while words[position] != "}":
                statement(group)
            position += 1
            parent.groups.append(group)
        else:
            if position < len(words) and words[position] == ";":
                position += 1
            parent.attributes[name] = args

    root = Group("file", [])
    while position < len(words):
        statement(root)
    libraries = root.children("library")
    if len(libraries) != 1:
        raise CheckError(f"{path}: {len(libraries)} libraries")
    return libraries[0]


def numbers(text):
    return [float(value) for value in text.replace('"', "").split(",") if value.strip()]


def interpolate(axis, point):
    if len(axis) == 1:
        return 0, 0, 0.0
    index = min(max(bisect.bisect_right(axis, point) - 1, 0), len(axis) - 2)
    return index, index + 1, (point - axis[index]) / (axis[index + 1] - axis[index])


def lookup(table, templates, point):
    template = templates[table.args[0]] if table.args and table.args[0] in templates else None
    variables = []
    axes = []
    for number in (1, 2):
        variable = template.attributes.get(f"variable_{number}") if template else None
        if variable is None:
            continue
        index = table.attributes.get(f"index_{number}") or template.attributes.get(f"index_{number}")
        variables.append(variable)
        axes.append(numbers(index[0]))
    rows = [numbers(row) for row in table.attributes["values"]]
    if not variables:
        return rows[0][0]
    if any(variable not in point for variable in variables):
        raise CheckError(f"table on {variables} has a variable without a value here")
    if len(variables) == 1:
        low, high, share = interpolate(axes[0], point[variables[0]])
        line = rows[0] if len(rows) == 1 else [row[0] for row in rows]
        return line[low] + share * (line[high] - line[low])
    row_low, row_high, row_share = interpolate(axes[0], point[variables[0]])
    column_low, column_high, column_share = interpolate(axes[1], point[variables[1]])

    def along(row):
        return rows[row][column_low] + column_share * (rows[row][column_high] - rows[row][column_low])

    return along(row_low) + row_share * (along(row_high) - along(row_low))


def model_pins(library):
    templates = {group.args[0]: group for group in library.children("lu_table_template")}
    cells = library.children("cell")
    if len(cells) != 1:
        raise CheckError(f"the model has {len(cells)} cells")
    pins = {}
    for group in cells[0].groups:
        members = group.children("pin") if group.kind == "bus" else [group] if group.kind == "pin" else []
        for pin in members:
            pins[pin.args[0]] = pin
    return templates, pins


def model_figure(templates, pins, port, kind, clock_pin, load):
    if port not in pins:
        raise CheckError(f"the model has no pin {port}")
    # The output's own net is the pin's capacitance, which the chip's timer adds to its load.
    load += float(pins[port].attributes.get("capacitance", 0.0))
    values = []
    for timing in pins[port].children("timing"):
        if timing.attributes.get("related_pin") != clock_pin:
            continue
        timing_type = timing.attributes.get("timing_type")
        if kind in ("setup", "hold") and timing_type == f"{kind}_rising":
            point = {"related_pin_transition": 0.0, "constrained_pin_transition": 0.0}
            values += [lookup(table, templates, point) for table in timing.groups
                       if table.kind in ("rise_constraint", "fall_constraint")]
        elif kind in ("late", "early") and timing_type == "rising_edge":
            point = {"input_net_transition": 0.0, "total_output_net_capacitance": load}
            values += [lookup(table, templates, point) for table in timing.groups
                       if table.kind in ("cell_rise", "cell_fall")]
    if not values:
        raise CheckError(f"the model has no {kind} arc from {clock_pin} at {port}")
    # As in the timer, the earliest of all clock-to-output groups stands for early paths and the latest for late.
    return min(values) if kind == "early" else max(values)


# block paths, from report_checks in the full format
LINE = re.compile(r"^\s*(-?\d+\.\d+)?\s+(-?\d+\.\d+)\s+(?:[\^v]\s+)?(.*?)\s*$")


def path_figure(text, port, direction, side):
    arrival = []
    required = []
    section = arrival
    for line in text.splitlines():
        match = LINE.match(line)
        if not match:
            continue
        delay, time, description = match.groups()
        section.append((float(delay) if delay else None, float(time), description))
        if description == "data arrival time" and section is arrival:
            section = required
        elif description == "data required time":
            break
    lines = {description: (delay, time) for delay, time, description in arrival}
    capture = {description: (delay, time) for delay, time, description in required}
    if "data arrival time" not in lines:
        raise CheckError(f"{port} {side}: no data arrival time in the path")
    data_arrival = lines["data arrival time"][1]
    if direction == "input":
        port_line = f"{port} (in)"
        setup_or_hold = [key for key in capture if re.match(r"(library|clock gating) (setup|hold) time", key)]
        if port_line not in lines or "clock network delay (propagated)" not in capture or len(setup_or_hold) != 1:
            raise CheckError(f"{port} {side}: path lacks the port, the capture latency or the check")
        latency = capture["clock network delay (propagated)"][0]
        check = capture[setup_or_hold[0]][0]
        data = data_arrival - lines[port_line][1]
        # Setup as the model gives it: data delay plus setup time, less the capture clock's latency.
        # Uncertainty and the pessimism credit against the input's reference register stay out.
        if side == "max":
            return "setup", data - check - latency
        return "hold", latency + check - data
    launch = [description for description in lines if re.match(r"clock \S+ \(rise edge\)", description)]
    if len(launch) != 1:
        raise CheckError(f"{port} {side}: path has no single rising launch edge")
    return ("late" if side == "max" else "early"), data_arrival - lines[launch[0]][1]


def read_paths(path):
    text = open(path).read()
    blocks = re.split(r"^port (\S+) (input|output) (max|min)$", text, flags=re.M)
    loads = dict(re.findall(r"^load (\S+) (\S+) fF$", text, flags=re.M))
    figures = []
    for index in range(1, len(blocks), 4):
        port, direction, side, body = blocks[index:index + 4]
        paths = re.split(r"^(?=Startpoint:)", body, flags=re.M)
        found = []
        for path_text in paths:
            head = path_text.split("Path Group:")[0]
            points = re.findall(r"(Startpoint|Endpoint): \S+\s*\(([^)]*)\)", head)
            if len(points) != 2:
                continue
            start, end = points[0][1], points[1][1]
            if direction == "input" and "input port" in start and re.search(r"flip-flop|latch|gating", end):
                found.append(path_figure(path_text, port, direction, side))
            elif direction == "output" and re.search(r"flip-flop|latch", start) and "output port" in end:
                found.append(path_figure(path_text, port, direction, side))
        if not found:
            raise CheckError(f"{port}: no {side} path between the port and a register")
        kind = found[0][0]
        worst = min(value for _, value in found) if kind == "early" else max(value for _, value in found)
        if direction == "output" and port not in loads:
            raise CheckError(f"{port}: no load given for the output")
        figures.append((port, kind, worst, float(loads.get(port, 0.0))))
    return figures


def sdc_derates(path):
    found = {}
    for side, kind, value in re.findall(r"^\s*set_timing_derate\s+-(early|late)\s+-(cell_delay|net_delay)\s+(\S+)\s*$",
                                         open(path).read(), flags=re.M):
        found[(side, kind)] = float(value)
    derates = {}
    for side in ("early", "late"):
        cell, net = found.get((side, "cell_delay")), found.get((side, "net_delay"))
        if cell is None or cell != net:
            raise CheckError(f"{path}: expected one {side} derate on cells and nets alike, found {cell} and {net}")
        derates[side] = cell
    return derates


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--paths", required=True, help="report of the block's port paths")
    parser.add_argument("--sdc", required=True, help="the constraints of both, for their derates")
    parser.add_argument("--clock", default="clk", help="clock pin of the model")
    parser.add_argument("--tolerance", type=float, required=True, help="ps")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    library = parse_liberty(args.liberty)
    if library.attributes.get("time_unit") != "1ps" or library.attributes.get("capacitive_load_unit") != ["1", "fF"]:
        raise CheckError(f"{args.liberty}: expected ps and fF, found {library.attributes.get('time_unit')} "
                         f"and {library.attributes.get('capacitive_load_unit')}")
    templates, pins = model_pins(library)
    figures = read_paths(args.paths)
    header = open(args.paths).readline().strip()

    # The model's clock-to-output arcs are nominal, and the chip derates them as any cell. Its setup and hold
    # arcs already hold the block's derates, which no cell derate of the chip touches.
    derates = sdc_derates(args.sdc)
    lines = [f"{header}, model {library.args[0]}, tolerance {args.tolerance:g} ps, "
             f"delay arcs derated {derates['late']:g} late and {derates['early']:g} early",
             f"{'port':<24}{'arc':<8}{'load_fF':>8}{'block':>10}{'model':>10}{'derated':>10}{'diff':>8}"]
    worst = 0.0
    misses = 0
    for port, kind, block, load in figures:
        written = model_figure(templates, pins, port, kind, args.clock, load)
        model = written * derates.get(kind, 1.0)
        difference = model - block
        worst = max(worst, abs(difference))
        miss = abs(difference) > args.tolerance
        misses += miss
        shown_load = f"{load:.2f}" if kind in ("late", "early") else "-"
        lines.append(f"{port:<24}{kind:<8}{shown_load:>8}{block:>10.2f}{written:>10.2f}{model:>10.2f}{difference:>8.2f}"
                     + ("  MISS" if miss else ""))
    lines.append(f"arcs {len(figures)}, worst difference {worst:.2f} ps, {misses} outside {args.tolerance:g} ps")
    lines.append("MODEL CHECK " + ("FAILED" if misses else "PASSED"))
    open(args.report, "w").write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if misses else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, OSError, ValueError, KeyError, IndexError) as error:
        print(f"model check: {error}")
        print("MODEL CHECK FAILED")
        sys.exit(1)
