# ---------------------------------------------------------------------------
# selftest.py  Model against independent floating-point arithmetic
# ---------------------------------------------------------------------------

import sys

import numpy as np

from model import combiner, correlator, fixed, smoother, stream
from model.jce import Block, run
from model.registers import BY_NAME, RegisterFile, Settings
from model.stream import ANTENNAS, GROUPS, SUBCARRIERS, tile_beats

failures = []


def check(name, passed, detail=""):
    print(f"{'PASS' if passed else 'FAIL'} {name}" + (f"  {detail}" if detail and not passed else ""))
    if not passed:
        failures.append(name)


def reference_round(value):
    value = np.asarray(value, dtype=float)
    return np.sign(value) * np.floor(np.abs(value) + 0.5)


def reference_narrow(value, shift, width):
    high = 2.0 ** (width - 1) - 1
    return np.clip(reference_round(np.asarray(value, dtype=float) / 2.0 ** shift), -high - 1, high)


def reference_smoother(band, coefficients):
    c0, c1, c2 = coefficients
    padded = np.pad(np.asarray(band, dtype=float), 2, mode="reflect")
    taps = np.array([c2, c1, c0, c1, c2], dtype=float) / 2.0 ** 9
    filtered = np.convolve(padded, taps, mode="valid")
    return np.clip(reference_round(filtered), -32768, 32767)


def channel_tile(channel, phases):
    """Estimates of a channel rotated by one phase per slot, rounded to Q1.15"""
    rotated = channel[:, None, None, :] * np.exp(1j * np.asarray(phases))[None, :, None, None]
    rotated = np.repeat(rotated, 2, axis=2)
    values = np.stack([reference_round(rotated.real), reference_round(rotated.imag)], axis=-1)
    return np.clip(values, -32768, 32767).astype(np.int64)

# ---------------------------------------------------------------------------
# Rounding half away from zero
# ---------------------------------------------------------------------------


def test_rounding():
    values = np.arange(-300, 301)
    for shift in range(0, 6):
        model = np.array([fixed.round_shift(int(value), shift) for value in values])
        vector = fixed.round_shift(values.astype(np.int64), shift)
        expected = reference_round(values / 2.0 ** shift)
        check(f"round_shift by {shift} bits", np.array_equal(model, expected) and np.array_equal(vector, expected))

    cases = [(1, 1, 1), (-1, 1, -1), (3, 1, 2), (-3, 1, -2), (2, 2, 1), (-2, 2, -1), (6, 2, 2), (-6, 2, -2)]
    results = [fixed.round_shift(value, shift) for value, shift, _ in cases]
    check("round_shift at +/-0.5", results == [expected for _, _, expected in cases], str(results))

    # Half-LSB points of each unit's rounding
    half_cases = {
        "lag product":  lambda sign: correlator.lag_product((sign * 1024, 0), (512, 0))[0],
        "derotation":   lambda sign: combiner.derotate((sign, 0), 1024, 0)[0],
        "window scale": lambda sign: combiner.scale(sign, 1),
        "smoother":     lambda sign: int(smoother.smooth_band(np.full(48, sign), (256, 0, 0))[0]),
    }
    for name, unit in half_cases.items():
        check(f"{name} at +/-0.5", (unit(1), unit(-1)) == (1, -1), str((unit(1), unit(-1))))
    check("lane power at 0.5", correlator.lane_power((512, 512)) == 1)
    check("lane power below 0.5", correlator.lane_power((724, 0)) == 0)


# ---------------------------------------------------------------------------
# Saturation at every narrowing
# ---------------------------------------------------------------------------


