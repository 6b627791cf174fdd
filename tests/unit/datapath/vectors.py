# ---------------------------------------------------------------------------
# vectors.py  Datapath unit vectors from the reference model
# ---------------------------------------------------------------------------

import random

from model.combiner import Combiner
from model.correlator import Correlator
from model.jce import combining_reads, correlation_reads
from model.smoother import emission_order, smooth_band
from model.stream import ANTENNAS, GROUPS, SYMBOLS, pack_estimates

ESTIMATES = 4
PAIRS     = ANTENNAS // 2
EXTREMES  = (-32768, -32767, -1, 0, 1, 32767)

# ---------------------------------------------------------------------------
# Packing
# ---------------------------------------------------------------------------


def unsigned(value, bits):
    return value & ((1 << bits) - 1)


def pack(fields):
    """fields: (value, bits) pairs, least significant first"""
    word = 0
    shift = 0
    for value, bits in fields:
        word |= unsigned(value, bits) << shift
        shift += bits
    return word


def write_hex(path, words, bits):
    digits = (bits + 3) // 4
    with open(path, "w") as handle:
        for word in words:
            handle.write(f"{word:0{digits}x}\n")


def write_unit(folder, name, stimulus, stimulus_bits, expected, expected_bits):
    write_hex(f"{folder}/{name}_stimulus.hex", stimulus, stimulus_bits)
    write_hex(f"{folder}/{name}_expected.hex", expected, expected_bits)
    write_hex(f"{folder}/{name}_counts.hex", [len(stimulus), len(expected)], 32)


# ---------------------------------------------------------------------------
# Random tiles
# ---------------------------------------------------------------------------


def random_value(rng, style):
    if style == "full":
        return rng.choice(EXTREMES[:1] + EXTREMES[-1:])
    if style == "edge" and rng.random() < 0.3:
        return rng.choice(EXTREMES)
    if style == "small":
        return rng.randint(-2048, 2047)
    if style == "ties":
        return 512 * rng.randint(-64, 63)
    return rng.randint(-32768, 32767)


def random_tile(rng, slots, style):
    """tile[antenna][slot][symbol][subcarrier] = (I, Q)

    Style rails holds each subcarrier of an antenna at one full-scale value
    in every slot and symbol, so window sums reach their extremes.
    """
    if style == "rails":
        rails = [[rng.choice((32767, -32768)) for _ in range(GROUPS * ESTIMATES)]
                 for _ in range(ANTENNAS)]
        return [[[[(rails[antenna][k], rails[antenna][k])
                   for k in range(GROUPS * ESTIMATES)]
                  for _ in range(SYMBOLS)]
                 for _ in range(slots)]
                for antenna in range(ANTENNAS)]
    return [[[[(random_value(rng, style), random_value(rng, style))
               for _ in range(GROUPS * ESTIMATES)]
              for _ in range(SYMBOLS)]
             for _ in range(slots)]
            for _ in range(ANTENNAS)]


def group_samples(tile, antenna, slot, symbol, group):
    return tile[antenna][slot][symbol][ESTIMATES * group:ESTIMATES * group + ESTIMATES]


def random_windows(rng, slots):
    """(first slot, length) of each window"""
    starts = [0] + [s for s in range(1, slots) if rng.random() < 0.4]
    bounds = starts + [slots]
    return [(bounds[w], bounds[w + 1] - bounds[w]) for w in range(len(starts))]


def random_rotation(rng, style):
    """Halves and quarters of the unit make rounding ties on odd estimates,
    and (2047, 1) turns full-scale estimates into full-scale terms"""
    if style == "ties":
        return rng.choice(((1024, 0), (0, 1024), (-1024, 512), (1024, -1024), (512, 512)))
    if style == "unit":
        return 2047, 1
    values = (-2048, -2047, 0, 2047)
    if rng.random() < 0.2:
        return rng.choice(values), rng.choice(values)
    return rng.randint(-2048, 2047), rng.randint(-2048, 2047)


# ---------------------------------------------------------------------------
# Correlator
# ---------------------------------------------------------------------------

