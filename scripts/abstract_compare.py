#!/usr/bin/env python3
"""Abstract LEF of the block against that of a reference release, everything but the obstructions."""

import argparse
import collections
import decimal
import re
import sys

TOKEN = re.compile(r'"[^"\n]*"|#[^\n]*|;|[^\s;"]+|"')
DIRECTIONS = {("INPUT",), ("OUTPUT",), ("OUTPUT", "TRISTATE"), ("INOUT",), ("FEEDTHRU",)}
USES = {"SIGNAL", "ANALOG", "POWER", "GROUND", "CLOCK"}
SHAPES = {"ABUTMENT", "RING", "FEEDTHRU"}
SYMMETRIES = {"X", "Y", "R90"}
MACRO_CLASSES = {"COVER", "RING", "BLOCK", "PAD", "CORE", "ENDCAP"}
PORT_CLASSES = {"NONE", "CORE", "BUMP"}
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
SUPPLY_USES = {"POWER", "GROUND"}
LISTED = 5


class LefError(Exception):
    pass


class Lef:
    """One abstract: the header, its single macro and the macro's pins in file order."""

    def __init__(self, path):
        self.path = path
        self.tokens = []
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                for match in TOKEN.finditer(line):
                    text = match.group(0)
                    if text == '"':
                        raise LefError(f"{path}:{number}: unterminated string")
                    if not text.startswith("#"):
                        self.tokens.append((text, number))
        self.position = 0
        self.header = {}
        self.macros = []
        self.parse()

    # token stream
    def line(self):
        """Line of the token read last."""
        return self.tokens[self.position - 1][1] if self.position else 0

    def fail(self, message):
        raise LefError(f"{self.path}:{self.line()}: {message}")

    def next(self):
        if self.position >= len(self.tokens):
            self.fail("file ends inside a statement")
        text = self.tokens[self.position][0]
        self.position += 1
        return text

    def statement(self, keyword):
        """Words of one statement up to its semicolon, the keyword already read."""
        start = self.line()
        words = []
        while True:
            text = self.next()
            if text == ";":
                return words
            if text in {"END", "PIN", "PORT", "OBS", "MACRO", "LAYER", "RECT", "POLYGON"}:
                raise LefError(f"{self.path}:{start}: {keyword} is not closed by a semicolon")
            words.append(text)

    def number(self, text):
        try:
            value = decimal.Decimal(text)
        except decimal.InvalidOperation:
            self.fail(f"'{text}' is not a number")
        if not value.is_finite():
            self.fail(f"'{text}' is not a number")
        return value

    def numbers(self, words):
        for word in words:
            self.number(word)
        return True

    def statement_end(self):
        """Words after END up to the line's end, since END name carries no semicolon."""
        line = self.line()
        words = []
        while self.position < len(self.tokens) and self.tokens[self.position][1] == line:
            words.append(self.next())
        return words

    # file
    def parse(self):
        while self.position < len(self.tokens):
            keyword = self.next()
            if keyword == "VERSION":
                self.single(keyword, self.header, lambda words: len(words) == 1 and self.numbers(words))
            elif keyword in {"BUSBITCHARS", "DIVIDERCHAR"}:
                self.single(keyword, self.header, lambda words: len(words) == 1 and words[0].startswith('"'))
            elif keyword == "MACRO":
                self.macros.append(self.macro())
            elif keyword == "END":
                if self.statement_end() != ["LIBRARY"]:
                    self.fail("END outside a macro that is not END LIBRARY")
                if self.position < len(self.tokens):
                    self.fail(f"'{self.tokens[self.position][0]}' after END LIBRARY")
                break
            else:
                self.fail(f"unparsed statement '{keyword}'")
        else:
            raise LefError(f"{self.path}: no END LIBRARY, so the file may be cut short")
        if len(self.macros) != 1:
            raise LefError(f"{self.path}: {len(self.macros)} macros, one expected")

    def single(self, keyword, table, valid):
        words = self.statement(keyword)
        if not valid(words):
            self.fail(f"unparsed {keyword} {' '.join(words)}")
        if keyword in table:
            self.fail(f"second {keyword}")
        table[keyword] = tuple(self.number(word) if keyword in {"VERSION", "ORIGIN", "SIZE"} and word != "BY"
                               else word for word in words)

    # macro
    def macro(self):
        name = self.next()
        macro = {"name": name, "attributes": {}, "pins": [], "obs": []}
        attributes = macro["attributes"]
        while True:
            keyword = self.next()
            if keyword == "CLASS":
                self.single(keyword, attributes, lambda words: 1 <= len(words) <= 2 and words[0] in MACRO_CLASSES)
            elif keyword == "ORIGIN":
                self.single(keyword, attributes, lambda words: len(words) == 2 and self.numbers(words))
            elif keyword == "FOREIGN":
                self.single(keyword, attributes, lambda words: len(words) in {1, 3, 4} and self.numbers(words[1:3])
                            and (len(words) < 4 or words[3] in ORIENTATIONS))
                words = attributes["FOREIGN"]
                attributes["FOREIGN"] = words[:1] + tuple(self.number(word) for word in words[1:3]) + words[3:]
            elif keyword == "SIZE":
                self.single(keyword, attributes, lambda words: len(words) == 3 and words[1] == "BY" and
                            self.numbers(words[0::2]))
            elif keyword == "SYMMETRY":
                self.single(keyword, attributes, lambda words: words and set(words) <= SYMMETRIES)
                attributes["SYMMETRY"] = tuple(sorted(attributes["SYMMETRY"]))
            elif keyword == "SITE":
                self.single(keyword, attributes, lambda words: len(words) == 1)
            elif keyword == "PIN":
                pin = self.pin()
                if any(other["name"] == pin["name"] for other in macro["pins"]):
                    self.fail(f"second PIN {pin['name']}")
                macro["pins"].append(pin)
            elif keyword == "OBS":
                macro["obs"].extend(self.geometry("OBS", allow_class=False)[1])
            elif keyword == "END":
                words = self.statement_end()
                if words != [name]:
                    self.fail(f"END {' '.join(words)} inside MACRO {name}")
                return macro
            else:
                self.fail(f"unparsed statement '{keyword}' in MACRO {name}")

    def pin(self):
        name = self.next()
        pin = {"name": name, "DIRECTION": None, "USE": None, "SHAPE": None, "ports": []}
        while True:
            keyword = self.next()
            if keyword in {"DIRECTION", "USE", "SHAPE"}:
                words = tuple(self.statement(keyword))
                valid = {"DIRECTION": words in DIRECTIONS, "USE": len(words) == 1 and words[0] in USES,
                         "SHAPE": len(words) == 1 and words[0] in SHAPES}[keyword]
                if not valid:
                    self.fail(f"unparsed {keyword} {' '.join(words)} in PIN {name}")
                if pin[keyword] is not None:
                    self.fail(f"second {keyword} in PIN {name}")
                pin[keyword] = " ".join(words)
            elif keyword == "PORT":
                port_class, shapes = self.geometry("PORT", allow_class=True)
                if not shapes:
                    self.fail(f"PORT of PIN {name} has no shape")
                pin["ports"].append((port_class, tuple(sorted(shapes))))
            elif keyword == "END":
                words = self.statement_end()
                if words != [name]:
                    self.fail(f"END {' '.join(words)} inside PIN {name}")
                if not pin["ports"]:
                    self.fail(f"PIN {name} has no PORT")
                pin["ports"].sort()
                return pin
            else:
                self.fail(f"unparsed statement '{keyword}' in PIN {name}")

    def geometry(self, section, allow_class):
        """LAYER, RECT and POLYGON statements of a PORT or OBS, up to its END."""
        layer = None
        port_class = "NONE"
        shapes = []
        while True:
            keyword = self.next()
            if keyword == "LAYER":
                words = self.statement(keyword)
                if len(words) == 1:
                    layer = (words[0], None)
                elif len(words) == 3 and words[1] in {"SPACING", "DESIGNRULEWIDTH"}:
                    layer = (words[0], f"{words[1]} {self.number(words[2]).normalize()}")
                else:
                    self.fail(f"unparsed LAYER {' '.join(words)}")
            elif keyword in {"RECT", "POLYGON"}:
                words = self.statement(keyword)
                if layer is None:
                    self.fail(f"{keyword} before any LAYER in {section}")
                mask = None
                if words[:1] == ["MASK"]:
                    if len(words) < 2:
                        self.fail(f"{keyword} MASK without a number")
                    mask = int(self.number(words[1]))
                    words = words[2:]
                values = [self.number(word) for word in words]
                if keyword == "RECT":
                    if len(values) != 4:
                        self.fail(f"RECT with {len(values)} numbers")
                    left, right = sorted(values[0::2])
                    bottom, top = sorted(values[1::2])
                    if left == right or bottom == top:
                        self.fail("RECT of no area")
                    values = [left, bottom, right, top]
                elif len(values) < 6 or len(values) % 2:
                    self.fail(f"POLYGON with {len(values)} numbers")
                shapes.append((layer[0], layer[1] or "", keyword, mask or 0,
                               tuple(value.normalize() for value in values)))
            elif keyword == "CLASS" and allow_class:
                words = self.statement(keyword)
                if len(words) != 1 or words[0] not in PORT_CLASSES:
                    self.fail(f"unparsed CLASS {' '.join(words)} in PORT")
                port_class = words[0]
            elif keyword == "END":
                if self.position < len(self.tokens) and self.tokens[self.position][1] == self.tokens[self.position - 1][1]:
                    self.fail(f"END {self.tokens[self.position][0]} inside {section}")
                return port_class, shapes
            else:
                self.fail(f"unparsed statement '{keyword}' in {section}")


