#!/usr/bin/env python3
"""Where one RTL unit's cells lie against the pin edges of given macros, and what its nets connect to."""

import argparse
import collections
import math
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import floorplan_picture as picture  # noqa: E402

SPARE = re.compile(r"^spare_")
SYNTHESIZED = re.compile(r"^_\d+_$")
PIN = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
# Scan wiring follows placement, and wide nets (reset, scan enable) pull no cell anywhere, so neither tells why
# a unit sits where it does.
SCAN_PINS = {"SI", "SE"}
WIDEST_NET = 16


def pin_uses(paths):
    """Output and clock pins of every master, from the LEF files."""
    outputs, clocks = {}, {}
    for path in paths:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin and words[1].startswith("OUTPUT"):
                    outputs.setdefault(macro, set()).add(pin)
                elif words[0] == "USE" and pin and words[1].startswith("CLOCK"):
                    clocks.setdefault(macro, set()).add(pin)
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = pin = None
    return outputs, clocks


def signal_nets(path, skip_clocks=False):
    """Cells and pins of every net, from the NETS section of a DEF."""
    nets = []
    net = None
    last = None
    section = False
    with open(path) as layout:
        for line in layout:
            if line.startswith("NETS "):
                section = True
                continue
            if line.startswith("END NETS"):
                break
            if not section:
                continue
            if line.startswith("    - "):
                net = []
                nets.append(net)
                last = net
            elif net is not None and not line.lstrip().startswith("("):
                net = None
            if net is not None:
                net.extend(PIN.findall(line.split(" + ", 1)[0]))
                if " + " in line or line.rstrip().endswith(";"):
                    net = None
            # The SRAMs' LEF declares the clock pin a signal, so clock nets are told by the DEF's USE.
            if skip_clocks and last is not None and "+ USE CLOCK" in line:
                last.clear()
    return nets


def pin_edge(master, x, y, orientation, sizes, pin_boxes):
    """The macro's edge that holds its pins, as a segment in DEF units."""
    outline = picture.oriented_box(picture.db.Box(0, 0, *sizes[master]), sizes[master], x, y, orientation)
    pins = picture.oriented_box(pin_boxes[master], sizes[master], x, y, orientation)
    gaps = {
        "west": pins.left - outline.left, "east": outline.right - pins.right,
        "south": pins.bottom - outline.bottom, "north": outline.top - pins.top,
    }
    side = min(gaps, key=lambda name: (gaps[name], name))
    if side in ("west", "east"):
        edge_x = outline.left if side == "west" else outline.right
        return side, (edge_x, outline.bottom, edge_x, outline.top)
    edge_y = outline.bottom if side == "south" else outline.top
    return side, (outline.left, edge_y, outline.right, edge_y)


