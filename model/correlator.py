# ---------------------------------------------------------------------------
# correlator.py  Lag products, powers and their accumulators
# ---------------------------------------------------------------------------

from model.fixed import (
    ACCUMULATOR_WIDTH, CROSS_LANE_WIDTH, LAG_SHIFT, LAG_SUM_WIDTH, LAG_WIDTH,
    add_saturate, check_width, narrow,
)

SLOT_PAIRS = 3
SLOTS      = 4

# ---------------------------------------------------------------------------
# One lane
# ---------------------------------------------------------------------------


def lag_product(current, previous):
    """current * conj(previous), rounded to 12 bits"""
    ar, ai = current
    br, bi = previous
    real = check_width(ar * br + ai * bi, LAG_SUM_WIDTH)
    imag = check_width(ai * br - ar * bi, LAG_SUM_WIDTH)
    return narrow(real, LAG_SHIFT, LAG_WIDTH), narrow(imag, LAG_SHIFT, LAG_WIDTH)


def lane_power(current):
    ar, ai = current
    total = check_width(ar * ar + ai * ai, LAG_SUM_WIDTH)
    return narrow(total, LAG_SHIFT, LAG_WIDTH)


def cross_lane_sum(values):
    return check_width(sum(values), CROSS_LANE_WIDTH)

# ---------------------------------------------------------------------------
# Correlator
# ---------------------------------------------------------------------------


class Correlator:
    """Words of the correlation pass in read order, one per call"""

    def __init__(self):
        self.start()

    def start(self):
        self.corr = [(0, 0)] * SLOT_PAIRS
        self.power = [0] * SLOTS
        self.previous = [None, None]

    def word(self, lanes, slot, pair_select):
        """lanes: four (I, Q) of one word; pair_select 0 = antenna a, 1 = a + 8"""
        power_sum = cross_lane_sum(lane_power(lane) for lane in lanes)
        self.power[slot] = add_saturate(self.power[slot], power_sum, ACCUMULATOR_WIDTH)

        if slot > 0:
            previous = self.previous[pair_select]
            products = [lag_product(lanes[i], previous[i]) for i in range(len(lanes))]
            real_sum = cross_lane_sum(real for real, _ in products)
            imag_sum = cross_lane_sum(imag for _, imag in products)
            real, imag = self.corr[slot - 1]
            self.corr[slot - 1] = (
                add_saturate(real, real_sum, ACCUMULATOR_WIDTH),
                add_saturate(imag, imag_sum, ACCUMULATOR_WIDTH),
            )

        self.previous[pair_select] = list(lanes)