def test_saturation():
    rng = np.random.default_rng(7)
    extremes = [-32768, -32767, -1, 0, 1, 32766, 32767]
    samples = [tuple(rng.choice(extremes, 4)) for _ in range(400)]
    samples += [tuple(rng.integers(-32768, 32768, 4)) for _ in range(400)]

    mismatches = 0
    for ar, ai, br, bi in samples:
        ar, ai, br, bi = int(ar), int(ai), int(br), int(bi)
        real, imag = correlator.lag_product((ar, ai), (br, bi))
        expected = reference_narrow([ar * br + ai * bi, ai * br - ar * bi], 20, 12)
        power = correlator.lane_power((ar, ai))
        expected_power = reference_narrow(ar * ar + ai * ai, 20, 12)
        mismatches += (real, imag) != tuple(expected) or power != expected_power
    check("lag product and power against float", mismatches == 0, f"{mismatches} mismatches")
    check("lag product saturates", correlator.lag_product((-32768, -32768), (-32768, -32768)) == (2047, 0))
    check("lane power saturates", correlator.lane_power((-32768, -32768)) == 2047)

    check("cross-lane sum holds 13 bits", correlator.cross_lane_sum([-2048] * 2) == -4096)
    try:
        correlator.cross_lane_sum([-2048] * 3)
        check("cross-lane sum rejects a 14-bit result", False)
    except OverflowError:
        check("cross-lane sum rejects a 14-bit result", True)

    top = (1 << 39) - 1
    unit = correlator.Correlator()
    unit.power[1] = top - 100
    unit.corr[0] = (top - 100, -top + 100)
    unit.word([(-32768, -32768)] * 4, 0, 0)
    unit.word([(-32768, -32768)] * 4, 1, 0)
    check("40-bit accumulators saturate", unit.power[1] == top and unit.corr[0][0] == top)
    unit.previous[0] = [(32767, -32768)] * 4
    unit.word([(-32768, -32768)] * 4, 1, 0)
    check("40-bit accumulator saturates low", unit.corr[0][1] == -top - 1, str(unit.corr[0]))

    mismatches = 0
    for xr, xi, _, _ in samples:
        xr, xi = int(xr), int(xi)
        for cosine, sine in [(1448, 1448), (-2048, 0), (2047, -2048), (-1448, 1448), (1000, -37)]:
            model = combiner.derotate((xr, xi), cosine, sine)
            expected = reference_narrow([xr * cosine + xi * sine, xi * cosine - xr * sine], 11, 16)
            mismatches += model != tuple(expected)
    check("derotation against float", mismatches == 0, f"{mismatches} mismatches")
    check("derotation saturates", combiner.derotate((32767, 32767), 1448, 1448)[0] == 32767)
    check("derotation saturates low", combiner.derotate((-32768, -32768), 1448, 1448)[0] == -32768)

    mismatches = 0
    for length in range(1, 5):
        bound = 2 * length * 32768
        for total in list(range(-bound, bound, 997)) + [-bound, bound - 2 * length]:
            factor = fixed.SCALE_FACTORS[length - 1]
            mismatches += combiner.scale(total, length) != reference_narrow(total * factor, 16, 16)
    check("window scale against float", mismatches == 0, f"{mismatches} mismatches")
    check("window scale saturates (L = 3)", (combiner.scale(6 * 32767, 3), combiner.scale(-6 * 32768, 3)) == (32767, -32768))

    window = combiner.Combiner([2047], [0])
    window.totals[0] = [((1 << 18) - 10, -(1 << 18) + 10)] * 4
    joint = window.word([(32767, -32768)] * 4, 0, 0, False, True, 1)
    check("19-bit window accumulator saturates", window.totals[0][0] == ((1 << 18) - 1, -(1 << 18)), str(window.totals[0][0]))
    check("scale after a saturated window sum", joint[0] == (32767, -32768))

    for band, coefficients in [
        (np.full(48, 32767), (511, 511, 511)),
        (np.full(48, -32768), (511, 511, 511)),
        (np.full(48, 32767), (-512, -512, -512)),
        (rng.integers(-32768, 32768, 48), (511, -512, 300)),
    ]:
        model = smoother.smooth_band(band, coefficients)
        expected = reference_smoother(band, coefficients)
        check(f"smoother saturation {coefficients}", np.array_equal(model, expected))

# ---------------------------------------------------------------------------
# Smoother on a constant band
# ---------------------------------------------------------------------------


