#!/usr/bin/env python3
"""Abstract LEF of the block held against its routed DEF: pins, reserved tracks and obstruction cover."""

import argparse
import pathlib
import re
import sys

import klayout.db as db

METALS = [f"M{level}" for level in range(1, 8)]
# purposes of the DEF reader that are block material; BLK, the DEF's own routing blockages, is not
MATERIAL = {"", "SPNET", "VIA", "PIN", "LEFPIN", "OBS", "FILL"}
ORIENTATIONS = {"N": db.Trans.R0, "W": db.Trans.R90, "S": db.Trans.R180, "E": db.Trans.R270,
                "FN": db.Trans.M90, "FS": db.Trans.M0, "FW": db.Trans.M45, "FE": db.Trans.M135}


class CheckError(Exception):
    pass


def to_dbu(value, dbu):
    return round(float(value) * dbu)


def box_text(box, dbu):
    return "({:.3f} {:.3f}) ({:.3f} {:.3f})".format(box.left / dbu, box.bottom / dbu, box.right / dbu, box.top / dbu)


# abstract LEF
def read_abstract(path, dbu):
    macro = {"name": None, "size": None, "pins": {}, "obs": {}}
    pin = None
    section = None
    layer = None
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        words = line.split("#", 1)[0].replace(";", " ; ").split()
        if not words:
            continue
        head = words[0]
        if head in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "CLASS", "ORIGIN", "FOREIGN", "SYMMETRY"):
            continue
        if head == "MACRO":
            macro["name"] = words[1]
        elif head == "SIZE":
            macro["size"] = (to_dbu(words[1], dbu), to_dbu(words[3], dbu))
        elif head == "PIN" and section is None:
            pin = {"name": words[1], "direction": None, "use": None, "shapes": []}
            macro["pins"][words[1]] = pin
            section = "pin"
        elif head in ("DIRECTION", "USE", "SHAPE") and section == "pin":
            pin[head.lower()] = words[1]
        elif head == "PORT" and section == "pin":
            layer = None
        elif head == "OBS" and section is None:
            section = "obs"
            layer = None
        elif head == "LAYER" and section in ("pin", "obs"):
            layer = words[1]
        elif head == "RECT" and layer is not None and len(words) >= 6:
            box = db.Box(*[to_dbu(value, dbu) for value in words[1:5]])
            if section == "pin":
                pin["shapes"].append((layer, box))
            else:
                macro["obs"].setdefault(layer, []).append(box)
        elif head == "END" and len(words) == 1 and section in ("pin", "obs"):
            layer = None
            if section == "obs":
                section = None
        elif head == "END" and section == "pin" and words[1] == pin["name"]:
            section = None
        elif head == "END" and section is None and len(words) > 1 and words[1] in (macro["name"], "LIBRARY"):
            continue
        else:
            raise CheckError(f"{path}:{number}: statement not understood: {line.strip()}")
    if macro["name"] is None or macro["size"] is None:
        raise CheckError(f"{path}: no MACRO with a SIZE")
    return macro


# DEF header and pins, read as text
def read_def_text(path, dbu):
    die = None
    units = None
    tracks = {}
    pins = {}
    statement = []
    in_pins = False
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if in_pins:
                if words[:2] == ["END", "PINS"]:
                    break
                statement.extend(words)
                if statement[-1] == ";":
                    name, use, direction, shapes = parse_def_pin(statement)
                    pins[name] = (use, direction, shapes)
                    statement = []
            elif words[0] == "UNITS":
                units = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = db.Box(*numbers[:4])
            elif words[0] == "TRACKS":
                axis, start, count, step, layer = words[1], int(words[2]), int(words[4]), int(words[6]), words[8]
                tracks.setdefault((layer, axis), set()).update(start + step * index for index in range(count))
            elif words[0] == "PINS":
                in_pins = True
    if units != dbu:
        raise CheckError(f"{path}: DEF units {units}, expected {dbu} a micron")
    if die is None or not pins:
        raise CheckError(f"{path}: no DIEAREA or no PINS")
    return die, tracks, pins