CORR_STIMULUS_BITS = 136
CORR_RESULT_BITS   = 400


def corr_word(data, valid, comb_pass, slot, sel, first, last):
    return pack([(data, 128), (valid, 1), (comb_pass, 1), (slot, 2),
                 (sel, 1), (first, 1), (last, 1)])


def corr_noise(rng):
    """an idle or combining-pass cycle the correlator must ignore"""
    return corr_word(rng.getrandbits(128), rng.random() < 0.5, 1,
                     rng.getrandbits(2), rng.getrandbits(1),
                     rng.getrandbits(1), rng.getrandbits(1))


def corr_tile(rng, tile, slots, bubble, lanes):
    reads = list(correlation_reads(slots))
    correlator = Correlator(lanes)
    words = []
    for index, (antenna, select, slot, symbol, group) in enumerate(reads):
        while rng.random() < bubble:
            words.append(corr_noise(rng))
        samples = group_samples(tile, antenna, slot, symbol, group)
        correlator.word(samples, slot, select)
        words.append(corr_word(pack_estimates(samples), 1, 0, slot, select,
                               index == 0, index == len(reads) - 1))
    fields = [(real, 40) for real, _ in correlator.corr]
    fields += [(imag, 40) for _, imag in correlator.corr]
    fields += [(power, 40) for power in correlator.power]
    return words, pack(fields)


def correlator_vectors(rng, lanes):
    plan = [(1, "uniform", 0.0, 12), (4, "edge", 0.1, 0), (2, "full", 0.0, 20),
            (3, "uniform", 0.3, 5), (4, "small", 0.0, 16), (4, "full", 0.05, 8),
            (4, "ties", 0.0, 10), (2, "ties", 0.1, 4)]
    stimulus = []
    expected = []
    for slots, style, bubble, gap in plan:
        tile = random_tile(rng, slots, style)
        words, result = corr_tile(rng, tile, slots, bubble, lanes)
        stimulus += words
        stimulus += [corr_noise(rng) for _ in range(gap)]
        expected.append(result)
    return stimulus, expected


# ---------------------------------------------------------------------------
# Combiner
# ---------------------------------------------------------------------------

COMB_STIMULUS_BITS = 248
COMB_RESULT_BITS   = 140


def comb_word(data, rotations, valid, comb_pass, slot, sel, antenna, group,
              window, length, first, last, tile_last):
    cosines = pack([(c, 12) for c, _ in rotations])
    sines = pack([(s, 12) for _, s in rotations])
    return pack([(data, 128), (cosines, 48), (sines, 48), (valid, 1),
                 (comb_pass, 1), (slot, 2), (sel, 1), (antenna, 4),
                 (group, 4), (window, 2), (length, 3), (first, 1),
                 (last, 1), (tile_last, 1)])


def comb_noise(rng, rotations):
    """an idle or correlation-pass cycle the combiner must ignore"""
    return comb_word(rng.getrandbits(128), rotations, rng.random() < 0.5, 0,
                     rng.getrandbits(2), rng.getrandbits(1),
                     rng.getrandbits(4), rng.getrandbits(4),
                     rng.getrandbits(2), rng.getrandbits(3),
                     rng.getrandbits(1), rng.getrandbits(1),
                     rng.getrandbits(1))


def group_record(samples, antenna, group, window, tile_last):
    return pack([(pack_estimates(samples), 128), (antenna, 4), (group, 4),
                 (window, 2), (tile_last, 1)])


def comb_tile(rng, tile, windows, rotations, bubble):
    combiner = Combiner([c for c, _ in rotations], [s for _, s in rotations])
    words = []
    records = []
    for window, antenna, select, slot, symbol, group, first, last, length in (
        combining_reads(windows)
    ):
        while rng.random() < bubble:
            words.append(comb_noise(rng, rotations))
        final = window == len(windows) - 1 and antenna % PAIRS == PAIRS - 1 \
            and group == GROUPS - 1
        samples = group_samples(tile, antenna, slot, symbol, group)
        words.append(comb_word(pack_estimates(samples), rotations, 1, 1, slot,
                               select, antenna, group, window, length, first,
                               last, final))
        joint = combiner.word(samples, slot, select, first, last, length)
        if joint is not None:
            records.append(group_record(joint, antenna, group, window,
                                        final and select == 1))
    return words, records