def shape_text(shape):
    layer, rule, kind, mask, values = shape
    words = [layer] + ([rule] if rule else []) + [kind] + ([f"MASK {mask}"] if mask else [])
    return " ".join(words + [f"{value:f}" for value in values])


def compare(reference, abstract):
    """Differences as (pin or statement, text), and counts for the verdict."""
    differences = []

    for keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR"):
        if reference.header.get(keyword) != abstract.header.get(keyword):
            differences.append((keyword, f"{keyword} {reference.header.get(keyword)} against "
                                         f"{abstract.header.get(keyword)}"))

    # macro statements
    old, new = reference.macros[0], abstract.macros[0]
    if old["name"] != new["name"]:
        differences.append(("MACRO", f"MACRO {old['name']} against {new['name']}"))
    keywords = ("CLASS", "ORIGIN", "FOREIGN", "SIZE", "SYMMETRY", "SITE")
    for keyword in keywords:
        before, after = old["attributes"].get(keyword), new["attributes"].get(keyword)
        if before != after:
            differences.append((keyword, f"{keyword} {format_words(before)} against {format_words(after)}"))

    # pin set and order
    old_pins = {pin["name"]: pin for pin in old["pins"]}
    new_pins = {pin["name"]: pin for pin in new["pins"]}
    for name in old_pins:
        if name not in new_pins:
            differences.append((name, f"PIN {name} only in the reference"))
    for name in new_pins:
        if name not in old_pins:
            differences.append((name, f"PIN {name} only in the abstract"))
    old_order = [pin["name"] for pin in old["pins"] if pin["name"] in new_pins]
    new_order = [pin["name"] for pin in new["pins"] if pin["name"] in old_pins]
    for index, (before, after) in enumerate(zip(old_order, new_order)):
        if before != after:
            differences.append((after, f"pin order: position {index} holds {before} in the reference and "
                                       f"{after} in the abstract"))

    # each pin
    shapes = 0
    for name, pin in old_pins.items():
        other = new_pins.get(name)
        if other is None:
            continue
        for keyword in ("DIRECTION", "USE", "SHAPE"):
            if pin[keyword] != other[keyword]:
                differences.append((name, f"PIN {name} {keyword} {pin[keyword]} against {other[keyword]}"))
        if len(pin["ports"]) != len(other["ports"]):
            differences.append((name, f"PIN {name} has {len(pin['ports'])} ports against {len(other['ports'])}"))
        before = collections.Counter((port_class, shape) for port_class, items in pin["ports"] for shape in items)
        after = collections.Counter((port_class, shape) for port_class, items in other["ports"] for shape in items)
        shapes += sum(before.values())
        for (port_class, shape), count in (before - after).items():
            differences.append((name, f"PIN {name} shape only in the reference: {shape_text(shape)}"))
        for (port_class, shape), count in (after - before).items():
            differences.append((name, f"PIN {name} shape only in the abstract: {shape_text(shape)}"))
        if before == after and pin["ports"] != other["ports"]:
            differences.append((name, f"PIN {name} groups its shapes into other ports"))
    return differences, shapes