def test_smoother():
    rng = np.random.default_rng(11)
    coefficient_sets = [(205, 102, 51), (256, 64, 64), (-100, 200, 7)] + [
        tuple(int(c) for c in rng.integers(-150, 150, 3)) for _ in range(5)
    ]
    mismatches = 0
    for coefficients in coefficient_sets:
        total = coefficients[0] + 2 * coefficients[1] + 2 * coefficients[2]
        for constant in [0, 1, -1, 255, -256, 12345, -32768, 32767] + list(rng.integers(-32768, 32768, 20)):
            constant = int(constant)
            expected = np.clip(reference_round(constant * total / 512.0), -32768, 32767)
            mismatches += not np.all(smoother.smooth_band(np.full(48, constant), coefficients) == expected)
    check("constant band gives constant times coefficient sum", mismatches == 0, f"{mismatches} mismatches")

    band = rng.integers(-20000, 20000, 48)
    check("random band against float filter", np.array_equal(smoother.smooth_band(band, (205, 102, 51)), reference_smoother(band, (205, 102, 51))))

# ---------------------------------------------------------------------------
# Joint estimate of a rotating constant channel
# ---------------------------------------------------------------------------


def expected_order(windows):
    order = []
    for window in range(windows):
        for pair in range(8):
            for group in range(GROUPS):
                for antenna in (pair, pair + 8):
                    if group >= 1:
                        order.append((window, antenna, group - 1))
                    if group == GROUPS - 1:
                        order.append((window, antenna, GROUPS - 1))
    return order