def combiner_vectors(rng, lanes):
    """Every window length, full-scale and tied values, with and without gaps"""
    plan = [
        ("uniform", "uniform", 0.0, [(0, 1)]),
        ("edge",    "uniform", 0.1, [(0, 1), (1, 3)]),
        ("full",    "uniform", 0.0, [(0, 4)]),
        ("uniform", "uniform", 0.3, [(0, 2), (2, 2)]),
        ("rails",   "unit",    0.0, [(0, 3), (3, 1)]),
        ("small",   "uniform", 0.0, None),
        ("uniform", "ties",    0.05, [(0, 3), (3, 1)]),
        ("uniform", "ties",    0.0, [(0, 1), (1, 1), (2, 2)]),
        ("edge",    "ties",    0.0, [(0, 4)]),
    ]
    stimulus = []
    expected = []
    for style, rotation_style, bubble, windows in plan:
        if windows is None:
            windows = random_windows(rng, 4)
        slots = sum(length for _, length in windows)
        tile = random_tile(rng, slots, style)
        rotations = [random_rotation(rng, rotation_style) for _ in range(4)]
        words, records = comb_tile(rng, tile, windows, rotations, bubble)
        stimulus += words
        stimulus += [comb_noise(rng, rotations) for _ in range(rng.randint(0, 12))]
        expected += records
    return stimulus, expected


# ---------------------------------------------------------------------------
# Smoother
# ---------------------------------------------------------------------------

SMOOTH_STIMULUS_BITS = 172
SMOOTH_RESULT_BITS   = 140


def random_coefficients(rng, style="uniform"):
    if style == "ties":
        return 256, rng.choice((128, -128, 0)), rng.choice((256, -256, 64))
    if rng.random() < 0.3:
        return tuple(rng.choice((-512, 511)) for _ in range(3))
    return tuple(rng.randint(-512, 511) for _ in range(3))


def smooth_input(data, antenna, group, window, tile_last, valid, start, coefs):
    return pack([(data, 128), (antenna, 4), (group, 4), (window, 2),
                 (tile_last, 1), (valid, 1), (start, 1), (coefs[0], 10),
                 (coefs[1], 10), (coefs[2], 10)])


def smooth_antenna(band, coefs):
    parts = [smooth_band([sample[part] for sample in band], coefs)
             for part in (0, 1)]
    return [(int(real), int(imag)) for real, imag in zip(*parts)]


