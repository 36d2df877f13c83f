"""Meta-block header read back from the output bits as RFC 7932 gives it, with the context map rule."""

import argparse
import os
import sys
from dataclasses import dataclass, field

# RFC 7932, section 6: (extra bits, first value) of each block count code
BLOCK_COUNT_CODES = [
    (2, 1), (2, 5), (2, 9), (2, 13), (3, 17), (3, 25), (3, 33), (3, 41),
    (4, 49), (4, 65), (4, 81), (4, 97), (5, 113), (5, 145), (5, 177), (5, 209),
    (6, 241), (6, 305), (7, 369), (8, 497), (9, 753), (10, 1265), (11, 2289), (12, 4337),
    (13, 8433), (24, 16625),
]

# RFC 7932, section 3.5
CODE_LENGTH_ORDER = (1, 2, 3, 4, 0, 5, 17, 6, 16, 7, 8, 9, 10, 11, 12, 13, 14, 15)
LITERAL_ALPHABET = 256
COMMAND_ALPHABET = 704
BLOCK_COUNT_ALPHABET = 26
CATEGORIES = ("L", "I", "D")


class FormatError(Exception):
    pass


class BitReader:
    def __init__(self, value, length, position=0):
        self.value = value
        self.length = length
        self.position = position

    def read(self, bits):
        if self.position + bits > self.length:
            raise FormatError(f"bit {self.position}: {bits} bits asked, the meta-block ends at {self.length}")
        result = (self.value >> self.position) & ((1 << bits) - 1)
        self.position += bits
        return result


class PrefixCode:
    """Canonical code from its lengths (RFC 7932, section 3.2), read most significant code bit first."""

    def __init__(self, lengths):
        self.lengths = lengths
        used = [symbol for symbol, length in enumerate(lengths) if length]
        self.single = used[0] if len(used) == 1 else None
        self.table = {}
        code = 0
        previous = 0
        for length, symbol in sorted((lengths[symbol], symbol) for symbol in used):
            code <<= length - previous
            previous = length
            self.table[(length, code)] = symbol
            code += 1

    def read_symbol(self, reader):
        if self.single is not None:
            return self.single
        code = 0
        for length in range(1, 16):
            code = (code << 1) | reader.read(1)
            if (length, code) in self.table:
                return self.table[(length, code)]
        raise FormatError(f"bit {reader.position}: no symbol of the prefix code matches")


def read_count_code(reader):
    """Value 1 to 256 in the variable-length code of RFC 7932, section 9.2 (NBLTYPES, NTREES)."""
    if not reader.read(1):
        return 1
    bits = reader.read(3)
    if bits == 0:
        return 2
    return 1 + (1 << bits) + reader.read(bits)


def read_code_length_code(reader, skip):
    lengths = [0] * 18
    space = 32
    nonzero = 0
    for index in range(skip, 18):
        first = reader.read(2)
        if first == 0:
            value = 0
        elif first == 1:
            value = 4
        elif first == 2:
            value = 3
        elif not reader.read(1):
            value = 2
        else:
            value = 5 if reader.read(1) else 1
        lengths[CODE_LENGTH_ORDER[index]] = value
        if value:
            space -= 32 >> value
            nonzero += 1
            if space <= 0:
                break
    if nonzero != 1 and space != 0:
        raise FormatError(f"bit {reader.position}: code-length code is not complete")
    return PrefixCode(lengths)


def read_symbol_lengths(reader, alphabet, code_length_code):
    lengths = [0] * alphabet
    space = 1 << 15
    symbol = 0
    previous = 8
    repeat = 0
    repeat_length = 0
    while symbol < alphabet and space > 0:
        value = code_length_code.read_symbol(reader)
        if value < 16:
            repeat = 0
            lengths[symbol] = value
            symbol += 1
            if value:
                previous = value
                space -= (1 << 15) >> value
            continue

        # repeat codes, where a run of equal repeat codes multiplies its count
        extra_bits = 2 if value == 16 else 3
        length = previous if value == 16 else 0
        if repeat_length != length:
            repeat = 0
            repeat_length = length
        old = repeat
        if repeat > 0:
            repeat = (repeat - 2) << extra_bits
        repeat += reader.read(extra_bits) + 3
        count = repeat - old
        if symbol + count > alphabet:
            raise FormatError(f"bit {reader.position}: repeat runs past the alphabet of {alphabet}")
        for _ in range(count):
            lengths[symbol] = length
            symbol += 1
            if length:
                space -= (1 << 15) >> length
    if space != 0:
        raise FormatError(f"bit {reader.position}: prefix code over {alphabet} symbols is not complete")
    return lengths


def read_prefix_code(reader, alphabet):
    skip = reader.read(2)
    if skip != 1:
        return PrefixCode(read_symbol_lengths(reader, alphabet, read_code_length_code(reader, skip)))

    # simple prefix code
    count = reader.read(2) + 1
    bits = (alphabet - 1).bit_length()
    symbols = [reader.read(bits) for _ in range(count)]
    if any(symbol >= alphabet for symbol in symbols) or len(set(symbols)) != count:
        raise FormatError(f"bit {reader.position}: simple prefix code symbols {symbols} over {alphabet}")
    if count == 4 and reader.read(1):
        shape = (1, 2, 3, 3)
    else:
        shape = {1: (1,), 2: (1, 1), 3: (1, 2, 2), 4: (2, 2, 2, 2)}[count]
    lengths = [0] * alphabet
    for symbol, length in zip(symbols, shape):
        lengths[symbol] = length
    return PrefixCode(lengths)


