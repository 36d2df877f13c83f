"""Reference model checks: RFC 7932 details, decoding by the reference decoder, and the vector files."""

import math
import os
import random
import sys

import brotli
import pytest

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, ".."))
sys.path.insert(0, os.path.join(HERE, "cases"))
sys.path.insert(0, HERE)

import gen_cases  # noqa: E402
import header_reader  # noqa: E402
from model import entries, rfc7932 as rfc  # noqa: E402
from model.bshe_model import (COMMANDS, LITERALS, Config, MetaBlockEncoder, Tree, bit_cost, encode,  # noqa: E402
                              encode_stream, flog2, read_case, read_hex, word_bits)
from model.commands import Serializer, brotli_stream, plan_meta_blocks  # noqa: E402

CASES = os.path.join(HERE, "cases")
GROUPS = {name: gen_cases.build(name) for name in gen_cases.CASE_NAMES}


def decode_blocks(blocks, lanes):
    words, errors = encode_stream(blocks, lanes)
    value, length = word_bits(words)
    return brotli.decompress(brotli_stream(value, length)), errors


def check_headers(blocks, lanes):
    """Read back the header of every meta-block and check it against the meta-block's own facts."""
    headers = []
    for transfers, config in blocks:
        encoder = MetaBlockEncoder(transfers, config, lanes)
        words, _ = encoder.run()
        if not words:
            continue
        (value, length), = header_reader.meta_blocks(words)
        header = header_reader.read_header(value, length)
        assert header.end == encoder.header_bits
        assert header.mlen == encoder.mlen and not header.last
        assert (header.postfix, header.direct) == (0, 0)
        assert header.context_modes == [config.context_mode] * header.block_types[0]
        assert header.block_types[2] == 1 and header.distance_trees == 1

        # the map keeps contexts apart exactly where CONTEXT_MAP does, within each type
        for start in range(0, len(header.literal_map), 64):
            trees = header.literal_map[start:start + 64]
            for context in range(64):
                assert (trees[context] == trees[0]) == (config.tree_of(context) == config.tree_of(0))
        headers.append(header)
    return headers


def decodable(names):
    return [pytest.param(group, id=f"{name}: {group.name}")
            for name in names for group in GROUPS[name] if group.data is not None]


# cost unit
def test_flog2_fraction_table():
    for f in range(16):
        assert flog2(16 + f) - 64 == round(16 * math.log2(1 + f / 16))


def test_flog2_close_to_log2():
    for x in range(1, 4096):
        assert -2 < flog2(x) - 16 * math.log2(x) <= 0.5


def test_bit_cost_cases():
    assert bit_cost(0, 0) == 255
    assert bit_cost(0, 2048) == 176 + 32
    assert bit_cost(2048, 2048) == 0
    assert bit_cost(1, 2048) == 176
    assert max(bit_cost(c, t) for t in range(1, 2049) for c in range(0, t + 1, 37)) <= 255


# code tables
def test_length_codes_round_trip():
    for length in range(0, 2048):
        code, extra = rfc.insert_code(length)
        assert rfc.INSERT_CODES[code][1] + extra == length and extra < 1 << rfc.INSERT_CODES[code][0]
    for length in range(2, 2118):
        code, extra = rfc.copy_code(length)
        assert rfc.COPY_CODES[code][1] + extra == length and extra < 1 << rfc.COPY_CODES[code][0]
    for length in range(1, 2049):
        code, extra = rfc.block_length_code(length)
        assert rfc.BLOCK_LENGTH_CODES[code][1] + extra == length and extra < 1 << rfc.BLOCK_LENGTH_CODES[code][0]


def test_command_symbols_round_trip():
    seen = set()
    for insert in range(24):
        for copy in range(24):
            symbol = rfc.command_symbol(insert, copy, False)
            assert rfc.split_command_symbol(symbol) == (insert, copy, False)
            seen.add(symbol)
            if insert < 8 and copy < 16:
                implicit = rfc.command_symbol(insert, copy, True)
                assert rfc.split_command_symbol(implicit) == (insert, copy, True)
                seen.add(implicit)
    assert seen == set(range(704))


def test_distance_symbols_round_trip():
    for distance in range(1, 1 << 16):
        symbol, extra = rfc.distance_symbol(distance)
        assert 16 <= symbol < 64 and extra < 1 << rfc.distance_extra_bits(symbol)
        assert rfc.explicit_distance(symbol, extra) == distance


def test_entry_fields_round_trip():
    entry = entries.decode(entries.command_a(700, 0xABC, 0x3FF, True))
    fields = (entry.kind, entry.symbol, entry.insert_extra, entry.copy_extra, entry.final)
    assert fields == ("A", 700, 0xABC, 0x3FF, True)
    entry = entries.decode(entries.command_b(63, 0xFFFFFF))
    assert (entry.kind, entry.symbol, entry.extra) == ("B", 63, 0xFFFFFF)
    entry = entries.decode(entries.literal(0xE9, 63) | (1 << 37))
    assert (entry.kind, entry.symbol, entry.context) == ("L", 0xE9, 63)