def smoother_vectors(rng, lanes):
    plan = [(1, "uniform", "uniform", 0.0), (2, "edge", "uniform", 0.2),
            (4, "full", "uniform", 0.0), (3, "uniform", "uniform", 0.5),
            (1, "small", "ties", 0.0), (2, "uniform", "ties", 0.1)]
    tiles = []
    for windows, style, coefficient_style, spread in plan:
        bands = [[[(random_value(rng, style), random_value(rng, style))
                   for _ in range(GROUPS * ESTIMATES)]
                  for _ in range(ANTENNAS)]
                 for _ in range(windows)]
        tiles.append((bands, random_coefficients(rng, coefficient_style), spread))

    # Groups arrive in pairs of consecutive cycles, two idle cycles at least
    # between pairs, as the combiner makes them with one-slot windows.
    cycles = []
    for index, (bands, coefs, spread) in enumerate(tiles):
        entries = []
        for window, band in enumerate(bands):
            for pair in range(PAIRS):
                for group in range(GROUPS):
                    for sel in range(2):
                        antenna = pair + 8 * sel
                        final = window == len(bands) - 1 and antenna == ANTENNAS - 1 \
                            and group == GROUPS - 1
                        samples = band[antenna][ESTIMATES * group:ESTIMATES * group + ESTIMATES]
                        entries.append((pack_estimates(samples), antenna, group,
                                        window, final))
        for position in range(0, len(entries), 2):
            for entry in entries[position:position + 2]:
                cycles.append([entry, 0])
            idle = 2
            while rng.random() < spread:
                idle += 1
            cycles += [[None, 0] for _ in range(idle)]

    # The next tile starts while the last groups of the tile before are
    # still on their way.
    starts = []
    position = 0
    for index, (bands, _, _) in enumerate(tiles):
        count = PAIRS * 2 * GROUPS * len(bands)
        first = next(k for k in range(position, len(cycles)) if cycles[k][0])
        seen = 0
        last = first
        for k in range(first, len(cycles)):
            if cycles[k][0]:
                seen += 1
                last = k
                if seen == count:
                    break
        starts.append((first, last))
        position = last + 1

    stimulus_cycles = [[None, 0] for _ in range(4)] + cycles + [[None, 0] for _ in range(4)]
    offset = 4
    start_cycles = [offset + starts[0][0] - 3]
    for index in range(1, len(tiles)):
        previous_last = offset + starts[index - 1][1]
        start_cycles.append(previous_last - rng.randint(0, 18))

    stimulus = []
    active = random_coefficients(rng)
    for k, (entry, _) in enumerate(stimulus_cycles):
        start = k in start_cycles
        if start:
            active = tiles[start_cycles.index(k)][1]
            coefs = active
        else:
            coefs = random_coefficients(rng)
        if entry:
            data, antenna, group, window, final = entry
            stimulus.append(smooth_input(data, antenna, group, window, final,
                                         1, start, coefs))
        else:
            stimulus.append(smooth_input(rng.getrandbits(128), rng.getrandbits(4),
                                         rng.getrandbits(4), rng.getrandbits(2),
                                         rng.getrandbits(1), 0, start, coefs))

    expected = []
    for bands, coefs, _ in tiles:
        for window, band in enumerate(bands):
            smoothed = [smooth_antenna(band[antenna], coefs)
                        for antenna in range(ANTENNAS)]
            for pair in range(PAIRS):
                for antenna, group in emission_order(pair):
                    final = window == len(bands) - 1 \
                        and antenna == ANTENNAS - 1 and group == GROUPS - 1
                    samples = smoothed[antenna][ESTIMATES * group:ESTIMATES * group + ESTIMATES]
                    expected.append(group_record(samples, antenna, group,
                                                 window, final))
    return stimulus, expected


# ---------------------------------------------------------------------------
# Read pacing
# ---------------------------------------------------------------------------

CORR_VALID_BIT = 128
COMB_VALID_BIT = 224


def pace(rng, stimulus, bits, valid_bit, lanes):
    """At two lanes a read is never followed by another in the next cycle,
    so each valid cycle gets an idle one behind it, with random data, tags
    and rotation pairs that the unit must ignore"""
    if lanes == ESTIMATES:
        return stimulus
    paced = []
    for line in stimulus:
        paced.append(line)
        if line >> valid_bit & 1:
            paced.append(rng.getrandbits(bits) & ~(1 << valid_bit))
    return paced


# ---------------------------------------------------------------------------
# All units
# ---------------------------------------------------------------------------

UNITS = {
    "correlator": (correlator_vectors, CORR_STIMULUS_BITS, CORR_RESULT_BITS, CORR_VALID_BIT),
    "combiner":   (combiner_vectors, COMB_STIMULUS_BITS, COMB_RESULT_BITS, COMB_VALID_BIT),
    "smoother":   (smoother_vectors, SMOOTH_STIMULUS_BITS, SMOOTH_RESULT_BITS, None),
}


def generate(unit, folder, seed, lanes, plant=False):
    builder, stimulus_bits, result_bits, valid_bit = UNITS[unit]
    rng = random.Random(f"{unit}-{seed}")
    stimulus, expected = builder(rng, lanes)
    if valid_bit is not None:
        stimulus = pace(rng, stimulus, stimulus_bits, valid_bit, lanes)
    if plant:
        expected[len(expected) // 2] ^= 1
    write_unit(folder, unit, stimulus, stimulus_bits, expected, result_bits)
    return len(stimulus), len(expected)