def parse_def_pin(words):
    if words[0] != "-":
        raise CheckError(f"DEF pin statement not understood: {' '.join(words[:8])}")
    name = words[1]
    use = "SIGNAL"
    direction = None
    ports = [{"shapes": [], "place": None}]
    index = 2
    while index < len(words):
        word = words[index]
        if word == "NET":
            index += 2
        elif word == "DIRECTION":
            direction = words[index + 1]
            index += 2
        elif word == "USE":
            use = words[index + 1]
            index += 2
        elif word == "PORT":
            ports.append({"shapes": [], "place": None})
            index += 1
        elif word == "LAYER":
            layer = words[index + 1]
            index += 2
            while words[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                index += 2
            group = words[index:index + 8]
            if [group[0], group[3], group[4], group[7]] != ["(", ")", "(", ")"]:
                raise CheckError(f"DEF pin {name}: layer shape not understood: {' '.join(group)}")
            ports[-1]["shapes"].append((layer, db.Box(*[int(group[at]) for at in (1, 2, 5, 6)])))
            index += 8
        elif word in ("PLACED", "FIXED", "COVER"):
            x, y, orientation = int(words[index + 2]), int(words[index + 3]), words[index + 5]
            ports[-1]["place"] = db.Trans(ORIENTATIONS[orientation], x, y)
            index += 6
        elif word in ("POLYGON", "VIA"):
            raise CheckError(f"DEF pin {name}: {word} shapes are not read by this check")
        else:
            index += 1
    shapes = []
    for port in ports:
        if port["shapes"] and port["place"] is None:
            raise CheckError(f"DEF pin {name}: a port with shapes but no placement")
        shapes.extend((layer, box.transformed(port["place"])) for layer, box in port["shapes"])
    return name, use, direction, shapes


# routed block: every metal shape from the DEF, its cells' and macros' LEF pins and obstructions
def read_block(def_path, lefs, dbu):
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = [str(pathlib.Path(lef).resolve()) for lef in lefs]
    config.read_lef_with_def = False
    config.dbu = 1.0 / dbu
    config.macro_resolution_mode = 1
    for kind in ("routing", "special_routing", "via_geometry", "pins", "lef_pins", "obstructions", "blockages", "fills"):
        setattr(config, f"produce_{kind}", True)
    config.produce_labels = False
    config.produce_lef_labels = False
    config.routing_suffix = ""
    config.special_routing_suffix = ".SPNET"
    config.via_geometry_suffix = ".VIA"
    config.pins_suffix = ".PIN"
    config.lef_pins_suffix = ".LEFPIN"
    config.obstructions_suffix = ".OBS"
    config.blockages_suffix = ".BLK"
    config.fills_suffix = ".FILL"
    config.create_other_layers = True
    options.lefdef_config = config
    layout = db.Layout()
    layout.read(def_path, options)
    top = layout.top_cell()

    material = {metal: db.Region() for metal in METALS}
    counts = {metal: 0 for metal in METALS}
    for index in layout.layer_indexes():
        names = layout.get_info(index).name.split(";")
        kinds = set()
        for name in names:
            base, _, purpose = name.partition(".")
            if base in METALS and purpose not in MATERIAL | {"BLK"}:
                raise CheckError(f"layout layer {name} is of no purpose that this check knows")
            if base in METALS:
                kinds.add((base, purpose in MATERIAL))
        if not kinds:
            continue
        if len(kinds) > 1:
            raise CheckError(f"layout layer {layout.get_info(index)} mixes material and other purposes")
        base, is_material = kinds.pop()
        if not is_material:
            continue
        region = db.Region(top.begin_shapes_rec(index))
        counts[base] += region.count()
        material[base] += region
    return material, counts


def settings_value(path, name):
    found = re.search(rf"^\s*set\s+{name}\s+(\{{[^}}]*\}}|\S+)", pathlib.Path(path).read_text(), re.M)
    if not found:
        raise CheckError(f"{path}: no setting {name}")
    return found.group(1).strip("{}").split()


def layer_rules(tech_lef):
    text = re.sub(r"#[^\n]*", "", pathlib.Path(tech_lef).read_text())
    words = re.sub(r'"[^"]*"', " ", text).replace(";", " ").split()
    rules = {}
    layer = None
    for index, word in enumerate(words[:-1]):
        if word == "LAYER" and layer is None and words[index + 2:index + 3] == ["TYPE"]:
            layer = words[index + 1]
            rules.setdefault(layer, {})
        elif word == "END" and words[index + 1] == layer:
            layer = None
        elif layer and word in ("WIDTH", "DIRECTION", "SPACING") and word.lower() not in rules[layer]:
            rules[layer][word.lower()] = words[index + 1]
    return rules


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--abstract", required=True)
    parser.add_argument("--pins", required=True, help="pin order table written with the abstract")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cells and macros")
    parser.add_argument("--settings", required=True, help="layout settings with the reserved track period")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    dbu = 1000
    lines = []
    faults = []

    def fault(text):
        faults.append(text)

    abstract = read_abstract(args.abstract, dbu)
    die, tracks, def_pins = read_def_text(args.def_file, dbu)
    origin = db.Trans(-die.left, -die.bottom)
    outline = db.Box(0, 0, die.width(), die.height())
    if abstract["size"] != (die.width(), die.height()):
        fault(f"size {abstract['size']} against the die {die.width()} by {die.height()}")

    # pins: the DEF's layer and box, on an edge of the outline
    signal_pins = {name for name, (use, direction, shapes) in def_pins.items() if use not in ("POWER", "GROUND")}
    supply_pins = set(def_pins) - signal_pins
    missing = sorted(set(def_pins) - set(abstract["pins"]))
    extra = sorted(set(abstract["pins"]) - set(def_pins))
    if missing:
        fault(f"{len(missing)} DEF pins missing from the abstract: {' '.join(missing[:5])}")
    if extra:
        fault(f"{len(extra)} abstract pins not in the DEF: {' '.join(extra[:5])}")
    edge_of = {}
    wrong = set()
    for name, (use, direction, shapes) in sorted(def_pins.items()):
        if name not in abstract["pins"]:
            continue
        if abstract["pins"][name]["direction"] != direction:
            wrong.add(name)
            fault(f"pin {name}: direction {abstract['pins'][name]['direction']} in the abstract, {direction} in the DEF")
        expected = sorted((layer, box.transformed(origin)) for layer, box in shapes)
        written = sorted(abstract["pins"][name]["shapes"])
        if [(layer, str(box)) for layer, box in expected] != [(layer, str(box)) for layer, box in written]:
            wrong.add(name)
            shown = ", ".join(f"{layer} {box_text(box, dbu)}" for layer, box in written[:2])
            wanted = ", ".join(f"{layer} {box_text(box, dbu)}" for layer, box in expected[:2])
            fault(f"pin {name}: abstract has {shown}, the DEF {wanted}")
        if name in supply_pins:
            continue
        edges = set()
        for layer, box in written:
            for edge, touches in (("west", box.left == 0), ("east", box.right == outline.right),
                                  ("south", box.bottom == 0), ("north", box.top == outline.top)):
                if touches:
                    edges.add(edge)
        if len(edges) != 1:
            wrong.add(name)
            fault(f"pin {name}: on {len(edges)} edges of the outline ({' '.join(sorted(edges)) or 'none'})")
        else:
            edge_of[name] = edges.pop()
    lines.append(f"pins: {len(signal_pins)} signal and {len(supply_pins)} supply pins in the DEF, "
                 f"{len(abstract['pins'])} in the abstract, {len(wrong)} with a wrong direction, layer, box or edge")

    # pins reached from outside: no obstruction over a signal pin
    covered = 0
    for layer in sorted({layer for name in signal_pins if name in abstract["pins"]
                         for layer, box in abstract["pins"][name]["shapes"]}):
        boxes = db.Region([box for name in signal_pins if name in abstract["pins"]
                           for shape_layer, box in abstract["pins"][name]["shapes"] if shape_layer == layer])
        overlap = boxes & db.Region(abstract["obs"].get(layer, []))
        covered += overlap.count()
        if overlap.count():
            fault(f"{layer}: obstruction over signal pins at {box_text(overlap.bbox(), dbu)}")
    lines.append(f"pins under an obstruction: {covered}")

    # pin table: the abstract's pins, each on its edge, in order along it
    rows = []
    for line in pathlib.Path(args.pins).read_text().splitlines():
        if line.startswith("#") or not line.strip():
            continue
        rows.append(line.split("\t"))
    header = rows.pop(0)
    try:
        columns = {name: header.index(name) for name in ("edge", "position", "pin", "layer")}
    except ValueError:
        raise CheckError(f"{args.pins}: header {header} lacks edge, position, pin or layer")
    table_faults = 0
    listed = {}
    for row in rows:
        edge, position, name, layer = (row[columns[key]] for key in ("edge", "position", "pin", "layer"))
        listed[name] = (edge, int(position))
        if edge_of.get(name) != edge or name not in abstract["pins"] or \
                abstract["pins"][name]["shapes"][0][0] != layer:
            table_faults += 1
            fault(f"pin table: {name} listed on {edge} {layer}, abstract has {edge_of.get(name)}")
    for edge in ("west", "east", "south", "north"):
        names = [name for name, side in edge_of.items() if side == edge]
        along = (lambda box: box.center().y) if edge in ("west", "east") else (lambda box: box.center().x)
        ordered = sorted(names, key=lambda name: along(abstract["pins"][name]["shapes"][0][1]))
        for position, name in enumerate(ordered):
            if listed.get(name, (None, None))[1] != position:
                table_faults += 1
                fault(f"pin table: {name} is pin {position} of the {edge} edge, listed as {listed.get(name)}")
    if set(listed) != set(signal_pins):
        table_faults += 1
        fault(f"pin table: lists {len(listed)} pins, the DEF has {len(signal_pins)} signal pins")
    lines.append(f"pin table: {len(listed)} rows, {table_faults} out of order or against the abstract")

    # reserved tracks: no obstruction or pin within a wire and its spacing of them, across the whole outline
    rules = layer_rules(args.lef[0])
    period = int(settings_value(args.settings, "reserved_period")[0])
    phase = int(settings_value(args.settings, "reserved_phase")[0])
    reserved_layers = settings_value(args.settings, "reserved_layers")
    for layer in reserved_layers:
        horizontal = rules[layer]["direction"] == "HORIZONTAL"
        grid = sorted(tracks.get((layer, "Y" if horizontal else "X"), ()))
        if not grid:
            raise CheckError(f"no tracks for {layer} in the DEF")
        clear = to_dbu(rules[layer]["width"], dbu) // 2 + to_dbu(rules[layer]["spacing"], dbu)
        strips = db.Region()
        for index, track in enumerate(grid):
            if index % period != phase:
                continue
            center = track - (die.bottom if horizontal else die.left)
            if horizontal:
                strips.insert(db.Box(outline.left, center - clear, outline.right, center + clear))
            else:
                strips.insert(db.Box(center - clear, outline.bottom, center + clear, outline.top))
        blocked = db.Region(abstract["obs"].get(layer, [])) + db.Region(
            [box for pin in abstract["pins"].values() for shape_layer, box in pin["shapes"] if shape_layer == layer])
        hits = strips & blocked
        count = strips.count()
        lines.append(f"reserved tracks {layer}: {count} tracks, {hits.count()} pieces of obstruction or pin less than "
                     f"{clear / dbu:.3f} um from their centre lines")
        if hits.count():
            fault(f"{layer}: obstruction on reserved tracks at {box_text(hits.bbox(), dbu)}")

    # cover: every M1 to M7 shape of the block under an obstruction or a pin
    material, counts = read_block(args.def_file, args.lef, dbu)
    for metal in METALS:
        block = material[metal].transformed(origin).merged()
        cover = db.Region(abstract["obs"].get(metal, [])) + db.Region(
            [box for pin in abstract["pins"].values() for layer, box in pin["shapes"] if layer == metal])
        bare = block - cover
        area = bare.area() / (dbu * dbu)
        lines.append(f"cover {metal}: {counts[metal]} shapes, {bare.count()} pieces outside the abstract "
                     f"({area:.4f} um2)")
        if bare.count():
            examples = ", ".join(box_text(polygon.bbox(), dbu) for polygon in list(bare.each())[:3])
            fault(f"{metal}: {bare.count()} pieces of the block outside the abstract, such as {examples}")

    lines.extend(f"FAULT {text}" for text in faults)
    lines.append("ABSTRACT CHECK " + ("FAILED" if faults else "PASSED"))
    pathlib.Path(args.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines[:40]))
    return 1 if faults else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, OSError, ValueError, KeyError, IndexError) as error:
        print(f"abstract check: {error}")
        print("ABSTRACT CHECK FAILED")
        sys.exit(1)