def distance(point, segment):
    x, y = point
    x0, y0, x1, y1 = segment
    nearest_x = min(max(x, min(x0, x1)), max(x0, x1))
    nearest_y = min(max(y, min(y0, y1)), max(y0, y1))
    return math.hypot(x - nearest_x, y - nearest_y)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--unit", required=True, help="instance name of the unit, such as u_axis_in")
    parser.add_argument("--macros", required=True, help="pattern of the macro instances whose pin edges count")
    parser.add_argument("--within", type=float, help="largest distance in um from a cell to a pin edge")
    parser.add_argument("--share", type=float, default=0.85,
                        help="least share of the unnamed gates within the distance")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    sizes, pin_boxes = picture.read_lef(args.lef)
    try:
        die, components, pins, nets = picture.read_def(args.def_file)
    except (OSError, ValueError) as error:
        print(f"unit place: {error}")
        return 1
    macros = [component for component in components if component[1] in pin_boxes and re.match("fakeram", component[1])]
    cells = [component for component in components if component not in macros
             and not picture.PHYSICAL.match(component[1]) and not SPARE.match(component[0])]
    missing = sorted({master for _name, master, *_rest in cells if master not in sizes})
    if missing:
        print(f"unit place: no LEF size for {', '.join(missing[:5])}")
        return 1

    # units as the floorplan picture labels them
    lanes = sorted({int(match.group(1)) for match in (picture.LANE.match(picture.display(name))
                                                      for name, *_rest in cells) if match})
    unit_names = [unit for unit, _text, _colour in picture.UNITS] + [f"lane{lane}" for lane in lanes]
    if args.unit not in unit_names:
        print(f"unit place: {args.unit} is no unit of {args.def_file}")
        return 1
    label, named, _rounds = picture.assign_units(cells, nets, unit_names)
    unit_of = {cell[0]: unit for cell, unit in zip(cells, label)}

    # pin edges
    pattern = re.compile(args.macros)
    edges = []
    for name, master, x, y, orientation in macros:
        if pattern.search(picture.display(name)):
            side, segment = pin_edge(master, x, y, orientation, sizes, pin_boxes)
            edges.append((picture.display(name), side, segment))
    if not edges:
        print(f"unit place: no macro matches {args.macros}")
        return 1

    # distance of each cell centre to the nearest pin edge
    # The unit's own cells carry its name. Gates that synthesis left unnamed are the unit's by the picture's
    # labels, which also hand it some gates of the units that read its outputs, so only a share of those is held
    # to the bound. Buffers that layout added belong to the nets, and are left out.
    members = {"named": [], "synthesized": []}
    for (name, master, x, y, orientation), unit in zip(cells, label):
        if unit != args.unit:
            continue
        plain = picture.display(name)
        kind = "named" if plain.startswith(args.unit + ".") else "synthesized" if SYNTHESIZED.match(plain) else None
        if kind is None:
            continue
        width, height = sizes[master]
        if orientation in ("W", "E", "FW", "FE"):
            width, height = height, width
        centre = (x + width / 2, y + height / 2)
        gap = min(distance(centre, segment) for _name, _side, segment in edges) / 1000
        members[kind].append((gap, plain))
    if not members["named"]:
        print(f"unit place: no named cell of {args.unit} in {args.def_file}")
        return 1
    lines = [f"def {args.def_file}"]
    for name, side, segment in edges:
        lines.append(f"pin_edge {name} {side} {segment[0] / 1000:.3f} {segment[1] / 1000:.3f} "
                     f"{segment[2] / 1000:.3f} {segment[3] / 1000:.3f}")
    failed = False
    for kind, share in (("named", 1.0), ("synthesized", args.share)):
        group = sorted(members[kind], reverse=True)
        gaps = [gap for gap, _name in group]
        line = f"{kind} cells {len(group)}"
        if gaps:
            line += (f" distance_um largest {gaps[0]:.1f} median {gaps[len(gaps) // 2]:.1f} "
                     f"mean {sum(gaps) / len(gaps):.1f}")
        if args.within is not None and gaps:
            inside = sum(gap <= args.within for gap in gaps) / len(gaps)
            line += f" within_{args.within:g}um {inside:.3f} least {share:.3f}"
            failed |= inside < share
            for gap, name in group[:5]:
                lines.append(f"far {kind} {name} {gap:.1f}")
        lines.append(line)

    # drivers of the macros' inputs, which must stand between the pin edges
    outputs, clocks = pin_uses(args.lef)
    masters = {name: master for name, master, *_rest in components}
    places = {name: (x, y, master, orientation) for name, master, x, y, orientation in components}
    low = min(min(segment[0], segment[2]) for _name, _side, segment in edges)
    high = max(max(segment[0], segment[2]) for _name, _side, segment in edges)
    edge_names = {name for name, *_rest in macros if pattern.search(picture.display(name))}
    # The clock tree, not the fill logic, drives the buffers' clock pins, which sit on branch nets.
    outside = []
    driven = 0
    for net in signal_nets(args.def_file, skip_clocks=True):
        if not any(name in edge_names and pin not in outputs.get(masters[name], ())
                   and pin not in clocks.get(masters[name], ()) for name, pin in net):
            continue
        for name, pin in net:
            if name == "PIN" or name in edge_names or pin not in outputs.get(masters.get(name), ()):
                continue
            driven += 1
            x, _y, master, orientation = places[name]
            width = sizes[master][1] if orientation in ("W", "E", "FW", "FE") else sizes[master][0]
            if not low <= x + width / 2 <= high:
                outside.append(picture.display(name))
    lines.append(f"macro_input_drivers {driven} outside_channel {len(outside)}")
    for name in outside[:5]:
        lines.append(f"far driver {name}")
    if args.within is not None:
        failed |= driven == 0 or bool(outside)

    # what the unit's nets reach: other units, macros and ports, one count per net and place
    reach = collections.Counter()
    macro_names = {name for name, *_rest in macros}
    skipped = 0
    nets_by_pins = signal_nets(args.def_file)
    for net in nets_by_pins:
        if not any(unit_of.get(name) == args.unit for name, _pin in net):
            continue
        if len(net) > WIDEST_NET or any(pin in SCAN_PINS for _name, pin in net):
            skipped += 1
            continue
        places_reached = set()
        for name, _pin in net:
            if name == "PIN":
                places_reached.add("ports")
            elif name in macro_names:
                places_reached.add("macro " + re.sub(r"\.u_macro$", "", picture.display(name)))
            elif name in unit_of and unit_of[name] != args.unit:
                places_reached.add("unit " + unit_of[name])
        reach.update(places_reached)
    lines.append(f"nets_left_out {skipped} (scan, or more than {WIDEST_NET} pins)")
    for place, count in reach.most_common():
        lines.append(f"nets_to {place.replace(' ', '_', 1)} {count}")

    verdict = "REPORT" if args.within is None else "FAIL" if failed else "PASS"
    lines.append(f"UNIT PLACE {verdict}")
    pathlib.Path(args.report).write_text("\n".join(lines) + "\n")
    print("\n".join(line for line in lines if not line.startswith("far ")))
    return 1 if verdict == "FAIL" else 0


if __name__ == "__main__":
    sys.exit(main())