def estimate_beats(result):
    """{(window, antenna, group): four complex estimates}"""
    estimates = {}
    for beat in result.beats:
        tag = stream.decode_output_tuser(beat.tuser)
        if tag.kind == stream.KIND_ESTIMATE:
            values = stream.unpack_estimates(beat.tdata)
            estimates[(tag.window, tag.antenna, tag.subcarrier // 4)] = np.array([complex(*v) for v in values])
    return estimates


def float_joint(values, tracked, windows, coefficients):
    """Joint estimates in floating point, from the tracker's cos/sin pairs"""
    cosine = np.array(tracked["cos"]) / 2048.0
    sine = np.array(tracked["sin"]) / 2048.0
    complex_values = values[..., 0] + 1j * values[..., 1]
    joint = []
    for start, length in windows:
        slots = slice(start, start + length)
        rotation = (cosine[slots] - 1j * sine[slots])[None, :, None, None]
        mean = (complex_values[:, slots] * rotation).mean(axis=(1, 2))
        joint.append(np.array([
            reference_smoother(mean[a].real, coefficients) + 1j * reference_smoother(mean[a].imag, coefficients)
            for a in range(ANTENNAS)
        ]))
    return joint


def compare_joint(name, result, values, settings, tolerance):
    joint = float_joint(values, result.track, result.windows, settings.coefficients)
    estimates = estimate_beats(result)
    worst = 0.0
    for (window, antenna, group), model in estimates.items():
        expected = joint[window][antenna][4 * group:4 * group + 4]
        worst = max(worst, np.max(np.abs(model.real - expected.real)), np.max(np.abs(model.imag - expected.imag)))
    check(f"{name}: joint estimate against float (worst {worst:.1f} LSB)", worst <= tolerance)
    return estimates


def check_stream(name, result):
    order = [
        (tag.window, tag.antenna, tag.subcarrier // 4)
        for tag in map(stream.decode_output_tuser, (beat.tuser for beat in result.beats))
        if tag.kind == stream.KIND_ESTIMATE
    ]
    information = [stream.decode_output_tuser(beat.tuser) for beat in result.beats[len(order):]]
    windows = len(result.windows)
    check(f"{name}: beat count 192 W + n", len(result.beats) == 192 * windows + result.slots)
    check(f"{name}: estimate beat order", order == expected_order(windows))
    check(f"{name}: slot information beats", [tag.slot for tag in information] == list(range(result.slots))
          and all(tag.kind == 1 and tag.window == 0 for tag in information))
    check(f"{name}: tlast on the last beat only", [beat.tlast for beat in result.beats] == [False] * (len(result.beats) - 1) + [True])


def test_joint():
    rng = np.random.default_rng(3)
    settings = Settings()
    amplitude = rng.uniform(4000, 12000, (ANTENNAS, SUBCARRIERS))
    channel = amplitude * np.exp(1j * rng.uniform(-np.pi, np.pi, (ANTENNAS, SUBCARRIERS)))
    smoothed = np.array([
        reference_smoother(channel[a].real, settings.coefficients) + 1j * reference_smoother(channel[a].imag, settings.coefficients)
        for a in range(ANTENNAS)
    ])

    for step in (0.3, -1.1, 0.02):
        phases = step * np.arange(4)
        values = channel_tile(channel, phases)
        result = run([tile_beats(values, "antenna")], [settings])[0]
        name = f"ramp {step:+.2f} rad/slot"

        check(f"{name}: one window of four slots", result.windows == [(0, 4)] and result.error == 0)
        turn = 2.0 ** 32
        phase_error = np.array(result.track["phase"]) / turn * 2 * np.pi - phases
        phase_error = np.angle(np.exp(1j * phase_error))
        step_error = np.angle(np.exp(1j * (result.track["step"][3] / turn * 2 * np.pi - step)))
        check(f"{name}: tracked phase within 0.5 degree", np.max(np.abs(phase_error)) < np.radians(0.5),
              str(np.degrees(phase_error)))
        check(f"{name}: phase step within 0.2 degree", abs(step_error) < np.radians(0.2), str(np.degrees(step_error)))
        check_stream(name, result)
        estimates = compare_joint(name, result, values, settings, 2.0)

        # Against the true channel, smoothed: the residual phase bounds the error
        worst = max(np.max(np.abs(model - smoothed[antenna, 4 * group:4 * group + 4])) for (_, antenna, group), model in estimates.items())
        bound = np.max(np.abs(phase_error)) * np.max(amplitude) + 8
        check(f"{name}: joint estimate against the true channel (worst {worst:.1f} LSB)", worst <= bound)

    # Two windows: the channel changes between slots 1 and 2
    other = rng.uniform(4000, 12000, (ANTENNAS, SUBCARRIERS)) * np.exp(1j * rng.uniform(-np.pi, np.pi, (ANTENNAS, SUBCARRIERS)))
    values = channel_tile(channel, 0.2 * np.arange(4))
    values[:, 2:] = channel_tile(other, 0.2 * np.arange(4))[:, 2:]
    result = run([tile_beats(values, "antenna_fastest")], [settings])[0]
    check("channel change: windows (0, 2) and (2, 2)", result.windows == [(0, 2), (2, 2)], str(result.windows))
    check_stream("channel change", result)
    compare_joint("channel change", result, values, settings, 2.0)

    # Three slots with a single-slot window last
    values = channel_tile(channel, 0.5 * np.arange(3))
    values[:, 2] = channel_tile(other, [0, 0, 0])[:, 2]
    result = run([tile_beats(values)], [settings])[0]
    check("three slots: windows (0, 2) and (2, 1)", result.windows == [(0, 2), (2, 1)], str(result.windows))
    check_stream("three slots", result)
    compare_joint("three slots", result, values, settings, 2.0)

# ---------------------------------------------------------------------------
# Memory across tiles
# ---------------------------------------------------------------------------


def test_memory():
    rng = np.random.default_rng(5)
    settings = Settings()
    first = tile_beats(rng.integers(-9000, 9000, (16, 4, 2, 48, 2)))
    second = tile_beats(rng.integers(-9000, 9000, (16, 2, 2, 48, 2)))

    block = Block()
    results = [block.process(tile, settings) for tile in (first, second, first[:-1], second[1:] + second[:1])]
    halves = [result.half for result in results]
    check("halves alternate from half 0", halves == [0, 1, 0, 1])
    check("legal tiles raise no error", results[0].error == 0 and results[1].error == 0)
    check("missing beat sets the beat count error", results[2].error == 0x1)
    same = [beat.tdata for beat in results[2].beats] == [beat.tdata for beat in results[0].beats]
    check("unwritten word keeps the previous tile's contents", same)
    check("errored tile flags every beat", all(beat.tuser >> 15 for beat in results[2].beats))
    check("beat order within a tile is free", [b.tdata for b in results[3].beats] == [b.tdata for b in results[1].beats])

    block = Block()
    result = block.process(first[:-1], settings)
    check("unknown words after reset give no prediction", result.beats is None and result.error == 0x1)

    # Beats with a bad subcarrier go to word floor(sc / 4)
    block = Block()
    reference = block.process(first, settings)
    block.process(second, settings)
    for subcarrier, name in ((52, "above 47"), (5, "not a multiple of four")):
        bad = list(first)
        tag = stream.decode_input_tuser(bad[0].tuser)
        bad.append(stream.Beat(bad[0].tdata, stream.input_tuser(subcarrier, tag.symbol, tag.slot, tag.antenna), True))
        result = block.process(bad, settings)
        block.process(second, settings)
        check(f"subcarrier {name} sets the subcarrier error", result.error == 0x3)
        changed = sum(new.tdata != old.tdata for new, old in zip(result.beats, reference.beats))
        if subcarrier >= 48:
            check("subcarrier above 47 writes an unused word", changed == 0)
        else:
            check("subcarrier 5 replaces the word of group 1", changed > 0)

# ---------------------------------------------------------------------------
# Streams and registers
# ---------------------------------------------------------------------------


def test_stream_and_registers():
    rng = np.random.default_rng(9)
    values = [tuple(int(v) for v in pair) for pair in rng.integers(-32768, 32768, (4, 2))]
    check("estimate packing round trip", stream.unpack_estimates(stream.pack_estimates(values)) == values)
    check("estimate 1 I at tdata[47:32]", stream.pack_estimates([(0, 0), (-2, 0), (0, 0), (0, 0)]) == 0xFFFE << 32)
    check("input tuser fields", stream.input_tuser(44, 1, 3, 15) == (44 | 1 << 6 | 3 << 7 | 15 << 9))
    check("output tuser round trip", stream.decode_output_tuser(stream.output_tuser(0, 2, 11, 36, 0, True))
          == stream.OutputTag(0, 2, 11, 36, 0, True))
    information = stream.SlotInformation(-123456789, 987654, 40000, True)
    word = stream.pack_slot_information(*information)
    check("slot information round trip", stream.unpack_slot_information(word) == information and word >> 81 == 0)

    registers = RegisterFile()
    check("ID", registers.read(0x00) == 0x4A434501)
    check("SMOOTHER reset value", registers.read(0x05) == 0x033198CD and registers.settings().coefficients == (205, 102, 51))
    registers.write(0x04, 0x12345678)
    registers.write(0x05, (0x3FF << 20) | (1 << 10) | 0x200)
    check("staged value reads back masked", registers.read(0x04) == 0x5678)
    check("active set unchanged before commit", registers.settings().threshold == 0x2000)
    registers.write(0x0F, 0)
    check("commit copies the staged set", registers.settings().threshold == 0x5678
          and registers.settings().coefficients == (-512, 1, -1))
    registers.set_error(0x3)
    registers.write(0x02, 0x1, error_set=0x1)
    check("ERROR set wins over a same-cycle clear", registers.read(0x02) == 0x3)
    registers.write(0x02, 0x3)
    check("ERROR write one to clear", registers.read(0x02) == 0)
    check("unmapped and write-only read 0", registers.read(0x0A) == 0 and registers.read(0x0F) == 0 and registers.read(0xFF) == 0)
    check("Kalman reset values from the tracker", registers.read(BY_NAME["KALMAN_R"].address) == Settings().kalman_r)


def main():
    test_rounding()
    test_saturation()
    test_smoother()
    test_joint()
    test_memory()
    test_stream_and_registers()
    print(f"{len(failures)} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
