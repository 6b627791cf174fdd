#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# generate_cases.py  Tracker unit cases from the model
# ---------------------------------------------------------------------------

import argparse
import math
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3]))

from model.tracker import TrackerSettings, track  # noqa: E402

WORD_BITS = 1024
MASK40    = (1 << 40) - 1
MASK32    = (1 << 32) - 1

# ---------------------------------------------------------------------------
# Stimulus
# ---------------------------------------------------------------------------


def random_settings(rng):
    settings = TrackerSettings()
    settings.threshold = rng.choice([0, 0xFFFF, 0x2000, rng.getrandbits(16)])
    for name in ("kalman_q_phase", "kalman_q_step", "kalman_r", "kalman_p_step"):
        pick = rng.random()
        if pick < 0.1:
            value = 0
        elif pick < 0.2:
            value = MASK32
        elif pick < 0.5:
            value = getattr(settings, name)
        else:
            value = rng.getrandbits(rng.randint(1, 32))
        setattr(settings, name, value)
    return settings


def full_range(rng):
    corr = [(rng.getrandbits(40), rng.getrandbits(40)) for _ in range(3)]
    power = [rng.getrandbits(40) for _ in range(4)]
    return corr, power


def mixed_range(rng):
    def value(signed):
        magnitude = rng.getrandbits(rng.randint(0, 39))
        return -magnitude if signed and rng.random() < 0.5 else magnitude

    corr = [(value(True), value(True)) for _ in range(3)]
    power = [value(False) for _ in range(4)]
    return corr, power


def phase_ramp(rng, pattern, threshold):
    """Correlations of a phase ramp whose rho falls below threshold where pattern says"""
    step = rng.uniform(-0.45, 0.45) * 2 * math.pi
    level = 2 ** rng.uniform(8, 21)
    power = [int(level * rng.uniform(0.8, 1.2)) for _ in range(4)]
    corr = []
    for pair in range(3):
        mean = (power[pair] + power[pair + 1]) / 2
        limit = threshold / 32768
        if (pattern >> pair) & 1:
            rho = rng.uniform(0.0, max(limit - 0.02, 0.0))
        else:
            rho = rng.uniform(min(limit + 0.02, 1.0), 1.0)
        angle = step + rng.gauss(0.0, 0.02)
        corr.append((round(rho * mean * math.cos(angle)), round(rho * mean * math.sin(angle))))
    return corr, power


# ---------------------------------------------------------------------------
# Packing
# ---------------------------------------------------------------------------


def pack(fields):
    word = 0
    for value, bits in fields:
        word = (word << bits) | (value & ((1 << bits) - 1))
    return word


def case_word(corr, power, slots, settings):
    result = track(corr, power, slots, settings)

    def slot_values(name, bits):
        values = list(result[name]) + [0] * (4 - slots)
        return pack([(values[s], bits) for s in (3, 2, 1, 0)])

    cosine = list(result["cos"]) + [0] * (4 - slots)
    mask = sum(1 << s for s in range(slots) if result["window_start"][s])
    inputs = [
        (settings.threshold, 16),
        (settings.kalman_q_phase, 32),
        (settings.kalman_q_step, 32),
        (settings.kalman_r, 32),
        (settings.kalman_p_step, 32),
        (slots - 1, 4),
        (pack([(corr[j][0], 40) for j in (2, 1, 0)]), 120),
        (pack([(corr[j][1], 40) for j in (2, 1, 0)]), 120),
        (pack([(power[j], 40) for j in (3, 2, 1, 0)]), 160),
    ]
    outputs = [
        (mask, 4),
        (slot_values("phase", 32), 128),
        (slot_values("step", 32), 128),
        (slot_values("rho", 16), 64),
        (pack([(cosine[s], 12) for s in (3, 2, 1, 0)]), 48),
        (slot_values("sin", 12), 48),
    ]
    return pack(inputs + outputs)


# ---------------------------------------------------------------------------
# Case list
# ---------------------------------------------------------------------------


def cases(rng, count):
    words = []

    for slots in range(1, 5):
        for threshold in (0, 0xFFFF, 0x2000):
            for pattern in range(8):
                settings = TrackerSettings()
                settings.threshold = threshold
                corr, power = phase_ramp(rng, pattern, max(threshold, 0x2000))
                words.append(case_word(corr, power, slots, settings))

    while len(words) < count:
        slots = rng.randint(1, 4)
        settings = random_settings(rng)
        pick = rng.random()
        if pick < 0.3:
            corr, power = full_range(rng)
        elif pick < 0.6:
            corr, power = mixed_range(rng)
        else:
            settings.threshold = rng.choice([0x1000, 0x2000, 0x6000])
            corr, power = phase_ramp(rng, rng.getrandbits(3), settings.threshold)
        words.append(case_word(corr, power, slots, settings))

    return words


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--output", required=True)
    parser.add_argument("--count", type=int, default=3000)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    rng = random.Random(arguments.seed)
    words = cases(rng, arguments.count)
    digits = WORD_BITS // 4
    with open(arguments.output, "w") as handle:
        handle.write(f"{len(words):0{digits}x}\n")
        for word in words:
            handle.write(f"{word:0{digits}x}\n")


if __name__ == "__main__":
    main()
