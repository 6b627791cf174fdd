# ---------------------------------------------------------------------------
# stream.py  Beat packing of the input and output streams
# ---------------------------------------------------------------------------

from typing import NamedTuple, Optional

from model.fixed import WORD_ESTIMATES, to_signed, to_unsigned

SUBCARRIERS = 48
GROUPS      = SUBCARRIERS // WORD_ESTIMATES
ANTENNAS    = 16
SYMBOLS     = 2

KIND_ESTIMATE = 0
KIND_SLOT     = 1


class Beat(NamedTuple):
    tdata: Optional[int]    # None where the value rests on unknown memory words
    tuser: int
    tlast: bool


class InputTag(NamedTuple):
    subcarrier: int
    symbol:     int
    slot:       int
    antenna:    int


class OutputTag(NamedTuple):
    kind:       int
    window:     int
    antenna:    int
    subcarrier: int
    slot:       int
    error:      bool


class SlotInformation(NamedTuple):
    phase:        int
    step:         int
    rho:          int
    window_start: bool

# ---------------------------------------------------------------------------
# Estimates in tdata
# ---------------------------------------------------------------------------


def pack_estimates(estimates):
    """Four (I, Q) pairs, estimate i at tdata[32i+31:32i]"""
    word = 0
    for lane, (real, imag) in enumerate(estimates):
        field = to_unsigned(int(real), 16) | to_unsigned(int(imag), 16) << 16
        word |= field << (32 * lane)
    return word


def unpack_estimates(word):
    return [
        (to_signed(word >> (32 * lane), 16), to_signed(word >> (32 * lane + 16), 16))
        for lane in range(WORD_ESTIMATES)
    ]

# ---------------------------------------------------------------------------
# tuser fields
# ---------------------------------------------------------------------------


def input_tuser(subcarrier, symbol, slot, antenna):
    return (
        (subcarrier & 0x3F)
        | (symbol & 0x1) << 6
        | (slot & 0x3) << 7
        | (antenna & 0xF) << 9
    )


def decode_input_tuser(tuser):
    return InputTag(
        subcarrier=tuser & 0x3F,
        symbol=tuser >> 6 & 0x1,
        slot=tuser >> 7 & 0x3,
        antenna=tuser >> 9 & 0xF,
    )


def output_tuser(kind, window=0, antenna=0, subcarrier=0, slot=0, error=False):
    return (
        (kind & 0x1)
        | (window & 0x3) << 1
        | (antenna & 0xF) << 3
        | (subcarrier & 0x3F) << 7
        | (slot & 0x3) << 13
        | int(bool(error)) << 15
    )


def decode_output_tuser(tuser):
    return OutputTag(
        kind=tuser & 0x1,
        window=tuser >> 1 & 0x3,
        antenna=tuser >> 3 & 0xF,
        subcarrier=tuser >> 7 & 0x3F,
        slot=tuser >> 13 & 0x3,
        error=bool(tuser >> 15 & 0x1),
    )

# ---------------------------------------------------------------------------
# Slot information beats
# ---------------------------------------------------------------------------


def pack_slot_information(phase, step, rho, window_start):
    return (
        to_unsigned(phase, 32)
        | to_unsigned(step, 32) << 32
        | (rho & 0xFFFF) << 64
        | int(bool(window_start)) << 80
    )


def unpack_slot_information(word):
    return SlotInformation(
        phase=to_signed(word, 32),
        step=to_signed(word >> 32, 32),
        rho=word >> 64 & 0xFFFF,
        window_start=bool(word >> 80 & 0x1),
    )

# ---------------------------------------------------------------------------
# Input tiles
# ---------------------------------------------------------------------------

ORDERS = {
    "time":            ("slot", "symbol", "antenna", "group"),
    "antenna":         ("antenna", "slot", "symbol", "group"),
    "antenna_fastest": ("slot", "symbol", "group", "antenna"),
}


def tile_beats(estimates, order="time"):
    """Input beats of one tile, tlast on the last

    estimates: integer array indexed [antenna, slot, symbol, subcarrier,
    component], 16 x n x 2 x 48 x 2, component 0 = I, 1 = Q.
    """
    slots = len(estimates[0])
    sizes = {"antenna": ANTENNAS, "slot": slots, "symbol": SYMBOLS, "group": GROUPS}
    names = ORDERS[order]
    total = ANTENNAS * slots * SYMBOLS * GROUPS
    beats = []

    for index in range(total):
        position = {}
        for name in reversed(names):
            position[name] = index % sizes[name]
            index //= sizes[name]

        antenna = position["antenna"]
        slot = position["slot"]
        symbol = position["symbol"]
        first = WORD_ESTIMATES * position["group"]
        values = estimates[antenna][slot][symbol][first:first + WORD_ESTIMATES]
        beats.append(Beat(
            tdata=pack_estimates(values),
            tuser=input_tuser(first, symbol, slot, antenna),
            tlast=len(beats) == total - 1,
        ))

    return beats
