# ---------------------------------------------------------------------------
# tracker.py  Bit-exact model of the phase tracker
# ---------------------------------------------------------------------------

from dataclasses import dataclass

# ---------------------------------------------------------------------------
# Formats and constants
# ---------------------------------------------------------------------------

CORDIC_WIDTH      = 24          # signed width of C and unsigned width of P
CORDIC_GUARD      = 6           # fraction bits below the narrowed C
ITERATIONS        = 20          # micro-rotations, vectoring and rotation
GAIN_INVERSE      = 39797       # round(2^16 / K), UQ0.16
ROTATION_START    = 326016437   # round(2^29 / K), x of the rotation, Q2.29
SINE_SHIFT        = 18          # Q2.29 to Q1.11
RHO_SHIFT         = 9           # rho from 2 |C| 2^6
GAIN_SHIFT        = 15          # Kalman gains, UQ1.15
QUOTIENT_MAX      = 0xFFFF
VARIANCE_MAX      = (1 << 32) - 1
UPDATES           = 3           # Kalman updates per window at most

# atan(2^-i) as binary angles, 2^32 = one turn
ANGLES = (
    536870912, 316933406, 167458907, 85004756, 42667331,
    21354465,  10679838,  5340245,   2670163,  1335087,
    667544,    333772,    166886,    83443,    41722,
    20861,     10430,     5215,      2608,     1304,
)

# ---------------------------------------------------------------------------
# Settings
# ---------------------------------------------------------------------------


@dataclass
class TrackerSettings:
    threshold:       int = 0x2000       # UQ1.15
    kalman_q_phase:  int = 0x00000400   # UQ16.16, phase process noise
    kalman_q_step:   int = 0x00000100   # UQ16.16, step process noise
    kalman_r:        int = 0x00010000   # UQ16.16, measurement noise
    kalman_p_step:   int = 0x01000000   # UQ16.16, step variance at window start


# ---------------------------------------------------------------------------
# Integer helpers
# ---------------------------------------------------------------------------


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def clamp(value, low, high):
    return max(low, min(high, value))


def wrap32(value):
    value &= 0xFFFFFFFF
    return value - (1 << 32) if value & 0x80000000 else value


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def round_shift(value, shift):
    """value / 2^shift rounded half away from zero"""
    if shift == 0:
        return value
    half = 1 << (shift - 1)
    if value >= 0:
        return (value + half) >> shift
    return -((-value + half) >> shift)


def scale(value, factor):
    """value * factor / 2^15 rounded, factor unsigned 16-bit"""
    return round_shift(value * factor, 15)


def divide(numerator, denominator, shift):
    """numerator * 2^shift / denominator rounded, saturated to 16 bits

    The divider forms floor(2 numerator 2^shift / denominator) on 17 bits,
    saturating, then rounds by one increment. A zero denominator saturates.
    """
    dividend = numerator << (shift + 1)
    if dividend >> 17 >= denominator:
        twice = (1 << 17) - 1
    else:
        twice = dividend // denominator
    return min((twice + 1) >> 1, QUOTIENT_MAX)


# ---------------------------------------------------------------------------
# CORDIC
# ---------------------------------------------------------------------------


def vector(real, imag):
    """Angle and scaled magnitude of a narrowed correlation

    Returns (x, z): x = K |C| 2^CORDIC_GUARD, z the binary angle.
    """
    x = real << CORDIC_GUARD
    y = imag << CORDIC_GUARD
    z = 0
    if x < 0:
        x = -x
        y = -y
        z = 1 << 31

    for i in range(ITERATIONS):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + ANGLES[i]
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - ANGLES[i]
        assert -(1 << 31) <= x < (1 << 31) and -(1 << 31) <= y < (1 << 31)

    return x, wrap32(z)


