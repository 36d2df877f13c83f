"""Input entry fields, 39 bits each, and the transfer word with tlast in bit 39."""

from dataclasses import dataclass

LITERAL = "L"
COMMAND_A = "A"
COMMAND_B = "B"

ENTRY_MASK = (1 << 39) - 1
TLAST = 1 << 39


@dataclass(frozen=True)
class Entry:
    kind: str
    symbol: int = 0
    context: int = 0
    insert_extra: int = 0
    copy_extra: int = 0
    final: bool = False
    extra: int = 0


def literal(byte, context):
    return (context << 8) | byte


def command_a(symbol, insert_extra=0, copy_extra=0, final=False):
    return (1 << 38) | (int(final) << 32) | (copy_extra << 22) | (insert_extra << 10) | symbol


def command_b(symbol, extra=0):
    return (3 << 37) | (extra << 6) | symbol


def decode(word):
    word &= ENTRY_MASK
    if not word >> 38:
        return Entry(LITERAL, symbol=word & 0xFF, context=(word >> 8) & 0x3F)
    if not (word >> 37) & 1:
        return Entry(COMMAND_A, symbol=word & 0x3FF, insert_extra=(word >> 10) & 0xFFF,
                     copy_extra=(word >> 22) & 0x3FF, final=bool((word >> 32) & 1))
    return Entry(COMMAND_B, symbol=word & 0x3F, extra=(word >> 6) & 0xFFFFFF)


def transfers(words):
    """Turn one meta-block's entry words into transfers, tlast on the last."""
    return [word | (TLAST if index == len(words) - 1 else 0) for index, word in enumerate(words)]
