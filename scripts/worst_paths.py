#!/usr/bin/env python3
"""The worst setup and hold paths of a sign-off run's timing reports, as a table for the run record."""

import argparse
import pathlib
import re
import sys

NUMBER = r"-?\d+\.\d+"
OUTPUT_PIN = re.compile(rf"^\s+\d+\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+[\^v]\s+(\S+)/\S+\s+\((\S+)\)")
CLOCK_LINE = re.compile(r"clkbuf_\S+/Y|/GCLK |clock source latency|clock \S+ \((rise|fall) edge\)|\sclk \(in\)|"
                        r"input external delay")
UNIT = re.compile(r"^(g_lane\[\d+\]|u_[a-z_]+?)(?:\.|$)")


class Unreadable(Exception):
    pass


def unit_of(point):
    match = UNIT.match(point)
    if match:
        return match.group(1)
    return "port" if "$" not in point and "/" not in point and "." not in point else "top"


def paths(report):
    """Start, end, slack and the cells between them, for each path of a report."""
    text = pathlib.Path(report).read_text()
    found = []
    for block in text.split("Startpoint: ")[1:]:
        start = block.split()[0]
        end = re.search(r"^Endpoint: (\S+)", block, re.M)
        slack = re.search(rf"^\s+({NUMBER})\s+slack \((MET|VIOLATED)\)", block, re.M)
        arrival = block.find("data arrival time")
        if not end or not slack or arrival < 0:
            raise Unreadable(f"{report}: a path from {start} has no endpoint, slack or arrival")
        # The data path begins after the launching clock's network, at the launching register or the port.
        lines = block[:arrival].splitlines()
        begin = 0
        for number, line in enumerate(lines):
            if CLOCK_LINE.search(line) or re.search(rf"\s{re.escape(start)}/CLK\s", line + " "):
                begin = number + 1
        if begin == 0:
            raise Unreadable(f"{report}: the path from {start} has no launch point")
        cells = [match.group(1) for match in map(OUTPUT_PIN.match, lines[begin:]) if match]
        if cells and cells[0] == start:
            cells = cells[1:]
        found.append((float(slack.group(1)), start, end.group(1), len(cells)))
    if not found:
        raise Unreadable(f"{report}: no path")
    return sorted(found)


def table(title, rows, count):
    lines = [title, "", ".. list-table::", "   :header-rows: 1", "",
             "   * - Start", "     - End", "     - Unit (start, end)", "     - Slack (ps)", "     - Cells"]
    for slack, start, end, cells in rows[:count]:
        lines += [f"   * - ``{start}``", f"     - ``{end}``", f"     - {unit_of(start)}, {unit_of(end)}",
                  f"     - {slack * 1000:+.1f}", f"     - {cells}"]
    return lines + [""]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", required=True, help="the sign-off run's folder, which holds timing/")
    parser.add_argument("--count", type=int, default=5)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    timing = pathlib.Path(args.run) / "timing"
    try:
        setup = paths(timing / "func" / "SS" / "setup.rpt")
        hold = paths(timing / "func" / "FF" / "hold.rpt")
    except (OSError, Unreadable) as error:
        print(f"worst paths: {error}")
        return 1
    if len(setup) < args.count or len(hold) < args.count:
        print(f"worst paths: {len(setup)} setup and {len(hold)} hold paths, fewer than {args.count}")
        return 1
    lines = table("Setup, functional mode, SS", setup, args.count)
    lines += table("Hold, functional mode, FF", hold, args.count)
    lines.append("Cells are those between start and end, buffers included.")
    pathlib.Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"worst paths: setup {setup[0][0] * 1000:+.1f} ps to {setup[0][2]}, hold {hold[0][0] * 1000:+.1f} ps "
          f"to {hold[0][2]}; {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
