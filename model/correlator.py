# ---------------------------------------------------------------------------
# correlator.py  Lag products, powers and their accumulators
# ---------------------------------------------------------------------------

from model.fixed import (
    ACCUMULATOR_WIDTH, CROSS_LANE_WIDTH, LAG_SHIFT, LAG_SUM_WIDTH, LAG_WIDTH,
    LANES, add_saturate, check_width, narrow, sum_width,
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


def cross_lane_sum(values, width=CROSS_LANE_WIDTH):
    return check_width(sum(values), width)

# ---------------------------------------------------------------------------
# Correlator
# ---------------------------------------------------------------------------


class Correlator:
    """Words of the correlation pass in read order, one per call

    A word of four estimates passes the lanes in 4 / lanes steps, estimates
    0 and 1 first at two lanes, and each step adds its own cross-lane sums.
    """

    def __init__(self, lanes=LANES):
        self.lanes = lanes
        self.sum_width = sum_width(lanes, LAG_WIDTH)
        self.start()

    def start(self):
        self.corr = [(0, 0)] * SLOT_PAIRS
        self.power = [0] * SLOTS
        self.previous = [None, None]

    def word(self, estimates, slot, pair_select):
        """estimates: four (I, Q) of one word; pair_select 0 = antenna a, 1 = a + 8"""
        for first in range(0, len(estimates), self.lanes):
            step = slice(first, first + self.lanes)
            self.step(estimates[step], slot, pair_select, step)
        self.previous[pair_select] = list(estimates)

    def step(self, estimates, slot, pair_select, step):
        power_sum = cross_lane_sum((lane_power(lane) for lane in estimates), self.sum_width)
        self.power[slot] = add_saturate(self.power[slot], power_sum, ACCUMULATOR_WIDTH)

        if slot == 0:
            return
        previous = self.previous[pair_select][step]
        products = [lag_product(current, last) for current, last in zip(estimates, previous)]
        real_sum = cross_lane_sum((real for real, _ in products), self.sum_width)
        imag_sum = cross_lane_sum((imag for _, imag in products), self.sum_width)
        real, imag = self.corr[slot - 1]
        self.corr[slot - 1] = (
            add_saturate(real, real_sum, ACCUMULATOR_WIDTH),
            add_saturate(imag, imag_sum, ACCUMULATOR_WIDTH),
        )
