# ---------------------------------------------------------------------------
# vectors.py  Top unit test tiles and outputs from the model
# ---------------------------------------------------------------------------

import dataclasses
import os
import sys

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", "..", ".."))

sys.path.insert(0, ROOT)

from model.jce import Block                                     # noqa: E402
from model.registers import Settings                            # noqa: E402
from model.stream import (                                      # noqa: E402
    ANTENNAS, SUBCARRIERS, SYMBOLS, Beat, decode_input_tuser, input_tuser, tile_beats,
)

# Segments the bench runs in turn, each after the output has drained
SEGMENT_ORDERS       = 0
SEGMENT_SIZES        = 1
SEGMENT_BACKPRESSURE = 2
SEGMENT_AFTER_RESET  = 3

THRESHOLDS = {
    SEGMENT_ORDERS:       0x2000,
    SEGMENT_SIZES:        0x0000,
    SEGMENT_BACKPRESSURE: 0xFFFF,
    SEGMENT_AFTER_RESET:  0x2000,
}

# Beats of a slot-0 tile that an 11-bit counter would wrap to 384
WRAPPING_BEATS = 2432


@dataclasses.dataclass
class Tile:
    segment: int
    slots:   int = 4
    order:   str = "time"
    doppler: float = 0.02
    closes:  tuple = ()
    fault:   str = ""
    lengths: tuple = None        # expected window lengths


def plan():
    orders = ("time", "antenna_fastest", "antenna")
    patterns = [((), (4,)), ((1,), (1, 3)), ((2,), (2, 2)), ((3,), (3, 1)),
                ((1, 2, 3), (1, 1, 1, 1)), ((), (4,)), ((1, 3), (1, 2, 1))]
    tiles = [Tile(SEGMENT_ORDERS, order=orders[k % 3], doppler=0.01 * (k + 1) * (-1) ** k,
                  closes=closes, lengths=lengths)
             for k, (closes, lengths) in enumerate(patterns)]
    tiles += [
        Tile(SEGMENT_SIZES, slots=1, order="time", lengths=(1,)),
        Tile(SEGMENT_SIZES, slots=2, order="antenna_fastest", fault="short", lengths=(2,)),
        Tile(SEGMENT_SIZES, slots=1, order="time", fault="subcarrier", lengths=(1,)),
        Tile(SEGMENT_SIZES, slots=1, order="antenna", fault="wrap", lengths=(1,)),
        Tile(SEGMENT_SIZES, slots=3, order="time", fault="long", lengths=(3,)),
    ]
    tiles += [
        Tile(SEGMENT_BACKPRESSURE, order="time", doppler=0.03, lengths=(1, 1, 1, 1)),
        Tile(SEGMENT_BACKPRESSURE, order="antenna", doppler=-0.02, lengths=(1, 1, 1, 1)),
    ]
    tiles += [Tile(SEGMENT_AFTER_RESET, slots=2, order="antenna_fastest", lengths=None)]
    return tiles


def channel_tile(rng, slots, doppler, closes):
    """Estimates [antenna, slot, symbol, subcarrier, I/Q] of a rotating channel

    From each slot in closes on, every estimate takes a random phase, so
    the correlation with the slot before collapses and a window closes.
    """
    subcarrier = np.arange(SUBCARRIERS)
    delay = rng.uniform(0.0, 3.0, (ANTENNAS, 1))
    gain = rng.normal(size=(ANTENNAS, 1)) + 1j * rng.normal(size=(ANTENNAS, 1))
    response = gain * np.exp(-2j * np.pi * delay * subcarrier / 64.0)
    response *= 10000.0 / np.abs(response).max()

    values = np.zeros((ANTENNAS, slots, SYMBOLS, SUBCARRIERS), dtype=complex)
    scramble = np.ones((ANTENNAS, SUBCARRIERS), dtype=complex)
    for slot in range(slots):
        if slot in closes:
            scramble = scramble * np.exp(2j * np.pi * rng.uniform(0.0, 1.0, scramble.shape))
        for symbol in range(SYMBOLS):
            turn = doppler * (slot + 0.5 * symbol)
            values[:, slot, symbol] = response * scramble * np.exp(2j * np.pi * turn)

    values += 120.0 * (rng.normal(size=values.shape) + 1j * rng.normal(size=values.shape))
    estimates = np.stack([np.round(values.real), np.round(values.imag)], axis=-1)
    return np.clip(estimates, -32768, 32767).astype(np.int64)


