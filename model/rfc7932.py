"""Code tables of RFC 7932 that the encoder and the command generator share."""

# (extra bits, first value) per code, RFC 7932 section 5
INSERT_CODES = [
    (0, 0), (0, 1), (0, 2), (0, 3), (0, 4), (0, 5), (1, 6), (1, 8),
    (2, 10), (2, 14), (3, 18), (3, 26), (4, 34), (4, 50), (5, 66), (5, 98),
    (6, 130), (7, 194), (8, 322), (9, 578), (10, 1090), (12, 2114), (14, 6210), (24, 22594),
]

COPY_CODES = [
    (0, 2), (0, 3), (0, 4), (0, 5), (0, 6), (0, 7), (0, 8), (0, 9),
    (1, 10), (1, 12), (2, 14), (2, 18), (3, 22), (3, 30), (4, 38), (4, 54),
    (5, 70), (5, 102), (6, 134), (7, 198), (8, 326), (9, 582), (10, 1094), (24, 2118),
]

# RFC 7932 section 6
BLOCK_LENGTH_CODES = [
    (2, 1), (2, 5), (2, 9), (2, 13), (3, 17), (3, 25), (3, 33), (3, 41),
    (4, 49), (4, 65), (4, 81), (4, 97), (5, 113), (5, 145), (5, 177), (5, 209),
    (6, 241), (6, 305), (7, 369), (8, 497), (9, 753), (10, 1265), (11, 2289), (12, 4337),
    (13, 8433), (24, 16625),
]

# insert-and-copy cells above symbol 127, keyed by (insert code >> 3, copy code >> 3)
COMMAND_CELLS = {
    (0, 0): 128, (0, 1): 192, (1, 0): 256, (1, 1): 320, (0, 2): 384,
    (2, 0): 448, (1, 2): 512, (2, 1): 576, (2, 2): 640,
}
CELL_OF_BASE = {base: cell for cell, base in COMMAND_CELLS.items()}

COMMAND_ALPHABET = 704
LITERAL_ALPHABET = 256
DISTANCE_ALPHABET = 64
BLOCK_LENGTH_ALPHABET = 26

# code-length code, RFC 7932 section 3.5
CODE_LENGTH_ORDER = [1, 2, 3, 4, 0, 5, 17, 6, 16, 7, 8, 9, 10, 11, 12, 13, 14, 15]
CODE_LENGTH_FIXED = [(0, 2), (7, 4), (3, 3), (2, 2), (1, 2), (15, 4)]

# initial distance ring buffer, last distance first
INITIAL_DISTANCES = (4, 11, 15, 16)


def _find_code(table, value):
    for code in range(len(table) - 1, -1, -1):
        if value >= table[code][1]:
            return code
    raise ValueError(value)


def insert_code(length):
    code = _find_code(INSERT_CODES, length)
    return code, length - INSERT_CODES[code][1]


def copy_code(length):
    if length < 2:
        raise ValueError(length)
    code = _find_code(COPY_CODES, length)
    return code, length - COPY_CODES[code][1]


def block_length_code(length):
    if length < 1:
        raise ValueError(length)
    code = _find_code(BLOCK_LENGTH_CODES, length)
    return code, length - BLOCK_LENGTH_CODES[code][1]


def command_symbol(insert, copy, implicit_distance):
    low = ((insert & 7) << 3) | (copy & 7)
    if implicit_distance:
        if insert >= 8 or copy >= 16:
            raise ValueError("no implicit-distance symbol for these codes")
        return (64 if copy >= 8 else 0) | low
    return COMMAND_CELLS[(insert >> 3, copy >> 3)] | low


def split_command_symbol(symbol):
    """Return (insert code, copy code, implicit distance)."""
    if symbol < 128:
        return (symbol >> 3) & 7, (symbol & 7) | (8 if symbol >= 64 else 0), True
    row, column = CELL_OF_BASE[symbol & ~63]
    return (row << 3) | ((symbol >> 3) & 7), (column << 3) | (symbol & 7), False


def distance_extra_bits(symbol):
    if symbol < 16:
        return 0
    return 1 + ((symbol - 16) >> 1)


def distance_symbol(distance):
    """Explicit code (16 and up) of a distance, with NPOSTFIX = 0 and NDIRECT = 0."""
    value = distance + 3
    bits = value.bit_length() - 2
    prefix = (value >> bits) & 1
    symbol = 16 + 2 * (bits - 1) + prefix
    return symbol, value - ((2 + prefix) << bits)


def explicit_distance(symbol, extra):
    bits = distance_extra_bits(symbol)
    offset = ((2 + ((symbol - 16) & 1)) << bits) - 4
    return offset + extra + 1


def short_distance(symbol, ring):
    """Distance of a short code 0 to 15 given the ring, last distance first."""
    if symbol < 4:
        return ring[symbol]
    deltas = (-1, 1, -2, 2, -3, 3)
    if symbol < 10:
        return ring[0] + deltas[symbol - 4]
    return ring[1] + deltas[symbol - 10]


# literal context lookup tables, RFC 7932 section 7.1
_LUT0_LOW = [
    0, 0, 0, 0, 0, 0, 0, 0, 0, 4, 4, 0, 0, 4, 0, 0,
    0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0,
    8, 12, 16, 12, 12, 20, 12, 16, 24, 28, 12, 12, 32, 12, 36, 12,
    44, 44, 44, 44, 44, 44, 44, 44, 44, 44, 32, 32, 24, 40, 28, 12,
    12, 48, 52, 52, 52, 48, 52, 52, 52, 48, 52, 52, 52, 52, 52, 48,
    52, 52, 52, 52, 52, 48, 52, 52, 52, 52, 52, 24, 12, 28, 12, 12,
    12, 56, 60, 60, 60, 56, 60, 60, 60, 56, 60, 60, 60, 60, 60, 56,
    60, 60, 60, 60, 60, 56, 60, 60, 60, 60, 60, 24, 12, 28, 12, 0,
]
LUT0 = _LUT0_LOW + [0, 1] * 32 + [2, 3] * 32

_LUT1_LOW = [
    0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0,
    0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0,
    0, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1,
    2, 2, 2, 2, 2, 2, 2, 2, 2, 2, 1, 1, 1, 1, 1, 1,
    1, 2, 2, 2, 2, 2, 2, 2, 2, 2, 2, 2, 2, 2, 2, 2,
    2, 2, 2, 2, 2, 2, 2, 2, 2, 2, 2, 1, 1, 1, 1, 1,
    1, 3, 3, 3, 3, 3, 3, 3, 3, 3, 3, 3, 3, 3, 3, 3,
    3, 3, 3, 3, 3, 3, 3, 3, 3, 3, 3, 1, 1, 1, 1, 0,
]
LUT1 = _LUT1_LOW + [0] * 96 + [2] * 32

LUT2 = [0] + [1] * 15 + [2] * 48 + [3] * 64 + [4] * 64 + [5] * 48 + [6] * 15 + [7]

CONTEXT_MODES = ("LSB6", "MSB6", "UTF8", "SIGNED")


def literal_context(mode, previous, before_previous):
    if mode == 0:
        return previous & 0x3F
    if mode == 1:
        return previous >> 2
    if mode == 2:
        return LUT0[previous] | LUT1[before_previous]
    return (LUT2[previous] << 3) | LUT2[before_previous]
