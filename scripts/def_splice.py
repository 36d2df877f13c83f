#!/usr/bin/env python3
"""Puts the routed nets of an ECO into the DEF that it started from, and keeps every other line as it was."""

import argparse
import re
import sys


def net_entries(lines, path):
    """The NETS section as (first line, last line) of each entry by net name, and the section's bounds."""
    start = next((index for index, line in enumerate(lines) if re.match(r"NETS \d+ ;", line)), None)
    if start is None:
        raise SystemExit(f"def splice: {path} has no NETS section")
    end = next((index for index in range(start, len(lines)) if lines[index].startswith("END NETS")), None)
    if end is None:
        raise SystemExit(f"def splice: {path} has no END NETS")
    entries = {}
    index = start + 1
    while index < end:
        match = re.match(r"\s+- (\S+)", lines[index])
        if not match:
            raise SystemExit(f"def splice: unread line {index + 1} of {path}: {lines[index][:80]}")
        first = index
        while not lines[index].rstrip().endswith(";"):
            index += 1
        entries[match.group(1)] = (first, index)
        index += 1
    return start, end, entries


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="the DEF before the ECO")
    parser.add_argument("--routed", required=True, help="the ECO session's DEF, with the changed nets routed")
    parser.add_argument("--nets", required=True, help="the changed nets, one a line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    base = open(args.base).read().split("\n")
    routed = open(args.routed).read().split("\n")
    names = [line.strip() for line in open(args.nets) if line.strip()]
    if not names:
        raise SystemExit("def splice: no changed nets")
    base_start, base_end, base_entries = net_entries(base, args.base)
    _, _, routed_entries = net_entries(routed, args.routed)

    replaced = {}
    added = []
    for name in names:
        escaped = re.sub(r"([\[\]])", r"\\\1", name) if name not in routed_entries else name
        if escaped not in routed_entries:
            raise SystemExit(f"def splice: {name} is not in {args.routed}")
        first, last = routed_entries[escaped]
        entry = routed[first:last + 1]
        if not any("ROUTED" in line for line in entry):
            raise SystemExit(f"def splice: {name} has no wires in {args.routed}")
        if escaped in base_entries:
            replaced[base_entries[escaped][0]] = (base_entries[escaped][1], entry)
        else:
            added.append(entry)

    out = base[:base_start]
    out.append(f"NETS {len(base_entries) + len(added)} ;")
    index = base_start + 1
    while index < base_end:
        if index in replaced:
            last, entry = replaced[index]
            out.extend(entry)
            index = last + 1
        else:
            out.append(base[index])
            index += 1
    for entry in added:
        out.extend(entry)
    out.extend(base[base_end:])
    with open(args.out, "w") as handle:
        handle.write("\n".join(out))
    print(f"def splice: {len(replaced)} nets rewired, {len(added)} added, "
          f"{len(base_entries) - len(replaced)} kept as they were")
    return 0


if __name__ == "__main__":
    sys.exit(main())