def test_config_hex_round_trip():
    config = Config(0x123, 0x456, 0x0123_4567_89AB_CDEF, 3)
    line = config.hex_line()
    assert line == "00000003" "01234567" "89abcdef" "00000456" "00000123"
    assert Config.from_hex_line(line) == config


# trees
def kraft(lengths):
    return sum(2.0 ** -length for length in lengths if length)


@pytest.mark.parametrize("seed", range(40))
def test_trees_complete_and_short(seed):
    generator = random.Random(seed)
    alphabet = generator.choice((26, 64, 256, 704))
    histogram = [0] * alphabet
    for _ in range(generator.randrange(2, 2049)):
        histogram[min(alphabet - 1, int(generator.expovariate(generator.choice((0.02, 0.2, 1)))))] += 1
    tree = Tree.from_histogram("t", histogram)
    if sum(1 for count in histogram if count) < 2:
        assert tree.simple_symbol is not None
        return
    assert kraft(tree.lengths) == 1.0
    assert max(tree.lengths) <= 12
    assert all((length > 0) == (count > 0) for length, count in zip(tree.lengths, histogram))
    code_lengths, _, single = tree.code_length_code()
    assert max(code_lengths) <= 5
    assert single or kraft(code_lengths) == 1.0


def test_canonical_codes_prefix_free():
    tree = Tree.from_histogram("t", [5, 1, 1, 9, 0, 3, 2, 2])
    codes = [(format(rfc_code, f"0{length}b")[::-1], symbol) for symbol, (rfc_code, length)
             in enumerate(zip(tree.codes, tree.lengths)) if length]
    for code, symbol in codes:
        assert not any(other.startswith(code) for other, other_symbol in codes if other_symbol != symbol)


# decoding by the reference decoder
@pytest.mark.parametrize("group", decodable(gen_cases.CASE_NAMES))
def test_case_decodes(group):
    data, errors = decode_blocks(group.blocks, gen_cases.LANES)
    assert data == group.data
    assert errors == group.errors


# meta-block headers read back, RFC 7932 sections 7.3 and 9.2
@pytest.mark.parametrize("name", gen_cases.CASE_NAMES)
def test_case_headers(name):
    for group in GROUPS[name]:
        check_headers(group.blocks, gen_cases.LANES)


@pytest.mark.parametrize("lanes", [4, 12])
def test_uniform_map_headers_at_lane_limits(lanes):
    for group in GROUPS["uniform_map"]:
        check_headers(group.blocks, lanes)


def test_uniform_map_case():
    blocks = [block for group in GROUPS["uniform_map"] for block in group.blocks]
    headers = check_headers(blocks, gen_cases.LANES)
    maps = [config.context_map for _, config in blocks]
    assert blocks[0][1] == Config() and maps[1] == (1 << 64) - 1
    assert set(maps) == {0, (1 << 64) - 1}
    assert all(header.literal_trees == header.block_types[0] for header in headers)
    several = {context_map for header, context_map in zip(headers, maps) if header.block_types[0] >= 3}
    assert several == {0, (1 << 64) - 1}


def header_bits(fields):
    value = 0
    length = 0
    for field, bits in fields:
        value |= field << length
        length += bits
    return value, length


def small_header(map_entries):
    """Header of one literal type with NTREESL = 2, in which every tree is a simple code."""
    # ISLAST to CMODE, MLEN 3
    fields = [(0, 1), (0, 2), (2, 16), (0, 1), (0, 1), (0, 1), (0, 1), (0, 2), (0, 4), (0, 2)]

    # NTREESL, RLEMAX, the map's tree of symbols 0 and 1, the map, IMTF and NTREESD
    fields += [(1, 1), (0, 3), (0, 1), (1, 2), (1, 2), (0, 1), (1, 1)]
    fields += [(entry, 1) for entry in map_entries] + [(0, 1), (0, 1)]

    # two literal trees, the command tree and the distance tree
    fields += [(1, 2), (0, 2), (0x61, 8)] * 2 + [(1, 2), (0, 2), (24, 10), (1, 2), (0, 2), (0, 6)]
    return header_bits(fields)


# a check that is seen to fail on a bad input
@pytest.mark.parametrize("tree", [0, 1])
def test_header_reader_rejects_a_uniform_map(tree):
    value, length = small_header([tree] * 64)
    with pytest.raises(header_reader.FormatError, match=r"not the interval \[0\.\.1\]"):
        header_reader.read_header(value, length)


