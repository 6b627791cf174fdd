# ---------------------------------------------------------------------------
# smoother.py  Five-tap symmetric filter across subcarriers
# ---------------------------------------------------------------------------

import numpy as np

from model.fixed import (
    ESTIMATE_WIDTH, FILTER_SHIFT, FILTER_SUM_WIDTH, PREADD_WIDTH,
    PRODUCT_WIDTH, check_width, narrow,
)
from model.stream import GROUPS, SUBCARRIERS

# Mirrored neighbours: x[-1] = x[1], x[-2] = x[2], x[48] = x[46], x[49] = x[45]
_INDEX = np.arange(SUBCARRIERS)
_LAST  = SUBCARRIERS - 1


def _neighbour(offset):
    index = _INDEX + offset
    index = np.where(index < 0, -index, index)
    return np.where(index > _LAST, 2 * _LAST - index, index)


NEIGHBOURS = {offset: _neighbour(offset) for offset in (-2, -1, 1, 2)}


def smooth_band(band, coefficients):
    """One band of one antenna and window, 48 values of one component"""
    c0, c1, c2 = coefficients
    x = np.asarray(band, dtype=np.int64)

    inner = check_width(x[NEIGHBOURS[-1]] + x[NEIGHBOURS[1]], PREADD_WIDTH)
    outer = check_width(x[NEIGHBOURS[-2]] + x[NEIGHBOURS[2]], PREADD_WIDTH)

    total = (
        check_width(c0 * x, PRODUCT_WIDTH)
        + check_width(c1 * inner, PRODUCT_WIDTH)
        + check_width(c2 * outer, PRODUCT_WIDTH)
    )
    return narrow(check_width(total, FILTER_SUM_WIDTH), FILTER_SHIFT, ESTIMATE_WIDTH)


def band_known(known):
    """Outputs whose five taps all rest on known inputs"""
    known = np.asarray(known, dtype=bool)
    result = known.copy()
    for index in NEIGHBOURS.values():
        result &= known[index]
    return result


def emission_order(pair):
    """(antenna, group) of the output beats of one antenna pair"""
    order = []
    for group in range(GROUPS):
        for antenna in (pair, pair + 8):
            if group >= 1:
                order.append((antenna, group - 1))
            if group == GROUPS - 1:
                order.append((antenna, group))
    return order
