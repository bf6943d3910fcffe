"""The channel estimate's energy E(tau) fits in 24 bits for every 12-bit input.

E(tau) sums e(u) = hI(u)^2 + hQ(u)^2 over six taps, h(u) = g(u) >>> 4 and g(u) correlates 16
samples with the training symbols (doc/spec.rst, Channel estimate and timing search). The six
correlations of one window read 21 derotated samples. I and Q are independent, so
E <= 2 * max over y in [-2048, 2047]^21 of sum_u (g_u >>> 4)^2. Since |g >>> 4| <= (|g| + 15) / 16,
the bound sum_u ((|g_u| + 15) / 16)^2 is convex in y and takes its maximum at a corner of the box:
the test tries all 2^21 corners for each training sequence and shows that twice that maximum is
below 2^24, which is why the lane keeps E in 24 bits and needs no limit on the 16-bit stat_energy.
"""

import numpy as np

from lane import TSC_BITS, training_symbols

TAPS = 6
SPAN = 16
SAMPLES = TAPS + SPAN - 1


def corner_bound(tsc, low, high):
    """Twice the largest convex bound of sum_u (g_u >>> 4)^2 over the corners of [low, high]^21."""
    t = training_symbols(tsc)[5:21]
    weights = np.zeros((SAMPLES, TAPS), dtype=np.int64)
    for u in range(TAPS):
        for k in range(SPAN):
            weights[u + k, u] = t[k]
    best = 0
    codes = np.arange(1 << 16, dtype=np.int64)
    for upper in range(1 << (SAMPLES - 16)):
        # samples 0..15 from the low bits of the corner number, 16..20 from its high bits
        bits = np.concatenate([(codes[:, None] >> np.arange(16)) & 1,
                               np.broadcast_to((upper >> np.arange(SAMPLES - 16)) & 1, (codes.size, SAMPLES - 16))], axis=1)
        y = np.where(bits == 1, high, low)
        g = y @ weights
        bound = ((np.abs(g) + 15) ** 2).sum(axis=1)
        best = max(best, int(bound.max()))
    # ((|g| + 15) / 16)^2 summed, times two for I and Q, kept exact as a fraction of 256
    return 2 * best / 256


def test_energy_fits_24_bits():
    for tsc in range(len(TSC_BITS)):
        assert corner_bound(tsc, -2048, 2047) < 1 << 24, f"TSC {tsc}"


def test_bound_is_not_vacuous():
    # With 13-bit samples the same bound passes 2^24 for every sequence, so the test can fail
    for tsc in range(len(TSC_BITS)):
        assert corner_bound(tsc, -4096, 4095) >= 1 << 24, f"TSC {tsc}"