def test_header_reader_reads_a_small_header():
    entries_written = [context % 2 for context in range(64)]
    value, length = small_header(entries_written)
    header = header_reader.read_header(value, length)
    assert (header.mlen, header.block_types, header.literal_trees, header.end) == (3, [1, 1, 1], 2, length)
    assert header.literal_map == entries_written


def test_header_reader_reads_reference_encoder_streams():
    seen = set()
    for quality in (2, 5, 9, 11):
        for size in (3000, 60000):
            data = gen_cases.web_text(1400 + size, size)
            stream = brotli.compress(data, quality=quality, lgwin=18)
            value = int.from_bytes(stream, "little")
            _, start = header_reader.read_window_bits(value, 8 * len(stream))
            header = header_reader.read_header(value, 8 * len(stream), start)
            assert header.mlen <= len(data)
            if header.literal_trees > 1:
                seen.add("literal map")
            if header.distance_trees > 1:
                seen.add("distance map")
            if any(header.rle_max):
                seen.add("run lengths")
            if any(header.inverse_mtf):
                seen.add("inverse move to front")
    assert seen == {"literal map", "distance map", "run lengths", "inverse move to front"}


@pytest.mark.parametrize("lanes", [4, 12])
@pytest.mark.parametrize("group", decodable(["review", "malformed"]))
def test_review_decodes_at_lane_limits(group, lanes):
    data, errors = decode_blocks(group.blocks, lanes)
    assert data == group.data
    assert errors == group.errors


@pytest.mark.parametrize("lanes", [4, 8, 12])
def test_switch_cost_zero(lanes):
    group = next(group for group in GROUPS["review"] if group.name.startswith("R6"))
    data, _ = decode_blocks(group.blocks, lanes)
    assert data == group.data
    transfers, config = group.blocks[0]
    encoder = MetaBlockEncoder(transfers, config, lanes)
    encoder.run()
    assert len(encoder.records[LITERALS]) > 100
    assert len(encoder.numbering[LITERALS]) >= min(lanes, 4)


def test_first_block_outside_lane0():
    group = next(group for group in GROUPS["review"] if group.name.startswith("R3"))
    assert group.lanes_property(group)


def test_tree_sizes_are_covered():
    seen = set()
    for group in GROUPS["review"]:
        if not group.name.startswith("R2"):
            continue
        for transfers, config in group.blocks:
            encoder = MetaBlockEncoder(transfers, config, gen_cases.LANES)
            encoder.run()
            trees = [encoder.literal_trees[(lane, slot)] for lane in encoder.lane_of_number[LITERALS]
                     for slot in config.literal_slots()]
            trees += list(encoder.command_trees.values())
            trees.append(encoder.distance_tree)
            for tree in trees:
                seen.add((tree.name.split(" ")[0], min(tree.used, 2)))
                if tree.simple_symbol is None and tree.code_length_code()[2]:
                    seen.add(("one code-length symbol", tree.name.split(" ")[0]))
    for kind in ("literal", "command", "distance"):
        for used in (0, 1, 2):
            if (kind, used) != ("command", 0):
                assert (kind, used) in seen
    assert ("one code-length symbol", "literal") in seen


def test_equal_distance_symbols_back_to_back():
    group = next(group for group in GROUPS["review"] if group.name.startswith("R10"))
    words = [entries.decode(word) for word in group.blocks[0][0]]
    distances = [(index, entry.symbol) for index, entry in enumerate(words) if entry.kind == "B"]
    pairs = sum(1 for (first, a), (second, b) in zip(distances, distances[1:]) if second == first + 2 and a == b)
    assert pairs >= 20


def test_short_meta_blocks_after_long():
    sizes = [len(group.blocks[1][0]) for group in GROUPS["short_after_long"]]
    assert sizes == [1, 2, 100, 170, 255, 256]
    assert all(len(group.blocks[0][0]) == 2048 for group in GROUPS["short_after_long"])


def test_every_context_mode_decodes():
    modes = {config.context_mode for group in GROUPS["modes"] for _, config in group.blocks}
    assert modes == {0, 1, 2, 3}


def test_workload_is_full():
    group = GROUPS["workload"][0]
    assert len(group.blocks) >= 4 and all(len(transfers) == 2048 for transfers, _ in group.blocks)