def format_words(words):
    if words is None:
        return "(none)"
    return " ".join(f"{word:f}" if isinstance(word, decimal.Decimal) else str(word) for word in words)


def plural(count, word, words=None):
    return f"{count} {word if count == 1 else words or word + 's'}"


def pin_counts(lef):
    pins = lef.macros[0]["pins"]
    supplies = sum(1 for pin in pins if pin["USE"] in SUPPLY_USES)
    return len(pins), len(pins) - supplies, supplies


def obstruction_summary(lef):
    layers = collections.Counter(shape[0] for shape in lef.macros[0]["obs"])
    return f"{sum(layers.values())} shapes ({', '.join(f'{layer} {count}' for layer, count in sorted(layers.items()))})"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reference", required=True, help="abstract of the reference release")
    parser.add_argument("--abstract", required=True, help="abstract of this layout")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    lines = [f"reference {args.reference}", f"abstract  {args.abstract}", ""]
    try:
        reference = Lef(args.reference)
        abstract = Lef(args.abstract)
        for lef in (reference, abstract):
            uses = {pin["USE"] for pin in lef.macros[0]["pins"]}
            if not SUPPLY_USES <= uses:
                raise LefError(f"{lef.path}: no POWER and GROUND pins to compare")
            if not uses - SUPPLY_USES:
                raise LefError(f"{lef.path}: no signal pins to compare")
    except (OSError, LefError) as error:
        lines.append(f"ABSTRACT COMPARE FAIL: {error}")
        with open(args.report, "w") as handle:
            handle.write("\n".join(lines) + "\n")
        print(lines[-1])
        return 1

    differences, shapes = compare(reference, abstract)
    old_counts, new_counts = pin_counts(reference), pin_counts(abstract)

    # summary
    rows = [("statement", "reference", "abstract")]
    for keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR"):
        rows.append((keyword, format_words(reference.header.get(keyword)), format_words(abstract.header.get(keyword))))
    rows.append(("MACRO", reference.macros[0]["name"], abstract.macros[0]["name"]))
    for keyword in ("CLASS", "ORIGIN", "FOREIGN", "SIZE", "SYMMETRY", "SITE"):
        rows.append((keyword, format_words(reference.macros[0]["attributes"].get(keyword)),
                     format_words(abstract.macros[0]["attributes"].get(keyword))))
    rows.append(("pins (signal, supply)", "{} ({}, {})".format(*old_counts), "{} ({}, {})".format(*new_counts)))
    rows.append(("pin shapes", str(shapes), str(sum(len(items) for pin in abstract.macros[0]["pins"]
                                                   for port_class, items in pin["ports"]))))
    widths = [max(len(row[column]) for row in rows) for column in range(3)]
    lines += [f"{row[0]:<{widths[0]}}  {row[1]:<{widths[1]}}  {row[2]}" for row in rows]
    lines += ["", "Pins are compared in file order. The shapes of a pin are compared as a set of layer, rule, "
              "kind, mask and coordinates, since their order carries no meaning.",
              "Obstructions are read but not compared:",
              f"  reference {obstruction_summary(reference)}",
              f"  abstract  {obstruction_summary(abstract)}", ""]

    # verdict
    pins = list(dict.fromkeys(name for name, text in differences))
    if differences:
        lines.append(f"differences {len(differences)}")
        lines += [f"  {text}" for name, text in differences]
        lines.append("")
        named = ", ".join(pins[:LISTED]) + (f" and {len(pins) - LISTED} more" if len(pins) > LISTED else "")
        lines.append(f"ABSTRACT COMPARE FAIL: {plural(len(differences), 'difference')} on "
                     f"{plural(len(pins), 'pin or statement', 'pins or statements')} ({named}), "
                     f"{old_counts[0]} pins in the reference and {new_counts[0]} in the abstract")
    else:
        lines.append(f"ABSTRACT COMPARE PASS: {old_counts[0]} pins ({old_counts[1]} signal, {old_counts[2]} supply) "
                     f"with {shapes} shapes equal and in the same order, macro statements equal, 0 differences")
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    for name, text in differences[:20]:
        print(text)
    print(lines[-1])
    return 1 if differences else 0


if __name__ == "__main__":
    sys.exit(main())
