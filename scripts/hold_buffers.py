#!/usr/bin/env python3
"""Hold buffers of the final layout, counted by the class of endpoint that they serve."""

import argparse
import collections
import fnmatch
import statistics
import sys

CLASSES = {
    "scan_si": "scan links within a leaf (SI)",
    "scan_link": "scan links across leaves (SI)",
    "input_port": "input port registers",
    "sram": "SRAM input pins",
    "register": "other registers",
    "output_port": "output ports",
}


class SessionError(Exception):
    pass


def read_masters(paths):
    """LEF class and footprint area of every macro that the cell LEFs define."""
    masters = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"] and len(words) == 2:
                    name = words[1]
                    masters[name] = [None, None]
                elif name and words[:1] == ["CLASS"] and masters[name][0] is None:
                    masters[name][0] = " ".join(words[1:]).rstrip(" ;")
                elif name and words[:1] == ["SIZE"]:
                    masters[name][1] = float(words[1]) * float(words[3])
                elif name and words[:2] == ["END", name]:
                    name = None
    for name, (kind, area) in masters.items():
        if kind is None or area is None:
            raise SessionError(f"LEF macro {name} has no CLASS or SIZE")
    return masters


def cell_kind(lef_class):
    if lef_class == "CORE" or lef_class.startswith("CORE TIE"):
        return "standard"
    if lef_class == "CORE SPACER":
        return "fill"
    if lef_class == "CORE WELLTAP":
        return "tap"
    if lef_class.split()[0] == "BLOCK":
        return "macro"
    raise SessionError(f"no rule for cells of LEF class {lef_class}")


def read_cells(path, masters, pattern):
    """Instances of the DEF by kind, with the names and areas of the hold buffers among the standard cells."""
    count = collections.Counter()
    area = collections.Counter()
    hold = {}
    inside = False
    words = []
    with open(path) as handle:
        for line in handle:
            if not inside:
                inside = line.startswith("COMPONENTS ")
                continue
            if line.startswith("END COMPONENTS"):
                break
            words += line.split()
            if not words or words[-1] != ";":
                continue
            statement, words = words, []
            if statement[0] != "-" or len(statement) < 3:
                raise SessionError(f"{path}: unparsed component {' '.join(statement)[:120]}")
            name, master = statement[1].replace("\\", ""), statement[2]
            if master not in masters:
                raise SessionError(f"{path}: {name} is a {master}, which no LEF defines")
            kind = cell_kind(masters[master][0])
            if not {"PLACED", "FIXED"} & set(statement):
                raise SessionError(f"{path}: {kind} cell {name} is not placed")
            if kind == "standard" and fnmatch.fnmatchcase(name, pattern):
                kind = "hold"
                hold[name] = master
            count[kind] += 1
            area[kind] += masters[master][1]
    if not inside:
        raise SessionError(f"{path}: no COMPONENTS section")
    if words:
        raise SessionError(f"{path}: COMPONENTS ends inside a statement")
    return count, area, hold


