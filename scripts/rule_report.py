#!/usr/bin/env python3
"""Hand-off report of the three product rule figures, from the rule check's figures on the final layout."""

import argparse
import hashlib
import pathlib
import re
import sys

KEYS = ("non_leaf_clock_nets", "non_leaf_clock_nets_routed", "non_leaf_clock_wire_off_M6_M7_um",
        "non_leaf_clock_pin_stack_wire_um", "padded_cells_checked", "padding_violations", "reserved_tracks",
        "reserved_layer_shapes_checked", "shapes_on_reserved_tracks")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--figures", required=True, help="report of the rule check")
    parser.add_argument("--def", dest="def_file", required=True, help="the layout that was measured")
    parser.add_argument("--settings", required=True, help="layout settings with the rules' parameters")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    settings = dict(re.findall(r"^set (\w+) (\S+)$", pathlib.Path(args.settings).read_text(), flags=re.M))
    needed = ("pin_access_reach", "reserved_period", "reserved_phase")
    if any(name not in settings for name in needed):
        print(f"rule report: {args.settings} lacks one of {', '.join(needed)}")
        return 1

    figures = {}
    for line in pathlib.Path(args.figures).read_text().splitlines():
        key, _, value = line.partition(" ")
        if key in KEYS:
            figures[key] = value
    missing = [key for key in KEYS if key not in figures]
    if missing:
        print(f"rule report: the rule check gave no {', '.join(missing)}")
        return 1
    tracks = dict(item.split(":") for item in figures["reserved_tracks"].split())
    digest = hashlib.sha256()
    with open(args.def_file, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)

    rows = [
        ("(a)", "clock wire above the leaf level off M6 and M7", float(figures["non_leaf_clock_wire_off_M6_M7_um"]),
         "um", f"{figures['non_leaf_clock_nets']} clock nets above the leaf level, "
               f"{figures['non_leaf_clock_nets_routed']} of them routed"),
        ("(b)", "padding violations", int(figures["padding_violations"]), "cells",
         f"{figures['padded_cells_checked']} cells of five or more signal pins or clock gates"),
        ("(c)", "shapes on reserved tracks", int(figures["shapes_on_reserved_tracks"]), "shapes",
         f"{figures['reserved_layer_shapes_checked']} wire, via and pin shapes of the block on M6 and M7, "
         f"against {tracks['M6']} M6 and {tracks['M7']} M7 tracks"),
    ]
    lines = [
        "bshe product rule figures",
        "",
        f"Layout: {pathlib.Path(args.def_file).name}, sha256 {digest.hexdigest()}",
        "Every figure must be zero.",
        "",
        f"{'rule':<6}{'figure':<50}{'value':>10}  {'unit':<8}objects checked",
    ]
    for rule, name, value, unit, objects in rows:
        shown = f"{value:.3f}" if isinstance(value, float) else str(value)
        lines.append(f"{rule:<6}{name:<50}{shown:>10}  {unit:<8}{objects}")
    lines += [
        "",
        "(a) A leaf net reaches the clock pin of a register or macro. The nets above it are traced back",
        "    through buffers, inverters and clock gates to the clock port. Their wire off M6 and M7 counts,",
        f"    unless it lies within {settings['pin_access_reach']} um of one of the net's own pins, where the via stack down to",
        f"    the pin steps aside ({float(figures['non_leaf_clock_pin_stack_wire_um']):.3f} um of such wire).",
        "(b) Each such cell needs one free site on either side in its row.",
        f"(c) One track in {settings['reserved_period']} of M6 and of M7, from track {settings['reserved_phase']} of each grid, is kept free across",
        "    the whole outline for the chip's feed-throughs. A shape counts when it overlaps the wire width",
        "    of such a track.",
    ]
    pathlib.Path(args.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines[:10]))
    failed = rows[0][2] > 0 or rows[1][2] > 0 or rows[2][2] > 0
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
