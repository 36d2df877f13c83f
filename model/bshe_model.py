"""Bit-exact reference model of the Linville-BSHE meta-block encoder."""

import argparse
import os
import sys
from dataclasses import dataclass

from . import rfc7932 as rfc
from .entries import COMMAND_A, COMMAND_B, LITERAL, TLAST, decode

MAX_ENTRIES = 2048
MIN_LANES = 4
MAX_LANES = 12

LITERALS = 0
COMMANDS = 1
CATEGORY_NAMES = ("literal", "command")

MAP_MASK = (1 << 64) - 1

FRAC = (0, 1, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15, 15)


@dataclass
class Config:
    lit_switch_cost: int = 0x1C0
    cmd_switch_cost: int = 0x0D8
    context_map: int = 0
    context_mode: int = 0

    def registers(self):
        """Register values (LIT_SWITCH_COST, CMD_SWITCH_COST, CONTEXT_MAP_LO, CONTEXT_MAP_HI, CONTEXT_MODE)."""
        return (self.lit_switch_cost & 0xFFF, self.cmd_switch_cost & 0xFFF,
                self.context_map & 0xFFFFFFFF, (self.context_map >> 32) & 0xFFFFFFFF,
                self.context_mode & 3)

    def hex_line(self):
        lit, cmd, low, high, mode = self.registers()
        return f"{mode:08x}{high:08x}{low:08x}{cmd:08x}{lit:08x}"

    @classmethod
    def from_hex_line(cls, line):
        value = int(line, 16)
        fields = [(value >> (32 * index)) & 0xFFFFFFFF for index in range(5)]
        return cls(fields[0] & 0xFFF, fields[1] & 0xFFF, fields[2] | (fields[3] << 32), fields[4] & 3)

    def tree_of(self, context):
        return (self.context_map >> context) & 1

    def literal_slots(self):
        """Literal tree slots that the map uses: the one slot of a uniform map, else both."""
        if self.context_map & MAP_MASK == 0:
            return (0,)
        if self.context_map & MAP_MASK == MAP_MASK:
            return (1,)
        return (0, 1)


def flog2(x):
    p = x.bit_length() - 1
    f = ((x << 4) >> p) & 15
    return 16 * p + FRAC[f]


def bit_cost(count, total):
    if total == 0:
        return 255
    if count == 0:
        return flog2(total) + 32
    return flog2(total) - flog2(count)


class Trace:
    def __init__(self, stream=None):
        self.stream = stream or sys.stdout

    def section(self, title):
        self.stream.write(f"\n== {title}\n")

    def line(self, text):
        self.stream.write(text + "\n")


class BitWriter:
    def __init__(self):
        self.value = 0
        self.length = 0
        self.fields = []

    def write(self, value, bits, field=None):
        if bits == 0:
            return
        if value >> bits:
            raise ValueError(f"{field}: {value} does not fit in {bits} bits")
        if field is not None:
            self.fields.append((self.length, bits, value, field))
        self.value |= value << self.length
        self.length += bits

    def words(self):
        count = (self.length + 63) // 64
        out = []
        for index in range(count):
            valid = min(64, self.length - 64 * index)
            data = (self.value >> (64 * index)) & ((1 << 64) - 1)
            last = int(index == count - 1)
            out.append((last << 71) | (valid << 64) | data)
        return out


class Histograms:
    """One count bank of every lane: two literal trees and the command tree."""

    def __init__(self, lanes):
        self.literal = [[[0] * rfc.LITERAL_ALPHABET for _ in range(2)] for _ in range(lanes)]
        self.literal_total = [[0, 0] for _ in range(lanes)]
        self.command = [[0] * rfc.COMMAND_ALPHABET for _ in range(lanes)]
        self.command_total = [0] * lanes

    def add(self, lane, entry, config):
        if entry.kind == LITERAL:
            tree = config.tree_of(entry.context)
            self.literal[lane][tree][entry.symbol] += 1
            self.literal_total[lane][tree] += 1
        else:
            self.command[lane][entry.symbol] += 1
            self.command_total[lane] += 1

    def cost(self, lane, entry, config):
        if entry.kind == LITERAL:
            tree = config.tree_of(entry.context)
            return bit_cost(self.literal[lane][tree][entry.symbol], self.literal_total[lane][tree])
        return bit_cost(self.command[lane][entry.symbol], self.command_total[lane])