def with_last(beats):
    return [Beat(beat.tdata, beat.tuser, index == len(beats) - 1) for index, beat in enumerate(beats)]


def tile_input(rng, tile):
    beats = tile_beats(channel_tile(rng, tile.slots, tile.doppler, tile.closes), tile.order)
    body = beats[:-1]

    # Faults keep the tile's last beat in place
    if tile.fault == "wrap":
        body = (body * (WRAPPING_BEATS // len(body) + 1))[:WRAPPING_BEATS - 1]
    elif tile.fault == "short":
        for index in sorted(rng.choice(len(body), 6, replace=False), reverse=True):
            del body[index]
    elif tile.fault == "long":
        for index in rng.choice(len(body), 4, replace=False):
            body.insert(int(rng.integers(len(body))), body[index])
    elif tile.fault == "subcarrier":
        tag = decode_input_tuser(body[5].tuser)
        body[5] = Beat(body[5].tdata, input_tuser(tag.subcarrier + 2, tag.symbol, tag.slot,
                                                  tag.antenna), False)
    return with_last(body + beats[-1:])


def generate(folder, seed):
    """Writes the input beats, expected beats and tile table; returns a summary"""
    rng = np.random.default_rng(seed)
    block = Block()
    inputs = []
    outputs = []
    table = []
    summary = []

    for number, tile in enumerate(plan()):
        if tile.segment == SEGMENT_AFTER_RESET:
            block.reset()
        settings = Settings(threshold=THRESHOLDS[tile.segment])
        beats = tile_input(rng, tile)
        result = block.process(beats, settings)
        if result.beats is None:
            raise SystemExit(f"tile {number}: correlation reads unknown memory words")
        lengths = tuple(length for _, length in result.windows)
        if tile.lengths is not None and lengths != tile.lengths:
            raise SystemExit(f"tile {number}: windows {lengths}, {tile.lengths} intended")
        if bool(result.error) != bool(tile.fault):
            raise SystemExit(f"tile {number}: fault {tile.fault!r} gives error bits {result.error}")

        inputs += beats
        for beat in result.beats:
            data_open = result.error != 0 or beat.tdata is None
            outputs.append((0 if data_open else beat.tdata, beat.tuser, beat.tlast, data_open))
        table.append((tile.segment, THRESHOLDS[tile.segment], result.error, len(beats),
                      len(result.beats)))
        summary.append(f"tile {number}: segment {tile.segment}, {tile.order}, windows {lengths}, "
                       f"error {result.error}, {len(beats)} beats in, {len(result.beats)} out")

    write(os.path.join(folder, "control_in.hex"), [
        f"{int(beat.tlast) << 141 | beat.tuser << 128 | beat.tdata:036x}" for beat in inputs
    ])
    write(os.path.join(folder, "control_out.hex"), [
        f"{int(data_open) << 145 | int(last) << 144 | tuser << 128 | data:037x}"
        for data, tuser, last, data_open in outputs
    ])
    write(os.path.join(folder, "control_tiles.hex"), [
        f"{segment:02x}{threshold:04x}{error:02x}{count_in:04x}{count_out:04x}"
        for segment, threshold, error, count_in, count_out in table
    ])
    write(os.path.join(folder, "control_counts.hex"), [f"{len(table):08x}"])
    return summary


def write(path, lines):
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