def read_session(path):
    buffers = {}
    endpoints = {}
    session = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            if kind == "session" and len(fields) == 4:
                session = f"{fields[1]} {fields[2]}"
            elif kind == "buffer" and len(fields) == 5:
                buffers[fields[1]] = (fields[2], float(fields[3]), tuple(sorted(fields[4].split())))
            elif kind == "endpoint" and len(fields) == 9:
                if fields[2] not in CLASSES:
                    raise SessionError(f"{path}:{number}: unknown class {fields[2]}")
                slack = None if fields[3] == "none" else float(fields[3])
                endpoints[fields[1]] = (fields[2], slack, fields[4], int(fields[5]), float(fields[6]),
                                        float(fields[7]), float(fields[8]))
            else:
                raise SessionError(f"{path}:{number}: unparsed line: {line.strip()[:120]}")
    if session is None:
        raise SessionError(f"{path}: no session line")
    if not buffers:
        raise SessionError(f"{path}: no hold buffers")
    if not any(record[1] is not None for record in endpoints.values()):
        raise SessionError(f"{path}: no endpoint has a hold check")
    return session, buffers, endpoints


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("sessions", nargs="+", help="per corner and mode, from hold_buffers.tcl")
    parser.add_argument("--def", dest="def_file", required=True, help="the final layout")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEFs")
    parser.add_argument("--hold-cells", default="hold*", help="instance name pattern of the hold buffers")
    parser.add_argument("--most", type=int, help="most hold buffers allowed")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # sessions, which must agree on the netlist
    sessions = {}
    try:
        for path in args.sessions:
            session, buffers, endpoints = read_session(path)
            if session in sessions:
                raise SessionError(f"{path}: {session} given twice")
            sessions[session] = (buffers, endpoints)
        masters = read_masters(args.lef)
        kind_count, kind_area, placed_hold = read_cells(args.def_file, masters, args.hold_cells)
    except (OSError, ValueError, IndexError, SessionError) as error:
        print(f"hold buffers: {error}", file=sys.stderr)
        return 1
    names = list(sessions)
    buffers, endpoints = sessions[names[0]]
    for name in names[1:]:
        other_buffers, other_endpoints = sessions[name]
        if other_buffers != buffers:
            print(f"hold buffers: {name} and {names[0]} differ in their buffers", file=sys.stderr)
            return 1
        if {key: value[0] for key, value in other_endpoints.items()} != \
                {key: value[0] for key, value in endpoints.items()}:
            print(f"hold buffers: {name} and {names[0]} differ in their endpoints", file=sys.stderr)
            return 1
    if placed_hold != {buffer: record[0] for buffer, record in buffers.items()}:
        print(f"hold buffers: the DEF's {len(placed_hold)} instances named {args.hold_cells} differ from the "
              f"{len(buffers)} buffers of the sessions", file=sys.stderr)
        return 1
    served = {endpoint for record in buffers.values() for endpoint in record[2]}
    if served != set(endpoints):
        print("hold buffers: endpoint list does not match the buffers' cones", file=sys.stderr)
        return 1

    # worst slack of each endpoint over the sessions
    worst = {}
    for name in names:
        for endpoint, record in sessions[name][1].items():
            slack = record[1]
            if slack is not None and (endpoint not in worst or slack < worst[endpoint][0]):
                worst[endpoint] = (slack, name)
    endpoint_class = {endpoint: record[0] for endpoint, record in endpoints.items()}

    # A buffer whose cone holds several classes goes to the class of its endpoint with the least hold slack.
    chosen = collections.Counter()
    area = collections.Counter()
    split = collections.Counter()
    shared = 0
    untimed = []
    dangling = []
    depth = collections.Counter()
    for buffer, (master, cell_area, cone) in buffers.items():
        for endpoint in cone:
            depth[endpoint] += 1
        if not cone:
            dangling.append(buffer)
            continue
        if len({endpoint_class[endpoint] for endpoint in cone}) > 1:
            shared += 1
        for endpoint in cone:
            split[endpoint_class[endpoint]] += 1 / len(cone)
        timed = [endpoint for endpoint in cone if endpoint in worst]
        if not timed:
            untimed.append(buffer)
            continue
        target = min(timed, key=lambda endpoint: (worst[endpoint][0], endpoint))
        chosen[endpoint_class[target]] += 1
        area[endpoint_class[target]] += cell_area

    lines = [f"hold buffers {len(buffers)} area_um2 {sum(record[1] for record in buffers.values()):.2f} "
             f"endpoints {len(endpoints)} sessions {', '.join(names)}",
             "rule: a buffer serving several classes counts for the class of its endpoint with the least hold slack "
             "over all sessions",
             f"buffers serving more than one class {shared}, with no timed endpoint {len(untimed)}, "
             f"with no endpoint {len(dangling)}",
             ""]

    # summary table
    header = f"{'class':<26} {'buffers':>8} {'area_um2':>9} {'split':>8} {'endpoints':>9} {'worst_ps':>9}  at"
    lines += [header, "-" * len(header)]
    for key, label in CLASSES.items():
        members = [endpoint for endpoint, value in endpoint_class.items() if value == key]
        timed = [endpoint for endpoint in members if endpoint in worst]
        if not members and not chosen[key]:
            lines.append(f"{label:<26} {0:>8} {0:>9.2f} {0:>8.1f} {0:>9} {'-':>9}")
            continue
        if timed:
            least = min(timed, key=lambda endpoint: worst[endpoint][0])
            slack, where = f"{worst[least][0]:.2f}", f"{worst[least][1]} ({least})"
        else:
            slack, where = "none", "no hold check in any session"
        lines.append(f"{label:<26} {chosen[key]:>8} {area[key]:>9.2f} {split[key]:>8.1f} {len(members):>9} "
                     f"{slack:>9}  {where}")
    lines.append(f"{'total':<26} {sum(chosen.values()):>8} {sum(area.values()):>9.2f} "
                 f"{sum(split.values()):>8.1f} {len(endpoints):>9}")
    lines.append("")

    # standard cells beside the hold buffers
    # Counted are the placed instances of LEF class CORE, ties included, with their LEF footprint. Fill and decaps
    # (CORE SPACER), taps (CORE WELLTAP) and macros (BLOCK) are left out, so the total is what the sign-off
    # calls placed_cells and cell_area_um2.
    standard = kind_count["hold"] + kind_count["standard"]
    standard_area = kind_area["hold"] + kind_area["standard"]
    lines.append("placed standard cells, LEF class CORE with ties, LEF footprint area; fill, decaps, taps and macros "
                 "left out")
    lines.append(f"{'kind':<26} {'cells':>8} {'area_um2':>9}")
    lines.append(f"{'hold buffers':<26} {kind_count['hold']:>8} {kind_area['hold']:>9.2f}")
    lines.append(f"{'other standard cells':<26} {kind_count['standard']:>8} {kind_area['standard']:>9.2f}")
    lines.append(f"{'total':<26} {standard:>8} {standard_area:>9.2f}")
    lines.append(f"left out: fill and decaps {kind_count['fill']} ({kind_area['fill']:.2f} um2), taps {kind_count['tap']} "
                 f"({kind_area['tap']:.2f} um2), macros {kind_count['macro']} ({kind_area['macro']:.2f} um2)")
    lines.append("")
    summary = len(lines)

    # per session detail
    lines.append("per session and class, on each endpoint's worst hold path: endpoints timed, worst slack, hold "
                 "buffers and their cell delay (mean, max), slack less that delay (mean, least), capture less launch "
                 "clock net of reconvergence (mean, max, count above 10 ps), hold time of the pin (mean), paths from a "
                 "port")
    for name in names:
        records = sessions[name][1]
        for key, label in CLASSES.items():
            timed = [record for record in records.values() if record[0] == key and record[1] is not None]
            if not timed:
                continue
            slack = [record[1] for record in timed]
            count = [record[3] for record in timed]
            delay = [record[4] for record in timed]
            skew = [record[5] for record in timed]
            hold_time = [record[6] for record in timed]
            bare = [record[1] - record[4] for record in timed]
            from_port = sum(1 for record in timed if "/" not in record[2])
            lines.append(
                f"{name:<10} {label:<26} timed {len(timed):>6} worst {min(slack):>7.2f} "
                f"buffers {statistics.mean(count):4.2f} delay {statistics.mean(delay):6.2f} {max(delay):6.2f} "
                f"without {statistics.mean(bare):6.2f} {min(bare):7.2f} skew {statistics.mean(skew):6.2f} "
                f"{max(skew):6.2f} {sum(1 for value in skew if value > 10):>5} "
                f"hold_time {statistics.mean(hold_time):6.2f} from_port {from_port}")
    lines.append("")

    # Endpoints whose worst path carries hold buffers, and how many of them would still meet hold without that
    # delay. The cell delay alone is taken off, so a few picoseconds of wire and load change are not counted.
    bare = {}
    for name in names:
        for endpoint, record in sessions[name][1].items():
            if record[1] is not None and record[3] > 0:
                value = record[1] - record[4]
                bare[endpoint] = min(value, bare.get(endpoint, value))
    lines.append("endpoints with hold buffers on a worst path, and of them the ones below 0 and below 10 ps of slack "
                 "without the buffers' cell delay, worst over the sessions")
    for key, label in CLASSES.items():
        values = [value for endpoint, value in bare.items() if endpoint_class[endpoint] == key]
        if values:
            lines.append(f"{label:<26} {len(values):>6} {sum(1 for value in values if value < 0):>6} "
                         f"{sum(1 for value in values if value < 10):>6}")
    lines.append("")

    # buffers per endpoint, over all buffers whose cone holds it
    lines.append("hold buffers in the fanin of each endpoint: mean, max")
    for key, label in CLASSES.items():
        members = [endpoint for endpoint, value in endpoint_class.items() if value == key]
        if members:
            lines.append(f"{label:<26} {statistics.mean(depth[endpoint] for endpoint in members):5.2f} "
                         f"{max(depth[endpoint] for endpoint in members):4d}")
    for buffer in untimed[:20]:
        lines.append(f"no timed endpoint: {buffer} {' '.join(buffers[buffer][2][:4])}")
    for buffer in dangling[:20]:
        lines.append(f"no endpoint: {buffer}")

    # bar
    passed = True
    if args.most is not None:
        passed = len(buffers) <= args.most
        lines.append("")
        lines.append(f"HOLD BUFFERS {'PASS' if passed else 'FAIL'}: {len(buffers)} hold buffers "
                     f"({kind_area['hold']:.2f} um2), at most {args.most}; other standard cells {kind_count['standard']} "
                     f"({kind_area['standard']:.2f} um2)")

    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines[:summary]))
    if args.most is not None:
        print(lines[-1])
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