@pytest.mark.parametrize("seed", range(12))
def test_random_streams_decode(seed):
    generator = random.Random(seed)
    data = gen_cases.web_text(9000 + seed, 30000)
    if seed % 3 == 0:
        data = bytes(generator.getrandbits(8) for _ in range(3000)) + data
    budgets = [generator.choice((2048, generator.randrange(3, 2049), generator.randrange(3, 200))) for _ in range(4)]
    lanes = 4 + seed % 9
    plans, end = plan_meta_blocks(data, budgets)
    serializer = Serializer(seed, generator.random(), generator.random())
    blocks = []
    for commands in plans:
        context_map = generator.choice((0, (1 << 64) - 1, generator.getrandbits(64)))
        config = Config(generator.randrange(4096) if seed % 2 else generator.choice((0, 1, 4095)),
                        generator.randrange(4096), context_map, generator.randrange(4))
        blocks.append((entries.transfers(serializer.meta_block(commands, config.context_mode)), config))
    decoded, errors = decode_blocks(blocks, lanes)
    assert decoded == data[:end]
    assert errors == [0] * len(blocks)
    check_headers(blocks, lanes)


# malformed input
def test_malformed_rules():
    config = Config()
    block = [entries.command_a(rfc.command_symbol(2, 2, False), 0, 0), entries.command_b(20, 3),
             entries.literal(65, 1), entries.literal(66, 2)]
    _, error = encode(entries.transfers(block), config)
    assert error == 0

    cut = MetaBlockEncoder(entries.transfers(block + [entries.command_a(5)]), config)
    assert cut.run()[1] == 1 and len(cut.entries) == 4

    flagged = list(block)
    flagged[0] |= 1 << 32
    encoder = MetaBlockEncoder(entries.transfers(flagged + block), config)
    assert encoder.run()[1] == 1 and encoder.final_index is None and encoder.explicit[1]

    final = MetaBlockEncoder(entries.transfers(block + flagged), config)
    assert final.run()[1] == 0 and final.final_index == 4 and not final.explicit[5]
    assert final.mlen == 2 + 4 + 2

    lone = MetaBlockEncoder(entries.transfers([entries.command_a(200)]), config)
    assert lone.run() == ([], 1)

    long_block = block * 600
    over = MetaBlockEncoder(entries.transfers(long_block), config)
    assert over.run()[1] == 1 and len(over.entries) == 2048


# a check that is seen to fail on a bad input
def test_decoder_check_rejects_a_flipped_bit():
    group = GROUPS["smoke"][0]
    words, _ = encode_stream(group.blocks, gen_cases.LANES)
    value, length = word_bits(words)
    failures = 0
    for bit in range(0, length, 7):
        try:
            failures += brotli.decompress(brotli_stream(value ^ (1 << bit), length)) != group.data
        except brotli.error:
            failures += 1
    assert failures > 0.75 * len(range(0, length, 7))


# vector files
@pytest.mark.parametrize("name", gen_cases.CASE_NAMES)
def test_vector_files_are_current(name):
    files = gen_cases.render(GROUPS[name])
    for suffix, lines in files.items():
        with open(os.path.join(CASES, f"{name}.{suffix}.hex")) as handle:
            assert handle.read() == gen_cases.file_text(lines), f"{name}.{suffix}.hex is stale"


@pytest.mark.parametrize("name", ["smoke", "malformed"])
def test_vector_files_read_back(name):
    blocks = read_case(CASES, name)
    words, errors = encode_stream(blocks, gen_cases.LANES)
    assert words == read_hex(os.path.join(CASES, f"{name}.out.hex"))
    assert errors == read_hex(os.path.join(CASES, f"{name}.err.hex"))
    lengths = read_hex(os.path.join(CASES, f"{name}.len.hex"))
    assert lengths == [sum(len(transfers) for transfers, _ in blocks), len(blocks), len(words)]


def test_output_words_are_well_formed():
    for name in gen_cases.CASE_NAMES:
        words = read_hex(os.path.join(CASES, f"{name}.out.hex"))
        ends = 0
        for index, word in enumerate(words):
            valid = (word >> 64) & 0x7F
            last = word >> 71
            assert 1 <= valid <= 64
            assert valid == 64 or last
            assert (word & ((1 << 64) - 1)) >> valid == 0
            ends += last
        written = sum(1 for group in GROUPS[name] for transfers, config in group.blocks
                      if encode(transfers, config, gen_cases.LANES)[0])
        assert ends == written
        assert words[-1] >> 71


def test_command_category_numbering_starts_at_first_block():
    group = GROUPS["workload"][0]
    transfers, config = group.blocks[0]
    encoder = MetaBlockEncoder(transfers, config, gen_cases.LANES)
    encoder.run()
    for category in (LITERALS, COMMANDS):
        assert encoder.numbering[category][encoder.first_block[category][0]] == 0


def test_trace_command_line(capsys):
    from model.bshe_model import main
    assert main(["smoke", "--cases", CASES, "--trace", "--check"]) == 0
    text = capsys.readouterr().out
    for section in ("== seed", "== pass 1 forward", "== pass 2 reverse: switch memory", "== renumber",
                    "== trees", "== header", "== data", "matches the output file"):
        assert section in text