def rotate(phase):
    """cos and sin of a binary angle, signed Q1.11"""
    x = ROTATION_START
    y = 0
    z = wrap32(phase)
    if z >= (1 << 30) or z < -(1 << 30):
        x = -x
        z = wrap32(z + (1 << 31))

    for i in range(ITERATIONS):
        if z >= 0:
            x, y, z = x - (y >> i), y + (x >> i), z - ANGLES[i]
        else:
            x, y, z = x + (y >> i), y - (x >> i), z + ANGLES[i]

    cosine = saturate(round_shift(x, SINE_SHIFT), 12)
    sine = saturate(round_shift(y, SINE_SHIFT), 12)
    return cosine, sine


# ---------------------------------------------------------------------------
# Kalman gains
# ---------------------------------------------------------------------------


def kalman_gains(settings):
    """Gains (phase, step) for the first, second and third update of a window

    Covariance [[a, b], [b, c]] is unsigned UQ16.16 in the unit of the
    noise registers, saturating. A window starts from a = b = 0, c = p_step.
    """
    q_phase = settings.kalman_q_phase & VARIANCE_MAX
    q_step = settings.kalman_q_step & VARIANCE_MAX
    noise = settings.kalman_r & VARIANCE_MAX
    a = 0
    b = 0
    c = settings.kalman_p_step & VARIANCE_MAX
    gains = []

    for _ in range(UPDATES):
        a_predicted = min(a + 2 * b + c + q_phase, VARIANCE_MAX)
        b_predicted = min(b + c, VARIANCE_MAX)
        c_predicted = min(c + q_step, VARIANCE_MAX)
        innovation_variance = min(a_predicted + noise, VARIANCE_MAX)

        gain_phase = divide(a_predicted, innovation_variance, 15)
        gain_step = divide(b_predicted, innovation_variance, 15)
        gains.append((gain_phase, gain_step))

        a = max(a_predicted - scale(a_predicted, gain_phase), 0)
        b = max(b_predicted - scale(b_predicted, gain_phase), 0)
        c = max(c_predicted - scale(b_predicted, gain_step), 0)

    return gains


# ---------------------------------------------------------------------------
# Tracker
# ---------------------------------------------------------------------------


def narrow_power(value):
    return clamp(signed(value, 40), 0, (1 << CORDIC_WIDTH) - 1)


def track(corr, power, slots, settings):
    """Windows, filtered phase, phase step, rho and cos/sin of one tile

    corr: 3 (re, im) 40-bit sums of slot pairs 1..3, power: 4 40-bit sums,
    slots: 1..4. Lists in the result have one entry per slot.
    """
    assert 1 <= slots <= 4
    gains = kalman_gains(settings)
    narrowed = [narrow_power(value) for value in power]

    window_start = [True]
    phase = [0]
    step = [0]
    rho = [0]

    current_phase = 0
    current_step = 0
    measured = 0
    position = 0

    for slot in range(1, slots):
        real = saturate(signed(corr[slot - 1][0], 40), CORDIC_WIDTH)
        imag = saturate(signed(corr[slot - 1][1], 40), CORDIC_WIDTH)
        scaled, angle = vector(real, imag)

        double_magnitude = scale(scaled, GAIN_INVERSE)
        denominator = narrowed[slot - 1] + narrowed[slot]
        slot_rho = divide(double_magnitude, denominator, RHO_SHIFT)
        opens = slot_rho < (settings.threshold & 0xFFFF)

        if opens:
            current_phase = 0
            current_step = 0
            measured = 0
            position = 0
        else:
            gain_phase, gain_step = gains[position]
            position += 1
            measured = wrap32(measured + angle)
            predicted = wrap32(current_phase + current_step)
            innovation = wrap32(measured - predicted)
            correction_phase = saturate(scale(innovation, gain_phase), 32)
            correction_step = saturate(scale(innovation, gain_step), 32)
            current_phase = wrap32(predicted + correction_phase)
            current_step = wrap32(current_step + correction_step)

        window_start.append(opens)
        phase.append(current_phase)
        step.append(current_step)
        rho.append(slot_rho)

    pairs = [rotate(value) for value in phase]
    return {
        "window_start": window_start,
        "phase":        phase,
        "step":         step,
        "rho":          rho,
        "cos":          [pair[0] for pair in pairs],
        "sin":          [pair[1] for pair in pairs],
    }
