"""Input entries from source bytes, as a match finder would send them, for the tests."""

import random
from dataclasses import dataclass

from . import entries as entry_words
from . import rfc7932 as rfc

MAX_INSERT = 2046
MAX_COPY = 2117
MIN_MATCH = 4
WINDOW_BITS = 22


@dataclass
class Command:
    literals: bytes
    copy: int = 0
    distance: int = 0
    final: bool = False
    # None picks freely; "explicit" forces a code of 16 or more, "last" code 0, "implicit" a symbol below 128
    distance_mode: str = None


class MatchFinder:
    def __init__(self, data, candidates=8):
        self.data = bytes(data)
        self.candidates = candidates
        self.table = {}
        self.inserted = 0

    def _insert_up_to(self, end):
        data = self.data
        while self.inserted < min(end, len(data) - 3):
            key = data[self.inserted:self.inserted + 4]
            chain = self.table.setdefault(key, [])
            chain.append(self.inserted)
            if len(chain) > self.candidates:
                del chain[0]
            self.inserted += 1

    def longest(self, position):
        data = self.data
        if position + MIN_MATCH > len(data):
            return 0, 0
        self._insert_up_to(position)
        limit = min(MAX_COPY, len(data) - position)
        best_length = 0
        best_distance = 0
        for start in reversed(self.table.get(data[position:position + 4], ())):
            distance = position - start
            if distance > (1 << WINDOW_BITS) - 16:
                continue
            length = 4
            while length < limit and data[start + length] == data[position + length]:
                length += 1
            if length > best_length:
                best_length = length
                best_distance = distance
        return best_length, best_distance

    def scan(self, position, max_run):
        """Literal run from position up to the next match: (run, copy, distance), copy 0 if none."""
        run = 0
        while True:
            length, distance = self.longest(position + run)
            if length:
                return run, length, distance
            if run >= max_run or position + run >= len(self.data):
                return min(run, len(self.data) - position), 0, 0
            run += 1


def plan_meta_blocks(data, budgets, start=0, finder=None):
    """Cut data from start into commands, one list per entry budget. Returns the lists and the end."""
    finder = finder or MatchFinder(data)
    position = start
    blocks = []
    for budget in budgets:
        if position >= len(data):
            break
        commands = []
        used = 0
        while used + 2 <= budget and position < len(data):
            max_run = min(budget - used - 2, MAX_INSERT)
            run, copy, distance = finder.scan(position, max_run)
            if copy == 0:
                if run:
                    commands.append(Command(data[position:position + run], final=True))
                    used += 2 + run
                    position += run
                break
            used += 2 + run

            # Two or one spare entries cannot hold a command, so we move them into this insert.
            spare = budget - used
            if spare in (1, 2) and copy - spare >= 2 and run + spare <= MAX_INSERT:
                run += spare
                copy -= spare
                used += spare
            commands.append(Command(data[position:position + run], copy, distance))
            position += run + copy
        if commands:
            blocks.append(commands)
    return blocks, position


class Serializer:
    """Turns commands into input entries, keeping the decoder's history and distance ring across meta-blocks."""

    def __init__(self, seed=1, implicit=0.5, short=0.5):
        self.random = random.Random(seed)
        self.implicit = implicit
        self.short = short
        self.history = bytearray()
        self.ring = list(rfc.INITIAL_DISTANCES)

    def _distance_coding(self, command, insert, copy):
        ring = self.ring
        distance = command.distance
        implicit_ok = distance == ring[0] and insert < 8 and copy < 16
        shorts = [code for code in range(16) if rfc.short_distance(code, ring) == distance]
        mode = command.distance_mode
        if mode is None:
            if implicit_ok and self.random.random() < self.implicit:
                mode = "implicit"
            elif shorts and self.random.random() < self.short:
                mode = "short"
            else:
                mode = "explicit"
        if mode == "implicit":
            if not implicit_ok:
                raise ValueError("implicit distance not possible")
            return True, 0, 0
        if mode == "last":
            if distance != ring[0]:
                raise ValueError("distance is not the last one")
            return False, 0, 0
        if mode == "short":
            return False, self.random.choice(shorts), 0
        symbol, extra = rfc.distance_symbol(distance)
        return False, symbol, extra

    def meta_block(self, commands, context_mode):
        words = []
        for command in commands:
            insert, insert_extra = rfc.insert_code(len(command.literals))
            if command.final:
                mode = command.distance_mode
                if mode is None:
                    mode = "implicit" if insert < 8 and self.random.random() < 0.5 else "explicit"
                implicit = mode == "implicit"
                copy = self.random.randrange(16 if implicit else 23)
                copy_extra = self.random.getrandbits(rfc.COPY_CODES[copy][0]) if rfc.COPY_CODES[copy][0] else 0
                symbol = rfc.command_symbol(insert, copy, implicit)
                if implicit:
                    distance_symbol, distance_extra = 0, 0
                else:
                    distance_symbol = self.random.randrange(64)
                    distance_extra = self.random.getrandbits(24)
            else:
                copy, copy_extra = rfc.copy_code(command.copy)
                implicit, distance_symbol, distance_extra = self._distance_coding(command, insert, copy)
                symbol = rfc.command_symbol(insert, copy, implicit)
            words.append(entry_words.command_a(symbol, insert_extra, copy_extra, command.final))
            words.append(entry_words.command_b(distance_symbol, distance_extra))

            for byte in command.literals:
                previous = self.history[-1] if self.history else 0
                before = self.history[-2] if len(self.history) > 1 else 0
                words.append(entry_words.literal(byte, rfc.literal_context(context_mode, previous, before)))
                self.history.append(byte)

            if command.final:
                continue
            if command.distance > len(self.history) or command.distance < 1:
                raise ValueError(f"distance {command.distance} reaches before the stream")
            for _ in range(command.copy):
                self.history.append(self.history[-command.distance])
            if implicit or distance_symbol == 0:
                continue
            self.ring = [command.distance] + self.ring[:3]
        return words


def stream_header(window_bits=WINDOW_BITS):
    """WBITS field of RFC 7932 section 9.1 as (value, bit count), for 17 to 24."""
    return 1 | ((window_bits - 17) << 1), 4


def brotli_stream(bits, bit_count, window_bits=WINDOW_BITS):
    """Wrap joined meta-blocks in a stream: WBITS, the meta-blocks, ISLAST and ISLASTEMPTY, padding."""
    header, header_bits = stream_header(window_bits)
    value = header | (bits << header_bits) | (3 << (header_bits + bit_count))
    length = header_bits + bit_count + 2
    return value.to_bytes((length + 7) // 8, "little")


def add_ignored_bits(words, seed):
    """Fill every bit that the block must ignore with random values, as a careless match finder might."""
    generator = random.Random(seed)
    out = []
    for word in words:
        entry = entry_words.decode(word)
        if entry.kind == entry_words.LITERAL:
            word |= generator.getrandbits(24) << 14
        elif entry.kind == entry_words.COMMAND_A:
            insert, copy, _ = rfc.split_command_symbol(entry.symbol)
            insert_bits = rfc.INSERT_CODES[insert][0]
            copy_bits = rfc.COPY_CODES[copy][0]
            word |= (generator.getrandbits(12) >> insert_bits << insert_bits) << 10
            word |= (generator.getrandbits(10) >> copy_bits << copy_bits) << 22
            word |= generator.getrandbits(4) << 33
        else:
            bits = rfc.distance_extra_bits(entry.symbol)
            word |= (generator.getrandbits(24) >> bits << bits) << 6
            word |= generator.getrandbits(7) << 30
        out.append(word)
    return out
