#!/usr/bin/env python3
"""Floorplan picture of a placed DEF: macros, pins and standard cells coloured by RTL unit (KLayout)."""

import argparse
import collections
import re
import struct
import sys
import zlib

import klayout.db as db
import klayout.lay as lay

PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
LANE = re.compile(r"^g_lane\[(\d+)\]")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+\S+\s*\)")
PIN_PLACE = re.compile(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")

# units in legend order, lanes after u_reverse
UNITS = [
    ("u_axis_in", "u_axis_in", 0x1F77B4),
    ("u_sequencer", "u_sequencer", 0xFF7F0E),
    ("u_forward", "u_forward", 0xD62728),
    ("u_reverse", "u_reverse", 0x9467BD),
    ("u_aux_tree", "u_aux_tree", 0x8C564B),
    ("u_header", "u_header", 0xE377C2),
    ("u_emit", "u_emit", 0xBCBD22),
    ("u_packer", "u_packer", 0x17BECF),
    ("u_cfg", "u_cfg", 0xFFD92F),
    ("clock", "clock tree and divider", 0x000000),
    ("top", "top level", 0x7F7F7F),
    ("other", "other", 0xC7C7C7),
]
LANE_COLOURS = [0x1A9850, 0xA6D96A, 0x00441B, 0x80CDC1, 0x01665E, 0xD9F0A3, 0x35978F, 0x78C679]
UNLABELLED = ("clock", "top", "other")

# pin groups: label, name pattern
PIN_GROUPS = [
    ("input stream (s_axis)", r"^s_axis_"),
    ("output stream (m_axis)", r"^m_axis_"),
    ("AXI4-Lite (s_axil), cfg_phase", r"^(s_axil_|cfg_phase)"),
    ("clk", r"^clk$"),
    ("scan_in, scan_en, test_mode", r"^(scan_in|scan_en|test_mode)"),
    ("rst_n, scan_out", r"^(rst_n|scan_out)"),
]

ORIENTATIONS = {
    "N": db.Trans.R0, "W": db.Trans.R90, "S": db.Trans.R180, "E": db.Trans.R270,
    "FN": db.Trans.M90, "FW": db.Trans.M135, "FS": db.Trans.M0, "FE": db.Trans.M45,
}

# Width of a character of KLayout's sans font, as a share of the text size.
CHARACTER_WIDTH = 0.84
UNIT_TEXT = 3200
LEGEND_TEXT = 2600
PIN_TEXT = 3000


def read_lef(paths):
    """Size of every master, and the box around its signal pins, in DEF units."""
    sizes = {}
    pin_boxes = {}
    for path in paths:
        macro = None
        pin = None
        power = False
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif macro is None:
                    continue
                elif words[0] == "SIZE":
                    sizes[macro] = (round(float(words[1]) * 1000), round(float(words[3]) * 1000))
                elif words[0] == "PIN":
                    pin = words[1]
                    power = False
                elif words[0] == "USE" and words[1].rstrip(";") in ("POWER", "GROUND"):
                    power = True
                elif words[0] == "RECT" and pin is not None and not power:
                    box = db.Box(*(round(float(value) * 1000) for value in words[1:5]))
                    pin_boxes[macro] = pin_boxes.get(macro, db.Box()) + box
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
    return sizes, pin_boxes


def read_def(path):
    """Die, placed components, pins and the component names on each net."""
    die = None
    declared = {}
    entries = collections.Counter()
    components = []
    pins = []
    nets = []
    section = None
    pin_name = None
    net = None
    with open(path) as layout:
        for line in layout:
            if line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = db.Box(numbers[0], numbers[1], numbers[2], numbers[3])
                continue
            if line.startswith("END "):
                section = None
                continue
            words = line.split()
            if len(words) == 3 and words[0] in ("COMPONENTS", "PINS", "NETS"):
                section = words[0]
                declared[section] = int(words[1])
                continue
            if section is None:
                continue
            if line.startswith("    - "):
                entries[section] += 1

            if section == "COMPONENTS":
                match = COMPONENT.match(line)
                if match:
                    name, master, x, y, orientation = match.groups()
                    components.append((name, master, int(x), int(y), orientation))

            elif section == "PINS":
                if line.startswith("    - "):
                    pin_name = words[1]
                match = PIN_PLACE.search(line)
                if match and pin_name is not None:
                    pins.append((pin_name, int(match.group(1)), int(match.group(2))))
                    pin_name = None

            elif section == "NETS":
                # Only the connections are read. They end at the first '+' of the net.
                if line.startswith("    - "):
                    net = []
                    nets.append(net)
                    line = line.split(None, 2)[2] if len(words) > 2 else ""
                elif net is None or not line.lstrip().startswith("("):
                    net = None
                    continue
                net.extend(name for name in CONNECTION.findall(line.split(" + ", 1)[0]) if name != "PIN")
                if " + " in line or line.rstrip().endswith(";"):
                    net = None

    # A component or pin that is not placed on one line would be left out silently, so every count must agree.
    found = {"COMPONENTS": len(components), "PINS": len(pins), "NETS": len(nets)}
    for section, count in found.items():
        if declared.get(section) is None or not declared[section] == entries[section] == count:
            raise ValueError(f"{path}: {section} declares {declared.get(section)}, holds {entries[section]}, "
                             f"{count} read")
    if die is None:
        raise ValueError(f"{path}: no DIEAREA")
    return die, components, pins, nets


def display(name):
    return name.replace("\\", "")


def seed_unit(name, unit_names):
    """The unit that a cell's own name gives, or None for a synthesized or repair cell."""
    name = display(name)
    if name.startswith("clkbuf_") or name.startswith("u_cfg_clock."):
        return "clock"
    lane = LANE.match(name)
    if lane:
        return f"lane{lane.group(1)}"
    first = name.split(".", 1)[0]
    if "." in name and first in unit_names:
        return first
    if "." not in name and "$" in name:
        return "top"
    return None


def assign_units(cells, nets, unit_names):
    """Unit of every cell: named cells keep their own, the others follow their neighbours."""
    index = {name: number for number, (name, *_rest) in enumerate(cells)}
    label = [seed_unit(name, unit_names) for name, *_rest in cells]
    fixed = [unit is not None for unit in label]

    # neighbours with weights
    # Every net gives each of its cells a total weight of one, shared among the other cells on it, so a wide
    # net (reset, scan enable) counts no more than a two-pin net. Macros and ports carry no vote.
    neighbours = [collections.defaultdict(float) for _ in cells]
    for net in nets:
        members = sorted({index[name] for name in net if name in index})
        if len(members) < 2:
            continue
        weight = 1.0 / (len(members) - 1)
        for member in members:
            if fixed[member]:
                continue
            for other in members:
                if other != member:
                    neighbours[member][other] += weight
    free = [number for number in range(len(cells)) if not fixed[number]]
    order = {unit: rank for rank, unit in enumerate(unit_names)}

    # Each round, every free cell that has labelled neighbours takes the unit with the largest weight among
    # them and keeps it. Labels are read from the previous round, so the order of cells does not matter.
    # Labels that could change later made neighbouring cells swap units back and forth without end.
    rounds = 0
    while True:
        updated = list(label)
        for number in free:
            if label[number] is not None:
                continue
            votes = collections.defaultdict(float)
            for other, weight in neighbours[number].items():
                if label[other] is not None:
                    votes[label[other]] += weight
            if votes:
                updated[number] = min(votes, key=lambda unit: (-round(votes[unit], 9), order[unit]))
        if updated == label:
            break
        label = updated
        rounds += 1
    label = ["other" if unit is None else unit for unit in label]
    return label, sum(fixed), rounds


def oriented_box(box, size, x, y, orientation):
    """A box given in the master's frame, placed as DEF places the master."""
    trans = ORIENTATIONS[orientation]
    outline = trans * db.Box(0, 0, size[0], size[1])
    shift = db.Vector(x - outline.left, y - outline.bottom)
    return (db.Trans(shift) * trans) * box


def crosses(start, end, boxes):
    """Whether a straight line between two points passes over one of the boxes."""
    steps = max(1, round(start.distance(end) / 500))
    for step in range(steps + 1):
        point = db.Point(start.x + (end.x - start.x) * step // steps, start.y + (end.y - start.y) * step // steps)
        if any(box.contains(point) for box in boxes):
            return True
    return False


def nearest_side(box, x, y):
    gaps = {"west": x - box.left, "east": box.right - x, "south": y - box.bottom, "north": box.top - y}
    return min(gaps, key=lambda side: (gaps[side], side))


def arrow(x_start, y, x_end):
    """An arrow pointing east from x_start to x_end."""
    head = 2500
    body = 700
    barb = 2000
    return db.Polygon([
        db.Point(x_start, y - body), db.Point(x_end - head, y - body), db.Point(x_end - head, y - barb),
        db.Point(x_end, y), db.Point(x_end - head, y + barb), db.Point(x_end - head, y + body),
        db.Point(x_start, y + body),
    ])


class Picture:
    """A layout with one layer a colour, and text that keeps clear of the macros and other text."""

    def __init__(self):
        self.layout = db.Layout()
        self.layout.dbu = 0.001
        self.top = self.layout.create_cell("floorplan")
        self.properties = []
        self.taken = []
        self.text_boxes = self.layer(0xFFFFFF, frame=0x808080)
        self.texts = self.layer(0x000000)

    def layer(self, colour, fill=True, width=1, frame=None):
        number = len(self.properties) + 1
        self.properties.append((number, colour, fill, width, colour if frame is None else frame))
        return self.top.shapes(self.layout.layer(number, 0))

    @staticmethod
    def trans(x, y, rotate):
        return db.Trans(x, y) * (db.Trans.R90 if rotate else db.Trans.R0)

    def text_box(self, string, x, y, size, rotate=False, halign=db.HAlign.HAlignCenter):
        width = round(len(string) * size * CHARACTER_WIDTH)
        pad = size // 4
        # The font reaches 0.9 of its size below a centred line (underscores) and 0.65 above it.
        bottom = round(-1.15 * size)
        top = round(0.85 * size)
        if halign == db.HAlign.HAlignCenter:
            box = db.Box(-width // 2 - pad, bottom, width // 2 + pad, top)
        elif halign == db.HAlign.HAlignLeft:
            box = db.Box(-pad, bottom, width + pad, top)
        else:
            box = db.Box(-width - pad, bottom, pad, top)
        return self.trans(x, y, rotate) * box

    def fits(self, box):
        return not any(box.overlaps(other) for other in self.taken)

    def text(self, string, x, y, size, rotate=False, halign=db.HAlign.HAlignCenter, boxed=False, shapes=None):
        item = db.Text(string, self.trans(x, y, rotate))
        item.size = size
        item.halign = halign
        item.valign = db.VAlign.VAlignCenter
        (self.texts if shapes is None else shapes).insert(item)
        box = self.text_box(string, x, y, size, rotate, halign)
        if boxed:
            self.text_boxes.insert(box)
        self.taken.append(box)

    def save(self, path, frame, width):
        view = lay.LayoutView()
        settings = {
            "background-color": "#ffffff", "grid-visible": "false", "grid-show-ruler": "false",
            "text-font": "2", "apply-text-trans": "true", "drawing-workers": "1",
        }
        for key, value in settings.items():
            view.set_config(key, value)
        view.show_layout(self.layout, False)
        view.clear_layers()

        # Layers are drawn in list order, so the text and its boxes go last.
        for number, colour, fill, line_width, frame_colour in self.properties[2:] + self.properties[:2]:
            node = lay.LayerPropertiesNode()
            node.source = f"{number}/0@1"
            node.fill_color = colour
            node.frame_color = frame_colour
            node.dither_pattern = 0 if fill else 1
            node.width = line_width
            view.insert_layer(view.end_layers(), node)
        view.max_hier()
        height = round(width * frame.height() / frame.width())
        view.save_image_with_options(path, width, height, 0, 2, 0, frame, False)
        return height


def draw_macros(picture, macros, sizes, pin_boxes, die):
    """Macro outlines with a bar on the edge that holds their pins, and their names."""
    shapes = picture.layer(0xE4E4E4, width=2, frame=0x202020)
    pin_edges = picture.layer(0x3050A0)
    outlines = []
    band = 1200
    for name, master, x, y, orientation in macros:
        outline = oriented_box(db.Box(0, 0, *sizes[master]), sizes[master], x, y, orientation)
        outlines.append(outline)
        shapes.insert(outline)
        picture.taken.append(outline)

        pins = pin_boxes.get(master)
        if pins is not None and not pins.empty():
            pins = oriented_box(pins, sizes[master], x, y, orientation)
            gaps = {
                "west": pins.left - outline.left, "east": outline.right - pins.right,
                "south": pins.bottom - outline.bottom, "north": outline.top - pins.top,
            }
            bars = {
                "west": db.Box(outline.left, outline.bottom, outline.left + band, outline.top),
                "east": db.Box(outline.right - band, outline.bottom, outline.right, outline.top),
                "south": db.Box(outline.left, outline.bottom, outline.right, outline.bottom + band),
                "north": db.Box(outline.left, outline.top - band, outline.right, outline.top),
            }
            pin_edges.insert(bars[min(gaps, key=lambda side: (gaps[side], side))])

        # name along a tall macro, or above or below a flat one
        string = re.sub(r"\.u_macro$", "", display(name))
        if outline.height() > outline.width():
            size = min(UNIT_TEXT, round(outline.height() * 0.8 / (len(string) * CHARACTER_WIDTH)))
            picture.text(string, outline.center().x, outline.center().y, size, rotate=True)
        else:
            size = LEGEND_TEXT
            half = picture.text_box(string, 0, 0, size).width() // 2
            x = min(max(outline.center().x, die.left + half + 500), die.right - half - 500)
            y = outline.top + size
            if not picture.fits(picture.text_box(string, x, y, size)):
                y = outline.bottom - size
            picture.text(string, x, y, size, boxed=True)
    return shapes, pin_edges, outlines


def draw_pins(picture, pins, die):
    """Pin ticks on the die edges, a name for each group, and arrows for the streams."""
    shapes = picture.layer(0xD00000)
    texts = picture.layer(0xB00000)
    tick = 2500
    groups = collections.defaultdict(list)
    for name, x, y in pins:
        string = next((string for string, pattern in PIN_GROUPS if re.search(pattern, display(name))), None)
        if string is None:
            continue
        groups[string].append((x, y))
        side = nearest_side(die, x, y)
        if side == "west":
            shapes.insert(db.Box(die.left - tick, y - 60, die.left, y + 60))
        elif side == "east":
            shapes.insert(db.Box(die.right, y - 60, die.right + tick, y + 60))
        elif side == "south":
            shapes.insert(db.Box(x - 60, die.bottom - tick, x + 60, die.bottom))
        else:
            shapes.insert(db.Box(x - 60, die.top, x + 60, die.top + tick))

    # The south groups sit close together, so their names go beside the clock pin and the clock's below.
    clock_x = groups["clk"][0][0] if "clk" in groups else None
    for string, _pattern in PIN_GROUPS:
        points = groups.get(string)
        if not points:
            continue
        xs = [x for x, _y in points]
        ys = [y for _x, y in points]
        middle_x = (min(xs) + max(xs)) // 2
        middle_y = (min(ys) + max(ys)) // 2
        side = nearest_side(die, middle_x, middle_y)
        if side == "west":
            picture.text(string, die.left - 17000, middle_y, PIN_TEXT, rotate=True, shapes=texts)
            shapes.insert(arrow(die.left - 14000, middle_y, die.left - tick - 800))
        elif side == "east":
            picture.text(string, die.right + 17000, middle_y, PIN_TEXT, rotate=True, shapes=texts)
            shapes.insert(arrow(die.right + tick + 800, middle_y, die.right + 14000))
        elif side == "north":
            picture.text(string, middle_x, die.top + tick + 2500, PIN_TEXT, shapes=texts)
        elif string == "clk":
            picture.text(string, middle_x, die.bottom - tick - 5000, LEGEND_TEXT, shapes=texts)
        elif clock_x is not None and max(xs) < clock_x:
            picture.text(string, max(xs), die.bottom - tick - 2000, LEGEND_TEXT, halign=db.HAlign.HAlignRight,
                         shapes=texts)
        else:
            picture.text(string, min(xs), die.bottom - tick - 2000, LEGEND_TEXT, halign=db.HAlign.HAlignLeft,
                         shapes=texts)
    return shapes


def place_unit_names(picture, legend, bins, bin_size, outlines, die):
    """Each name goes to the spot where its unit has the most cell area within three by three bins, or as near
    to it as it is clear of the macros and the other text, with a line back to the spot."""
    leaders = picture.layer(0x000000)
    step = 1000
    offsets = sorted(((dx * step, dy * step) for dx in range(-60, 61) for dy in range(-60, 61)),
                     key=lambda offset: (offset[0] ** 2 + offset[1] ** 2, offset))
    for unit, string, _colour in legend:
        own = {(column, row): weight for (key, column, row), weight in bins.items() if key == unit}
        if unit in UNLABELLED or not own:
            continue
        spots = []
        for column, row in own:
            weight = sum(own.get((column + dx, row + dy), 0.0) for dx in (-1, 0, 1) for dy in (-1, 0, 1))
            spots.append((-round(weight), column, row))
        _weight, column, row = min(spots)
        spot = db.Point(column * bin_size + bin_size // 2, row * bin_size + bin_size // 2)

        for (dx, dy), rotate in ((offset, rotate) for offset in offsets for rotate in (False, True)):
            box = picture.text_box(string, spot.x + dx, spot.y + dy, UNIT_TEXT, rotate)
            if not (die.contains(box.p1) and die.contains(box.p2) and picture.fits(box)):
                continue
            if box.contains(spot) or not crosses(spot, box.center(), outlines):
                break
        else:
            continue
        if not box.contains(spot):
            leaders.insert(db.Path([spot, box.center()], 300))
            leaders.insert(db.Box(spot.x - 700, spot.y - 700, spot.x + 700, spot.y + 700))
        picture.text(string, box.center().x, box.center().y, UNIT_TEXT, rotate, boxed=True)


def add_comment(path, text):
    """Adds a tEXt chunk after the PNG header, so the picture says what made it."""
    data = open(path, "rb").read()
    body = b"Comment\x00" + text.encode("latin-1")
    chunk = struct.pack(">I", len(body)) + b"tEXt" + body + struct.pack(">I", zlib.crc32(b"tEXt" + body) & 0xFFFFFFFF)
    header_end = 8 + 8 + 13 + 4
    open(path, "wb").write(data[:header_end] + chunk + data[header_end:])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files of the cells and macros")
    parser.add_argument("--macro", default="^fakeram", help="pattern of the macro masters")
    parser.add_argument("--width", type=int, default=960, help="picture width in pixels")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sizes, pin_boxes = read_lef(args.lef)
    try:
        die, components, pins, nets = read_def(args.def_file)
    except (OSError, ValueError) as error:
        print(f"floorplan picture: {error}")
        return 1
    macro_pattern = re.compile(args.macro)
    macros = [component for component in components if macro_pattern.search(component[1])]
    cells = [component for component in components
             if not macro_pattern.search(component[1]) and not PHYSICAL.match(component[1])]
    missing = sorted({master for _name, master, *_rest in components if master not in sizes})
    if missing:
        print(f"floorplan picture: no LEF size for {', '.join(missing[:5])}")
        return 1
    if not macros or not cells:
        print(f"floorplan picture: {len(macros)} macros and {len(cells)} cells in {args.def_file}")
        return 1

    # units
    lanes = sorted({int(match.group(1)) for match in (LANE.match(display(name)) for name, *_rest in cells)
                    if match})
    legend = UNITS[:4]
    legend += [(f"lane{lane}", f"g_lane[{lane}]", LANE_COLOURS[number % len(LANE_COLOURS)])
               for number, lane in enumerate(lanes)]
    legend += UNITS[4:]
    label, named, rounds = assign_units(cells, nets, [unit for unit, _text, _colour in legend])
    counts = collections.Counter(label)

    # die and standard cells
    picture = Picture()
    picture.layer(0xFAFAFA, width=2, frame=0x000000).insert(die)
    unit_shapes = {unit: picture.layer(colour) for unit, _text, colour in legend}
    bin_size = 6000
    bins = collections.defaultdict(float)
    for (_name, master, x, y, orientation), unit in zip(cells, label):
        width, height = sizes[master]
        if orientation in ("W", "E", "FW", "FE"):
            width, height = height, width
        unit_shapes[unit].insert(db.Box(x, y, x + width, y + height))
        bins[(unit, (x + width // 2) // bin_size, (y + height // 2) // bin_size)] += width * height

    macro_shapes, pin_edges, outlines = draw_macros(picture, macros, sizes, pin_boxes, die)
    pin_shapes = draw_pins(picture, pins, die)
    place_unit_names(picture, legend, bins, bin_size, outlines, die)

    # legend below the die
    columns = 4
    row_height = 5200
    column_width = (die.width() + 30000) // columns
    left = die.left - 15000
    first_row = die.bottom - 17000
    entries = [entry for entry in legend if counts[entry[0]]]
    for number, (unit, string, _colour) in enumerate(entries):
        x = left + (number % columns) * column_width
        y = first_row - (number // columns) * row_height
        unit_shapes[unit].insert(db.Box(x, y - 1600, x + 3200, y + 1600))
        picture.text(f"{string} ({counts[unit]:,})", x + 4500, y, LEGEND_TEXT, halign=db.HAlign.HAlignLeft)
    y = first_row - ((len(entries) + columns - 1) // columns) * row_height
    macro_shapes.insert(db.Box(left, y - 1600, left + 3200, y + 1600))
    pin_edges.insert(db.Box(left, y - 1600, left + 900, y + 1600))
    picture.text("SRAM, blue edge: its pins", left + 4500, y, LEGEND_TEXT, halign=db.HAlign.HAlignLeft)
    x = left + column_width
    pin_shapes.insert(db.Box(x, y - 500, x + 3200, y + 500))
    picture.text("pins", x + 4500, y, LEGEND_TEXT, halign=db.HAlign.HAlignLeft)
    picture.text(f"die {die.width() / 1000:.3f} x {die.height() / 1000:.3f} um, cells by unit (count)",
                 left + 2 * column_width, y, LEGEND_TEXT, halign=db.HAlign.HAlignLeft)

    frame = db.DBox(die.left / 1000 - 21, y / 1000 - 4, die.right / 1000 + 21, die.top / 1000 + 9)
    height = picture.save(args.out, frame, args.width)
    add_comment(args.out, "generated by scripts/floorplan_picture.py (make floorplan-picture) from the final DEF")
    print(f"floorplan picture: {args.out}, {args.width} x {height} pixels, {len(macros)} macros, {len(cells)} cells, "
          f"{named} named, the others assigned in {rounds} rounds, {counts['other']} not reached")
    return 0


if __name__ == "__main__":
    sys.exit(main())
