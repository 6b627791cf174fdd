# ---------------------------------------------------------------------------
# fixed.py  Rounding, saturation and word widths
# ---------------------------------------------------------------------------

import numpy as np

# ---------------------------------------------------------------------------
# Widths
# ---------------------------------------------------------------------------

LANES              = 2
WORD_ESTIMATES     = 4       # estimates in one memory word
ESTIMATE_WIDTH     = 16      # I and Q, signed Q1.15
LAG_SUM_WIDTH      = 33      # ar br + ai bi
LAG_SHIFT          = 20
LAG_WIDTH          = 12      # lag product and power per lane
ACCUMULATOR_WIDTH  = 40      # C(s) and P(s)
ROTATION_WIDTH     = 12      # cos and sin, signed Q1.11
ROTATION_SUM_WIDTH = 29
ROTATION_SHIFT     = 11
SCALE_SHIFT        = 16
SCALE_FACTORS      = (32768, 16384, 10923, 8192)   # 1 / (2 L) for L = 1..4
COEFFICIENT_WIDTH  = 10      # smoother taps, signed Q1.9
PREADD_WIDTH       = 17
PRODUCT_WIDTH      = 27
FILTER_SUM_WIDTH   = 29
FILTER_SHIFT       = 9


def sum_width(operands, width):
    """Exact signed width of a sum of operands words of width bits"""
    low = operands * -(1 << (width - 1))
    high = operands * ((1 << (width - 1)) - 1)
    result = 1
    while not (-(1 << (result - 1)) <= low and high < (1 << (result - 1))):
        result += 1
    return result


# Guard bits of the cross-lane and window sums: the carry of an N-operand sum
# takes exactly the columns that its extreme value needs ("Design and
# Implementation of Accelerators for Application Specific Neural Processing",
# Chapter 6, Sections 6.1.1 to 6.1.3), so 2 x 12 bits take 13, 4 x 12 bits
# take 14 and 8 x 16 bits take 19, with no saturation.
CROSS_LANE_WIDTH = sum_width(LANES, LAG_WIDTH)
WINDOW_WIDTH     = sum_width(2 * 4, ESTIMATE_WIDTH)

# ---------------------------------------------------------------------------
# Two's complement
# ---------------------------------------------------------------------------


def to_signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def to_unsigned(value, width):
    return value & ((1 << width) - 1)


def fits(value, width):
    low = -(1 << (width - 1))
    high = (1 << (width - 1)) - 1
    return bool(np.all((low <= value) & (value <= high)))


def check_width(value, width):
    """Pass value through, raising when it needs more than width bits"""
    if not fits(value, width):
        raise OverflowError(f"{value} exceeds {width} signed bits")
    return value

# ---------------------------------------------------------------------------
# Rounding and saturation
# ---------------------------------------------------------------------------


def round_shift(value, shift):
    """value / 2^shift rounded half away from zero (ints or int64 arrays)"""
    half = (1 << shift) >> 1
    negative = value < 0
    magnitude = (abs(value) + half) >> shift
    return magnitude - 2 * magnitude * negative


def saturate(value, width):
    high = (1 << (width - 1)) - 1
    low = -high - 1
    if isinstance(value, np.ndarray):
        return np.clip(value, low, high)
    return min(max(value, low), high)


def narrow(value, shift, width):
    return saturate(round_shift(value, shift), width)


def add_saturate(total, term, width):
    return saturate(total + term, width)