def command_visiting_order():
    order = []
    for word in range(256):
        order.append(word)
        order.append(word + 256)
        if word < 192:
            order.append(word + 512)
    return order


COMMAND_ORDER = command_visiting_order()


def shannon_length(count, total):
    length = 1
    while (count << length) < total:
        length += 1
    return length


def greedy_complete(lengths, order, bits):
    """One pass that shortens lengths in the given order until the code is complete."""
    full = 1 << bits
    room = full - sum(1 << (bits - lengths[symbol]) for symbol in order)
    for symbol in order:
        share = room + (1 << (bits - lengths[symbol]))
        lengths[symbol] = max(1, bits - (share.bit_length() - 1))
        room = share - (1 << (bits - lengths[symbol]))
    if room != 0:
        raise AssertionError("greedy pass left an incomplete code")


def reverse_bits(value, bits):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


def canonical_codes(lengths):
    """Canonical codes, bit-reversed so that they are written least significant bit first."""
    longest = max(lengths) if lengths else 0
    counts = [0] * (longest + 1)
    for length in lengths:
        if length:
            counts[length] += 1
    next_code = [0] * (longest + 2)
    code = 0
    for length in range(1, longest + 1):
        code = (code + counts[length - 1]) << 1
        next_code[length] = code
    codes = [0] * len(lengths)
    for symbol, length in enumerate(lengths):
        if length:
            codes[symbol] = reverse_bits(next_code[length], length)
            next_code[length] += 1
    return codes


class Tree:
    def __init__(self, name, alphabet, lengths, simple_symbol=None, used=None):
        self.name = name
        self.used = sum(1 for length in lengths if length) if used is None else used
        self.alphabet = alphabet
        self.lengths = lengths
        self.simple_symbol = simple_symbol
        self.codes = canonical_codes(lengths)

    @classmethod
    def from_histogram(cls, name, histogram, order=None):
        alphabet = len(histogram)
        used = [symbol for symbol in (order or range(alphabet)) if histogram[symbol]]
        if len(used) < 2:
            return cls(name, alphabet, [0] * alphabet, used[0] if used else 0, len(used))
        total = sum(histogram)
        lengths = [0] * alphabet
        for symbol in used:
            lengths[symbol] = shannon_length(histogram[symbol], total)
        greedy_complete(lengths, used, 15)
        return cls(name, alphabet, lengths)

    def write_symbol(self, writer, symbol, field=None):
        if self.simple_symbol is not None:
            if symbol != self.simple_symbol:
                raise AssertionError(f"{self.name}: symbol {symbol} not in a one-symbol tree")
            return
        if not self.lengths[symbol]:
            raise AssertionError(f"{self.name}: symbol {symbol} has no code")
        writer.write(self.codes[symbol], self.lengths[symbol], field)

    def code_length_code(self):
        """Lengths of the code-length code over symbols 0 to 17, and the written symbol lengths."""
        last = max(symbol for symbol, length in enumerate(self.lengths) if length)
        written = self.lengths[:last + 1]
        histogram = [0] * 18
        for length in written:
            histogram[length] += 1
        used = [value for value in range(16) if histogram[value]]
        lengths = [0] * 18
        if len(used) == 1:
            lengths[used[0]] = 1
            return lengths, written, True
        for value in used:
            lengths[value] = min(5, shannon_length(histogram[value], len(written)))
        if sum(32 >> lengths[value] for value in used) > 32:
            lengths = [4] * 16 + [0, 0]
        else:
            greedy_complete(lengths, used, 5)
        return lengths, written, False

    def write_header(self, writer):
        if self.simple_symbol is not None:
            writer.write(1, 2, f"{self.name} HSKIP")
            writer.write(0, 2, f"{self.name} NSYM-1")
            writer.write(self.simple_symbol, (self.alphabet - 1).bit_length(), f"{self.name} symbol")
            return
        code_lengths, written, single = self.code_length_code()
        writer.write(0, 2, f"{self.name} HSKIP")
        if single:
            count = 18
        else:
            count = max(index for index, symbol in enumerate(rfc.CODE_LENGTH_ORDER)
                        if code_lengths[symbol]) + 1
        for index in range(count):
            value, bits = rfc.CODE_LENGTH_FIXED[code_lengths[rfc.CODE_LENGTH_ORDER[index]]]
            writer.write(value, bits, f"{self.name} clcl[{rfc.CODE_LENGTH_ORDER[index]}]")

        # A code-length code of one symbol has zero-bit codes (RFC 7932, section 3.5).
        if single:
            return
        codes = canonical_codes(code_lengths)
        for symbol, length in enumerate(written):
            writer.write(codes[length], code_lengths[length],
                         f"{self.name} lengths" if symbol == 0 else None)

    def describe(self):
        if self.simple_symbol is not None:
            return [f"{self.name}: simple, symbol {self.simple_symbol}"]
        used = [symbol for symbol, length in enumerate(self.lengths) if length]
        lines = [f"{self.name}: complex, {len(used)} symbols"]
        for symbol in used:
            length = self.lengths[symbol]
            code = reverse_bits(self.codes[symbol], length)
            lines.append(f"  {symbol:4d} len {length:2d} code {code:0{length}b} stored {self.codes[symbol]:04x}")
        code_lengths, _, single = self.code_length_code()
        listed = " ".join(f"{symbol}:{length}" for symbol, length in enumerate(code_lengths) if length)
        lines.append(f"  code-length code {listed}{' (one symbol, zero-bit codes)' if single else ''}")
        return lines