def check_interval(name, values, trees):
    seen = set(values)
    if seen != set(range(trees)):
        missing = sorted(set(range(trees)) - seen)
        extra = sorted(seen - set(range(trees)))
        raise FormatError(f"{name} context map with NTREES {trees} holds {sorted(seen)[:8]}"
                          f"{'...' if len(seen) > 8 else ''}, not the interval [0..{trees - 1}]"
                          f" (missing {missing[:8]}, outside {extra[:8]})")


def read_context_map(reader, name, size):
    trees = read_count_code(reader)
    if trees < 2:
        return trees, [0] * size, 0, False
    rle_max = reader.read(4) + 1 if reader.read(1) else 0
    code = read_prefix_code(reader, trees + rle_max)
    values = []
    while len(values) < size:
        symbol = code.read_symbol(reader)
        if symbol == 0:
            values.append(0)
        elif symbol <= rle_max:
            run = (1 << symbol) + reader.read(symbol)
            if len(values) + run > size:
                raise FormatError(f"bit {reader.position}: {name} context map run past its {size} entries")
            values += [0] * run
        else:
            values.append(symbol - rle_max)
    inverse_mtf = bool(reader.read(1))
    if inverse_mtf:
        order = list(range(256))
        for index, value in enumerate(values):
            values[index] = order[value]
            order.insert(0, order.pop(value))
    check_interval(name, values, trees)
    return trees, values, rle_max, inverse_mtf


@dataclass
class Header:
    start: int = 0
    last: bool = False
    mlen: int = 0
    block_types: list = field(default_factory=list)
    first_block_counts: list = field(default_factory=list)
    postfix: int = 0
    direct: int = 0
    context_modes: list = field(default_factory=list)
    literal_trees: int = 1
    literal_map: list = field(default_factory=list)
    distance_trees: int = 1
    distance_map: list = field(default_factory=list)
    rle_max: list = field(default_factory=list)
    inverse_mtf: list = field(default_factory=list)
    end: int = 0


def read_header(value, length, start=0):
    """Header of the compressed meta-block at bit start; raises FormatError where a decoder would stop."""
    reader = BitReader(value, length, start)
    header = Header(start=start)
    header.last = bool(reader.read(1))
    if header.last and reader.read(1):
        raise FormatError("last meta-block is empty")
    nibbles = reader.read(2)
    if nibbles == 3:
        raise FormatError("metadata meta-block")
    nibbles += 4
    header.mlen = reader.read(4 * nibbles) + 1
    if nibbles > 4 and (header.mlen - 1) >> (4 * nibbles - 4) == 0:
        raise FormatError(f"MLEN {header.mlen} in {nibbles} nibbles, the last of them zero")
    if not header.last and reader.read(1):
        raise FormatError("uncompressed meta-block")

    for _ in CATEGORIES:
        types = read_count_code(reader)
        header.block_types.append(types)
        if types < 2:
            header.first_block_counts.append(None)
            continue
        read_prefix_code(reader, types + 2)
        count_code = read_prefix_code(reader, BLOCK_COUNT_ALPHABET)
        symbol = count_code.read_symbol(reader)
        bits, first = BLOCK_COUNT_CODES[symbol]
        header.first_block_counts.append(first + reader.read(bits))

    header.postfix = reader.read(2)
    header.direct = reader.read(4) << header.postfix
    header.context_modes = [reader.read(2) for _ in range(header.block_types[0])]

    for name, size in (("literal", 64 * header.block_types[0]), ("distance", 4 * header.block_types[2])):
        trees, values, rle_max, inverse_mtf = read_context_map(reader, name, size)
        header.rle_max.append(rle_max)
        header.inverse_mtf.append(inverse_mtf)
        if name == "literal":
            header.literal_trees, header.literal_map = trees, values
        else:
            header.distance_trees, header.distance_map = trees, values

    for _ in range(header.literal_trees):
        read_prefix_code(reader, LITERAL_ALPHABET)
    for _ in range(header.block_types[1]):
        read_prefix_code(reader, COMMAND_ALPHABET)
    for _ in range(header.distance_trees):
        read_prefix_code(reader, 16 + header.direct + (48 << header.postfix))
    header.end = reader.position
    return header


def read_window_bits(value, length):
    """WBITS of RFC 7932, section 9.1, and the bit after it."""
    reader = BitReader(value, length)
    if not reader.read(1):
        return 16, 1
    bits = reader.read(3)
    if bits:
        return 17 + bits, 4
    bits = reader.read(3)
    if bits == 1:
        raise FormatError("large-window stream")
    return (8 + bits if bits else 17), 7


def meta_blocks(words):
    """Bits of each meta-block that the block wrote, from its output words (tlast in bit 71)."""
    blocks = []
    value = 0
    length = 0
    for word in words:
        valid = (word >> 64) & 0x7F
        value |= (word & ((1 << valid) - 1)) << length
        length += valid
        if word >> 71:
            blocks.append((value, length))
            value = 0
            length = 0
    if length:
        raise FormatError("output words end without tlast")
    return blocks


def main(argv=None):
    parser = argparse.ArgumentParser(description="read the header of every meta-block of a case's output file")
    parser.add_argument("cases", nargs="+")
    parser.add_argument("--dir", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "cases"))
    args = parser.parse_args(argv)
    failures = 0
    for name in args.cases:
        with open(os.path.join(args.dir, f"{name}.out.hex")) as handle:
            words = [int(line, 16) for line in handle if line.strip() and not line.startswith("//")]
        for index, (value, length) in enumerate(meta_blocks(words)):
            try:
                header = read_header(value, length)
            except FormatError as error:
                failures += 1
                print(f"{name} meta-block {index}: FAIL {error}")
                continue
            print(f"{name} meta-block {index}: NBLTYPES {header.block_types} NTREESL {header.literal_trees} "
                  f"NTREESD {header.distance_trees} header bits {header.end}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
