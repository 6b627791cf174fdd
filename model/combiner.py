# ---------------------------------------------------------------------------
# combiner.py  Derotation, window sum and scaling
# ---------------------------------------------------------------------------

from model.fixed import (
    ESTIMATE_WIDTH, ROTATION_SHIFT, ROTATION_SUM_WIDTH, SCALE_FACTORS,
    SCALE_SHIFT, WINDOW_WIDTH, add_saturate, check_width, narrow,
)

# ---------------------------------------------------------------------------
# One lane
# ---------------------------------------------------------------------------


def derotate(estimate, cosine, sine):
    """estimate * (cos - j sin), rounded to 16 bits"""
    xr, xi = estimate
    real = check_width(xr * cosine + xi * sine, ROTATION_SUM_WIDTH)
    imag = check_width(xi * cosine - xr * sine, ROTATION_SUM_WIDTH)
    return (
        narrow(real, ROTATION_SHIFT, ESTIMATE_WIDTH),
        narrow(imag, ROTATION_SHIFT, ESTIMATE_WIDTH),
    )


def scale(total, length):
    """Window sum times 1 / (2 L)"""
    return narrow(total * SCALE_FACTORS[length - 1], SCALE_SHIFT, ESTIMATE_WIDTH)

# ---------------------------------------------------------------------------
# Combiner
# ---------------------------------------------------------------------------


class Combiner:
    """Words of the combining pass in read order, one per call

    cosine and sine hold the pair of each slot. Each lane keeps one window
    accumulator per antenna of the pair.
    """

    def __init__(self, cosine, sine):
        self.cosine = list(cosine)
        self.sine = list(sine)
        self.totals = [None, None]

    def word(self, lanes, slot, pair_select, first, last, length):
        """Returns the four joint estimates when last, else None"""
        if first:
            self.totals[pair_select] = [(0, 0)] * len(lanes)

        totals = self.totals[pair_select]
        for i, lane in enumerate(lanes):
            real, imag = derotate(lane, self.cosine[slot], self.sine[slot])
            total_real, total_imag = totals[i]
            totals[i] = (
                add_saturate(total_real, real, WINDOW_WIDTH),
                add_saturate(total_imag, imag, WINDOW_WIDTH),
            )

        if not last:
            return None
        return [(scale(real, length), scale(imag, length)) for real, imag in totals]