def fixed_map_tree(trees):
    depth = (trees - 1).bit_length()
    short = (1 << depth) - trees
    lengths = [depth - 1] * short + [depth] * (trees - short)
    return Tree("context map", trees, lengths)


def write_varlen(writer, value, field):
    if value == 0:
        writer.write(0, 1, field)
        return
    bits = value.bit_length() - 1
    writer.write(1, 1, field)
    writer.write(bits, 3)
    writer.write(value - (1 << bits), bits)


def category_of(entry):
    if entry.kind == LITERAL:
        return LITERALS
    if entry.kind == COMMAND_A:
        return COMMANDS
    return None


class MetaBlockEncoder:
    def __init__(self, transfers, config, lanes=8, trace=None):
        if not MIN_LANES <= lanes <= MAX_LANES:
            raise ValueError(f"lanes must be {MIN_LANES} to {MAX_LANES}")
        self.transfers = list(transfers)
        self.config = config
        self.lanes = lanes
        self.trace = trace

    def _section(self, title):
        if self.trace:
            self.trace.section(title)

    def _line(self, text):
        if self.trace:
            self.trace.line(text)

    # input rules
    def receive(self):
        errors = []
        kept = self.transfers[:MAX_ENTRIES]
        if len(self.transfers) > MAX_ENTRIES:
            errors.append(f"{len(self.transfers)} entries, kept {MAX_ENTRIES}")
        entries = [decode(word) for word in kept]
        if entries and entries[-1].kind == COMMAND_A:
            entries.pop()
            errors.append("last kept entry is a command A, dropped")
        self.entries = entries
        self.error = int(bool(errors))
        if not entries:
            self._section("receive")
            self._line(f"transfers {len(self.transfers)} entries 0 error {self.error}: no output")
            return

        commands = [index for index, entry in enumerate(entries) if entry.kind == COMMAND_A]
        self.final_index = None
        for index in commands:
            if not entries[index].final:
                continue
            if index == commands[-1]:
                self.final_index = index
            else:
                errors.append(f"final flag at entry {index} followed by a command, ignored")
        self.error = int(bool(errors))

        self.explicit = [False] * len(entries)
        mlen = 0
        command = None
        for index, entry in enumerate(entries):
            if entry.kind == LITERAL:
                mlen += 1
            elif entry.kind == COMMAND_A:
                command = index
                if index != self.final_index:
                    copy = rfc.split_command_symbol(entry.symbol)[1]
                    bits, base = rfc.COPY_CODES[copy]
                    mlen += base + (entry.copy_extra & ((1 << bits) - 1))
            elif command is not None:
                self.explicit[index] = entries[command].symbol >= 128 and command != self.final_index
        if mlen == 0:
            raise ValueError("meta-block with MLEN 0")
        self.mlen = mlen

        self._section("receive")
        self._line(f"transfers {len(self.transfers)} entries {len(entries)} MLEN {mlen} error {self.error}")
        for message in errors:
            self._line(f"malformed: {message}")
        if self.final_index is not None:
            self._line(f"final flag in effect at entry {self.final_index}")

    # seed
    def seed(self):
        count = len(self.entries)
        base, extra = divmod(count, self.lanes)
        self.segments = []
        start = 0
        for lane in range(self.lanes):
            size = base + (1 if lane < extra else 0)
            self.segments.append((start, start + size))
            start += size

        seed = Histograms(self.lanes)
        self.distance_histogram = [0] * rfc.DISTANCE_ALPHABET
        for lane, (first, end) in enumerate(self.segments):
            for index in range(first, end):
                entry = self.entries[index]
                if entry.kind == COMMAND_B:
                    if self.explicit[index]:
                        self.distance_histogram[entry.symbol] += 1
                else:
                    seed.add(lane, entry, self.config)

        self._section("seed")
        for lane, (first, end) in enumerate(self.segments):
            self._line(f"lane {lane} entries {first}..{end - 1} totals literal {seed.literal_total[lane][0]} "
                       f"{seed.literal_total[lane][1]} command {seed.command_total[lane]}")
            self._histogram_lines(seed, lane)
        self._line("distance " + _nonzero(self.distance_histogram))
        return seed

    def _histogram_lines(self, histograms, lane):
        for tree in range(2):
            if histograms.literal_total[lane][tree]:
                self._line(f"  literal tree {tree}: " + _nonzero(histograms.literal[lane][tree]))
        if histograms.command_total[lane]:
            self._line("  command: " + _nonzero(histograms.command[lane]))

    # forward walk
    def forward(self, costs, pass_number):
        costs_cache = {}
        switch_costs = (self.config.lit_switch_cost & 0xFFF, self.config.cmd_switch_cost & 0xFFF)
        paths = [[0] * self.lanes, [0] * self.lanes]
        fields = [0] * len(self.entries)
        for index, entry in enumerate(self.entries):
            category = category_of(entry)
            if category is None:
                continue
            key = (entry.kind, entry.symbol, self.config.tree_of(entry.context) if category == LITERALS else 0)
            lane_costs = costs_cache.get(key)
            if lane_costs is None:
                lane_costs = [costs.cost(lane, entry, self.config) for lane in range(self.lanes)]
                costs_cache[key] = lane_costs
            path = paths[category]
            limit = switch_costs[category]
            for lane in range(self.lanes):
                path[lane] += lane_costs[lane]
            lowest = min(path)
            best = path.index(lowest)
            switches = 0
            for lane in range(self.lanes):
                path[lane] -= lowest
                if path[lane] >= limit:
                    path[lane] = limit
                    switches |= 1 << lane
            fields[index] = (best << 12) | switches

        self._section(f"pass {pass_number} forward: switch memory")
        self._switch_memory_lines(fields)
        return fields

    def _switch_memory_lines(self, fields):
        for word in range((len(fields) + 7) // 8):
            row = fields[8 * word:8 * word + 8]
            self._line(f"word {word:3d}: " + " ".join(f"{field:04x}" for field in row))

    # reverse walk
    def reverse(self, fields, pass_number):
        recount = Histograms(self.lanes)
        types = [None] * len(self.entries)
        current = [None, None]
        run = [0, 0]
        for index in range(len(self.entries) - 1, -1, -1):
            entry = self.entries[index]
            category = category_of(entry)
            if category is None:
                continue
            field = fields[index]
            best = field >> 12
            cur = current[category]
            if cur is None or (field >> cur) & 1:
                lane = best
            else:
                lane = cur
            types[index] = lane
            recount.add(lane, entry, self.config)

            if pass_number == 2:
                if cur is not None and lane != cur:
                    fields[index] = 0x8000 | (cur << 11) | (run[category] - 1)
                    run[category] = 1
                else:
                    run[category] += 1
                    fields[index] = 0
            current[category] = lane

        self._section(f"pass {pass_number} reverse: types")
        for start in range(0, len(types), 32):
            row = types[start:start + 32]
            self._line(f"{start:4d}: " + " ".join("-" if lane is None else f"{lane:x}" for lane in row))
        self._line("recount totals: " + "; ".join(
            f"lane {lane} {recount.literal_total[lane][0]} {recount.literal_total[lane][1]} "
            f"{recount.command_total[lane]}" for lane in range(self.lanes)))
        for lane in range(self.lanes):
            self._line(f"lane {lane}")
            self._histogram_lines(recount, lane)
        if pass_number == 2:
            self._section("pass 2 reverse: switch memory")
            self._switch_memory_lines(fields)
            self.first_block = [(current[category] if current[category] is not None else 0, run[category])
                                for category in (LITERALS, COMMANDS)]
        return recount, types

    # renumbering and block-switch histograms
    def renumber(self, fields):
        self.records = {}
        self.numbering = []
        self.type_histogram = []
        self.count_histogram = []
        self._section("renumber")
        for category in (LITERALS, COMMANDS):
            first_lane, first_length = self.first_block[category]
            numbering = {first_lane: 0}
            records = []
            for index, entry in enumerate(self.entries):
                if category_of(entry) == category and fields[index] & 0x8000:
                    lane = (fields[index] >> 11) & 15
                    length = (fields[index] & 0x7FF) + 1
                    records.append((index, lane, length))
                    numbering.setdefault(lane, len(numbering))
            types = len(numbering)
            type_histogram = [0] * (types + 2)
            count_histogram = [0] * rfc.BLOCK_LENGTH_ALPHABET
            if first_length:
                count_histogram[rfc.block_length_code(first_length)[0]] += 1
            for _, lane, length in records:
                type_histogram[numbering[lane] + 2] += 1
                count_histogram[rfc.block_length_code(length)[0]] += 1
            self.records[category] = {index: (lane, length) for index, lane, length in records}
            self.numbering.append(numbering)
            self.type_histogram.append(type_histogram)
            self.count_histogram.append(count_histogram)

            name = CATEGORY_NAMES[category]
            mapping = " ".join(f"{lane}->{number}" for lane, number in numbering.items())
            self._line(f"{name}: NBLTYPES {types} map {mapping} first block lane {first_lane} length {first_length}"
                       f" blocks {len(records) + 1 if first_length else 0}")
            self._line(f"  block-type histogram {_nonzero(type_histogram)}")
            self._line(f"  block-count histogram {_nonzero(count_histogram)}")

    # trees
    def build_trees(self, final):
        self.lane_of_number = [sorted(numbering, key=numbering.get) for numbering in self.numbering]
        self.literal_trees = {}
        self.command_trees = {}
        slots = self.config.literal_slots()
        for number, lane in enumerate(self.lane_of_number[LITERALS]):
            for slot in range(2):
                name = f"literal tree (lane {lane} slot {slot}, not written)"
                if slot in slots:
                    name = f"literal tree {len(slots) * number + slots.index(slot)} (lane {lane} slot {slot})"
                self.literal_trees[(lane, slot)] = Tree.from_histogram(name, final.literal[lane][slot])
        for number, lane in enumerate(self.lane_of_number[COMMANDS]):
            self.command_trees[lane] = Tree.from_histogram(
                f"command tree {number} (lane {lane})", final.command[lane], COMMAND_ORDER)
        self.distance_tree = Tree.from_histogram("distance tree", self.distance_histogram)
        self.type_trees = []
        self.count_trees = []
        for category in (LITERALS, COMMANDS):
            name = CATEGORY_NAMES[category]
            self.type_trees.append(Tree.from_histogram(f"{name} block-type tree", self.type_histogram[category]))
            self.count_trees.append(Tree.from_histogram(f"{name} block-count tree", self.count_histogram[category]))
        literal_tree_count = len(slots) * len(self.numbering[LITERALS])
        self.map_tree = fixed_map_tree(literal_tree_count) if literal_tree_count > 1 else None

        self._section("trees")
        trees = [self.literal_trees[(lane, slot)] for lane in self.lane_of_number[LITERALS] for slot in slots]
        trees += [self.command_trees[lane] for lane in self.lane_of_number[COMMANDS]]
        trees.append(self.distance_tree)
        for category in (LITERALS, COMMANDS):
            if len(self.numbering[category]) > 1:
                trees += [self.type_trees[category], self.count_trees[category]]
        if self.map_tree is not None:
            trees.append(self.map_tree)
        for tree in trees:
            for text in tree.describe():
                self._line(text)

    # header
    def write_header(self, writer):
        mlen = self.mlen - 1
        nibbles = 4 if mlen < 1 << 16 else 5 if mlen < 1 << 20 else 6
        writer.write(0, 1, "ISLAST")
        writer.write(nibbles - 4, 2, "MNIBBLES-4")
        writer.write(mlen, 4 * nibbles, "MLEN-1")
        writer.write(0, 1, "ISUNCOMPRESSED")

        for category, name in ((LITERALS, "L"), (COMMANDS, "I")):
            types = len(self.numbering[category])
            write_varlen(writer, types - 1, f"NBLTYPES{name}-1")
            if types > 1:
                self.type_trees[category].write_header(writer)
                self.count_trees[category].write_header(writer)
                length = self.first_block[category][1]
                code, extra = rfc.block_length_code(length)
                self.count_trees[category].write_symbol(writer, code, f"BLEN{name} code")
                writer.write(extra, rfc.BLOCK_LENGTH_CODES[code][0], f"BLEN{name} extra")
        write_varlen(writer, 0, "NBLTYPESD-1")

        writer.write(0, 2, "NPOSTFIX")
        writer.write(0, 4, "NDIRECT")
        literal_types = len(self.numbering[LITERALS])
        for number in range(literal_types):
            writer.write(self.config.context_mode & 3, 2, f"CMODE[{number}]")

        # A uniform map uses one literal tree of each type, and the map must hold every value below NTREESL
        # (RFC 7932, section 7.3), so the unused slot's tree is not written. One tree in all has no map.
        slots = self.config.literal_slots()
        write_varlen(writer, len(slots) * literal_types - 1, "NTREESL-1")
        if self.map_tree is not None:
            writer.write(0, 1, "RLEMAX")
            self.map_tree.write_header(writer)
            for number in range(literal_types):
                for context in range(64):
                    value = len(slots) * number + slots.index(self.config.tree_of(context))
                    field = f"context map type {number}" if context == 0 else None
                    self.map_tree.write_symbol(writer, value, field)
            writer.write(0, 1, "IMTF")
        write_varlen(writer, 0, "NTREESD-1")

        for lane in self.lane_of_number[LITERALS]:
            for slot in slots:
                self.literal_trees[(lane, slot)].write_header(writer)
        for lane in self.lane_of_number[COMMANDS]:
            self.command_trees[lane].write_header(writer)
        self.distance_tree.write_header(writer)
        self.header_bits = writer.length

        self._section("header")
        for offset, bits, value, field in writer.fields:
            self._line(f"{offset:6d} {bits:3d} {value:x} {field}")

    # data
    def write_data(self, writer):
        current = [self.first_block[LITERALS][0], self.first_block[COMMANDS][0]]
        pending = [None, None]
        held = None
        offsets = []
        for index, entry in enumerate(self.entries):
            start = writer.length
            category = category_of(entry)
            if entry.kind == COMMAND_A and held is not None:
                self._write_distance(writer, *held)
                held = None
            if category is not None and pending[category] is not None:
                lane, length = pending[category]
                name = CATEGORY_NAMES[category]
                self.type_trees[category].write_symbol(writer, self.numbering[category][lane] + 2, f"{name} switch")
                code, extra = rfc.block_length_code(length)
                self.count_trees[category].write_symbol(writer, code)
                writer.write(extra, rfc.BLOCK_LENGTH_CODES[code][0])
                current[category] = lane
                pending[category] = None

            if entry.kind == COMMAND_A:
                self.command_trees[current[COMMANDS]].write_symbol(writer, entry.symbol)
                insert, copy, _ = rfc.split_command_symbol(entry.symbol)
                insert_bits = rfc.INSERT_CODES[insert][0]
                copy_bits = rfc.COPY_CODES[copy][0]
                writer.write(entry.insert_extra & ((1 << insert_bits) - 1), insert_bits)
                writer.write(entry.copy_extra & ((1 << copy_bits) - 1), copy_bits)
            elif entry.kind == LITERAL:
                tree = self.literal_trees[(current[LITERALS], self.config.tree_of(entry.context))]
                tree.write_symbol(writer, entry.symbol)
            elif self.explicit[index]:
                held = (entry.symbol, entry.extra)

            if category is not None and index in self.records[category]:
                pending[category] = self.records[category][index]
            offsets.append(start)
        if held is not None:
            self._write_distance(writer, *held)

        self._section("data")
        self._line(f"header bits {self.header_bits} total bits {writer.length}")
        for index, entry in enumerate(self.entries):
            self._line(f"{index:4d} {offsets[index]:7d} {entry.kind} {entry.symbol}")

    def _write_distance(self, writer, symbol, extra):
        self.distance_tree.write_symbol(writer, symbol)
        bits = rfc.distance_extra_bits(symbol)
        writer.write(extra & ((1 << bits) - 1), bits)

    def run(self):
        self.receive()
        if not self.entries:
            return [], self.error
        seed = self.seed()
        fields = self.forward(seed, 1)
        first, _ = self.reverse(fields, 1)
        fields = self.forward(first, 2)
        final, self.types = self.reverse(fields, 2)
        self.renumber(fields)
        self.build_trees(final)
        writer = BitWriter()
        self.write_header(writer)
        self.write_data(writer)
        self.bits = writer
        return writer.words(), self.error


def _nonzero(values):
    return " ".join(f"{symbol}:{count}" for symbol, count in enumerate(values) if count) or "(empty)"


def encode(transfers, config, lanes=8, trace=None):
    """Encode one meta-block from its input transfers (bit 39 tlast, bits 38:0 entry).

    Returns the output words ({tlast, tuser[6:0], tdata[63:0]}) and the ERROR_COUNT increment.
    """
    return MetaBlockEncoder(transfers, config, lanes, trace).run()


def split_meta_blocks(transfers):
    blocks = []
    current = []
    for word in transfers:
        current.append(word)
        if word & TLAST:
            blocks.append(current)
            current = []
    if current:
        raise ValueError("transfers end without tlast")
    return blocks


def encode_stream(meta_blocks, lanes=8, trace=None):
    """Encode (transfers, config) pairs in arrival order and return all words and the error increments."""
    words = []
    errors = []
    for index, (transfers, config) in enumerate(meta_blocks):
        if trace:
            trace.section(f"meta-block {index}")
        block_words, error = encode(transfers, config, lanes, trace)
        words += block_words
        errors.append(error)
    return words, errors


def word_bits(words):
    """Join output words into (value, bit count), as the chip joins meta-blocks at bit level."""
    value = 0
    length = 0
    for word in words:
        valid = (word >> 64) & 0x7F
        value |= (word & ((1 << valid) - 1)) << length
        length += valid
    return value, length


def read_hex(path):
    with open(path) as handle:
        return [int(line.strip(), 16) for line in handle if line.strip() and not line.startswith("//")]


def read_case(directory, name):
    transfers = read_hex(os.path.join(directory, f"{name}.in.hex"))
    with open(os.path.join(directory, f"{name}.cfg.hex")) as handle:
        configs = [Config.from_hex_line(line.strip()) for line in handle
                   if line.strip() and not line.startswith("//")]
    blocks = split_meta_blocks(transfers)
    if len(blocks) != len(configs):
        raise ValueError(f"{name}: {len(blocks)} meta-blocks but {len(configs)} configurations")
    return list(zip(blocks, configs))


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m model.bshe_model")
    parser.add_argument("case", help="case name in the cases folder")
    parser.add_argument("--cases", default=os.path.join(os.path.dirname(__file__), "..", "tests", "cases"))
    parser.add_argument("--lanes", type=int, default=8)
    parser.add_argument("--trace", action="store_true", help="print the state of every phase")
    parser.add_argument("--meta-block", type=int, help="trace only this meta-block")
    parser.add_argument("--check", action="store_true", help="compare with the case's output file")
    args = parser.parse_args(argv)

    blocks = read_case(args.cases, args.case)
    words = []
    errors = []
    for index, (transfers, config) in enumerate(blocks):
        trace = Trace() if args.trace and args.meta_block in (None, index) else None
        if trace:
            trace.section(f"meta-block {index}: {config.hex_line()}")
        block_words, error = encode(transfers, config, args.lanes, trace)
        words += block_words
        errors.append(error)
    print(f"{args.case}: {len(blocks)} meta-blocks, {len(words)} words, errors {errors}")
    if args.check:
        expected = read_hex(os.path.join(args.cases, f"{args.case}.out.hex"))
        if expected != words:
            mismatch = next((index for index, pair in enumerate(zip(expected, words)) if pair[0] != pair[1]),
                            min(len(expected), len(words)))
            print(f"mismatch at word {mismatch} ({len(expected)} expected, {len(words)} computed)")
            return 1
        print("matches the output file")
    return 0


if __name__ == "__main__":
    sys.exit(main())
