# ---------------------------------------------------------------------------
# jce.py  Block model over a sequence of tiles
# ---------------------------------------------------------------------------

from typing import NamedTuple, Optional

import numpy as np

from model.combiner import Combiner
from model.correlator import Correlator
from model.fixed import WORD_ESTIMATES
from model.registers import ERROR_BEAT_COUNT, ERROR_SUBCARRIER
from model.smoother import band_known, emission_order, smooth_band
from model.stream import (
    ANTENNAS, GROUPS, KIND_ESTIMATE, KIND_SLOT, SUBCARRIERS, SYMBOLS, Beat,
    decode_input_tuser, output_tuser, pack_estimates, pack_slot_information,
    unpack_estimates,
)
from model.tracker import track

MEMORY_WORDS   = 256
PAIRS          = ANTENNAS // 2
BEATS_PER_SLOT = ANTENNAS * SYMBOLS * GROUPS


class TileResult(NamedTuple):
    beats:   Optional[list]     # None when the tracker input rests on unknown words
    half:    int
    slots:   int
    error:   int                # ERROR register bits raised by the tile
    windows: Optional[list]     # (first slot, length) of each window
    track:   Optional[dict]     # tracker outputs


def word_address(half, slot, symbol, group):
    return half << 7 | slot << 5 | symbol << 4 | group


def windows_of(window_start):
    starts = [slot for slot, opens in enumerate(window_start) if opens]
    ends = starts[1:] + [len(window_start)]
    return [(start, end - start) for start, end in zip(starts, ends)]

# ---------------------------------------------------------------------------
# Read orders
# ---------------------------------------------------------------------------


def correlation_reads(slots):
    """(antenna, pair_select, slot, symbol, group) in issue order"""
    for pair in range(PAIRS):
        for symbol in range(SYMBOLS):
            for group in range(GROUPS):
                for slot in range(slots):
                    for select, antenna in enumerate((pair, pair + 8)):
                        yield antenna, select, slot, symbol, group


def combining_reads(windows):
    """(window, antenna, pair_select, slot, symbol, group, first, last, length)"""
    for window, (start, length) in enumerate(windows):
        for pair in range(PAIRS):
            for group in range(GROUPS):
                for symbol in range(SYMBOLS):
                    for slot in range(start, start + length):
                        first = symbol == 0 and slot == start
                        last = symbol == SYMBOLS - 1 and slot == start + length - 1
                        for select, antenna in enumerate((pair, pair + 8)):
                            yield (window, antenna, select, slot, symbol, group,
                                   first, last, length)

# ---------------------------------------------------------------------------
# Block
# ---------------------------------------------------------------------------


class Block:
    """Tile memory contents and half alternation across tiles

    Memory words are 128-bit ints, or None while unknown (after a reset).
    """

    def __init__(self):
        self.reset()

    def reset(self):
        self.memory = [[None] * MEMORY_WORDS for _ in range(ANTENNAS)]
        self.half = 0

    def ingest(self, beats):
        """Writes one tile into the fill half; returns (slots, error bits)"""
        highest = 0
        error = 0

        for beat in beats:
            tag = decode_input_tuser(beat[1])
            if tag.subcarrier % WORD_ESTIMATES or tag.subcarrier >= SUBCARRIERS:
                error |= ERROR_SUBCARRIER
            address = word_address(self.half, tag.slot, tag.symbol, tag.subcarrier // WORD_ESTIMATES)
            self.memory[tag.antenna][address] = beat[0]
            highest = max(highest, tag.slot)

        slots = highest + 1
        if len(beats) != BEATS_PER_SLOT * slots:
            error |= ERROR_BEAT_COUNT
        return slots, error

    def read(self, half, antenna, slot, symbol, group):
        word = self.memory[antenna][word_address(half, slot, symbol, group)]
        return None if word is None else unpack_estimates(word)

    def process(self, beats, settings):
        """Output beats of one tile, in stream order"""
        half = self.half
        slots, error = self.ingest(beats)
        self.half ^= 1

        # Correlation pass
        correlator = Correlator()
        for antenna, select, slot, symbol, group in correlation_reads(slots):
            lanes = self.read(half, antenna, slot, symbol, group)
            if lanes is None:
                return TileResult(None, half, slots, error, None, None)
            correlator.word(lanes, slot, select)

        tracked = track(correlator.corr, correlator.power, slots, settings)
        windows = windows_of(tracked["window_start"])

        # Combining pass
        combiner = Combiner(tracked["cos"], tracked["sin"])
        bands = np.zeros((len(windows), ANTENNAS, SUBCARRIERS, 2), dtype=np.int64)
        known = np.ones((len(windows), ANTENNAS, SUBCARRIERS), dtype=bool)
        for window, antenna, select, slot, symbol, group, first, last, length in (
            combining_reads(windows)
        ):
            lanes = self.read(half, antenna, slot, symbol, group)
            span = slice(WORD_ESTIMATES * group, WORD_ESTIMATES * (group + 1))
            if lanes is None:
                lanes = [(0, 0)] * WORD_ESTIMATES
                known[window, antenna, span] = False
            joint = combiner.word(lanes, slot, select, first, last, length)
            if joint is not None:
                bands[window, antenna, span] = joint

        # Smoother and output
        flag = error != 0
        output = []
        for window in range(len(windows)):
            for pair in range(PAIRS):
                smoothed = {}
                for antenna in (pair, pair + 8):
                    band = bands[window, antenna]
                    values = [smooth_band(band[:, part], settings.coefficients) for part in (0, 1)]
                    smoothed[antenna] = (np.stack(values, axis=1), band_known(known[window, antenna]))

                for antenna, group in emission_order(pair):
                    values, valid = smoothed[antenna]
                    span = slice(WORD_ESTIMATES * group, WORD_ESTIMATES * (group + 1))
                    tdata = pack_estimates(values[span]) if valid[span].all() else None
                    tuser = output_tuser(KIND_ESTIMATE, window, antenna, WORD_ESTIMATES * group, 0, flag)
                    output.append(Beat(tdata, tuser, False))

        for slot in range(slots):
            tdata = pack_slot_information(
                tracked["phase"][slot], tracked["step"][slot],
                tracked["rho"][slot], tracked["window_start"][slot],
            )
            tuser = output_tuser(KIND_SLOT, slot=slot, error=flag)
            output.append(Beat(tdata, tuser, slot == slots - 1))

        return TileResult(output, half, slots, error, windows, tracked)


def run(tiles, settings):
    """Results of a list of tiles after a reset, one settings object per tile"""
    block = Block()
    return [block.process(beats, tile_settings) for beats, tile_settings in zip(tiles, settings)]
