"""Equalizer lane reference model."""

import math
from dataclasses import dataclass, field

# training sequences, bit 0 in the most significant of 26 bits
TSC_BITS = [0x0970897, 0x0B778B7, 0x10EE90E, 0x11ED11E,
            0x06B906B, 0x13AC13A, 0x29F629F, 0x3BC4BBC]

# 8PSK Gray map, bits in emission order
GRAY = {0: (1, 1, 1), 1: (0, 1, 1), 2: (0, 1, 0), 3: (0, 0, 0),
        4: (0, 0, 1), 5: (1, 0, 1), 6: (1, 0, 0), 7: (1, 1, 0)}

COS_TABLE = [int(round(1024 * math.cos(2 * math.pi * m / 16))) for m in range(16)]
SIN_TABLE = [int(round(1024 * math.sin(2 * math.pi * m / 16))) for m in range(16)]

METRIC_MAX = (1 << 20) - 1
DATA_SYMBOLS = list(range(3, 61)) + list(range(87, 145))

MOD_GMSK = 0
MOD_8PSK = 1


def training_bits(tsc):
    word = TSC_BITS[tsc]
    return [(word >> (25 - k)) & 1 for k in range(26)]


def training_symbols(tsc):
    """Training symbols t_k as +1 or -1."""
    return [1 - 2 * bit for bit in training_bits(tsc)]


def training_points(tsc):
    """Training symbols as 8PSK points (0 for +1, 4 for -1)."""
    return [4 * bit for bit in training_bits(tsc)]


def sat12(value):
    return max(-2048, min(2047, value))


def split_sample(word):
    """Split a 24-bit sample into signed I and Q."""
    i_part = (word >> 12) & 0xFFF
    q_part = word & 0xFFF
    if i_part >= 2048:
        i_part -= 4096
    if q_part >= 2048:
        q_part -= 4096
    return i_part, q_part


def rotation_index(n, mod):
    step = 3 if mod == MOD_8PSK else 4
    return (step * n) % 16


def derotate(samples, mod):
    """Derotate (I, Q) samples of a slot, sample n by -2 pi m / 16."""
    result = []
    for n, (r_i, r_q) in enumerate(samples):
        m = rotation_index(n, mod)
        c = COS_TABLE[m]
        s = SIN_TABLE[m]
        y_i = sat12((r_i * c + r_q * s + 512) >> 10)
        y_q = sat12((r_q * c - r_i * s + 512) >> 10)
        result.append((y_i, y_q))
    return result


@dataclass
class Estimate:
    tau: int
    energy: int
    taps: list
    energies: list = field(default_factory=list)


def estimate(y, win, tsc):
    """Correlate, search the timing and pick the taps for one derotation."""
    t = training_symbols(tsc)
    search = win - 147
    h = []
    for u in range(search + 5):
        g_i = 0
        g_q = 0
        for k in range(5, 21):
            s_i, s_q = y[61 + u + k]
            g_i += s_i * t[k]
            g_q += s_q * t[k]
        h.append((g_i >> 4, g_q >> 4))
    e = [h_i * h_i + h_q * h_q for h_i, h_q in h]
    energies = [sum(e[tau:tau + 6]) for tau in range(search)]

    # first maximum
    best = 0
    for tau in range(1, search):
        if energies[tau] > energies[best]:
            best = tau
    return Estimate(best, energies[best], h[best:best + 6], energies)


def rot(tap, point):
    """Tap times the 8PSK point, with the 181/256 diagonal."""
    a, b = tap
    for _ in range(point >> 1):
        a, b = -b, a
    if point & 1:
        a, b = ((a - b) * 181 + 128) >> 8, ((a + b) * 181 + 128) >> 8
    return a, b


@dataclass
class HalfResult:
    steps: list
    decisions: list
    differences: list
    path: dict


def trellis_half(y_of_step, steps, taps, start_state, start_survivor, gmsk):
    """Run one half of the trellis and trace it back.

    y_of_step gives the sample for each step; start_survivor lists s_1 to s_4.
    Returns the traced state of each step and its metric difference.
    """
    rot_table = [[rot(tap, point) for point in range(8)] for tap in taps]
    symbols = (0, 4) if gmsk else tuple(range(8))

    metric = [METRIC_MAX] * 8
    metric[start_state] = 0
    survivor = [[0, 0, 0, 0] for _ in range(8)]
    survivor[start_state] = list(start_survivor)

    decisions = []
    differences = []
    for k in steps:
        y_i, y_q = y_of_step(k)

        # survivor part of each prediction
        tail = []
        for p in range(8):
            a = rot_table[1][p][0]
            b = rot_table[1][p][1]
            for i in range(2, 6):
                term = rot_table[i][survivor[p][i - 2]]
                a += term[0]
                b += term[1]
            tail.append((a, b))

        new_metric = [METRIC_MAX] * 8
        decision = [0] * 8
        difference = [0] * 8
        for x in symbols:
            head_i, head_q = rot_table[0][x]
            sums = []
            for p in range(8):
                pred_i = head_i + tail[p][0]
                pred_q = head_q + tail[p][1]
                sums.append(metric[p] + abs(y_i - pred_i) + abs(y_q - pred_q))
            order = sorted(range(8), key=lambda p: (sums[p], p))
            best = order[0]
            new_metric[x] = sums[best]
            decision[x] = best
            difference[x] = min((sums[order[1]] - sums[best]) >> 3, 255)

        # Sums are compared unsaturated, and the unused GMSK states are set after the
        # normalization. Neither choice can change an output.
        least = min(new_metric[x] for x in symbols)
        for x in range(8):
            if x in symbols:
                new_metric[x] = min(new_metric[x] - least, METRIC_MAX)
            else:
                new_metric[x] = METRIC_MAX

        survivor = [[decision[x]] + survivor[decision[x]][:3] for x in range(8)]
        metric = new_metric
        decisions.append(decision)
        differences.append(difference)

    # trace back from the least final metric
    state = min(range(8), key=lambda x: (metric[x], x))
    path = {}
    for index in range(len(steps) - 1, -1, -1):
        k = steps[index]
        path[k] = (state, differences[index][state])
        state = decisions[index][state]
    return HalfResult(list(steps), decisions, differences, path)


@dataclass
class LaneResult:
    mod: int
    tau: int
    energy: int
    taps: list
    symbols: dict
    soft: list

    @property
    def stat_energy(self):
        # E fits in 24 bits for every 12-bit input (tests/model/test_energy_bound.py)
        assert self.energy < 1 << 24
        return self.energy >> 8


def equalize(words, win, tsc, mod_field):
    """Run one burst job. words are the win 24-bit samples of the slot."""
    win = min(max(win, 148), 170)
    samples = [split_sample(word) for word in words[:win]]
    y_by_mod = {}
    est_by_mod = {}
    for mod in (MOD_GMSK, MOD_8PSK):
        y_by_mod[mod] = derotate(samples, mod)
        est_by_mod[mod] = estimate(y_by_mod[mod], win, tsc)

    # modulation decision
    if mod_field == 1:
        mod = MOD_GMSK
    elif mod_field == 2:
        mod = MOD_8PSK
    elif est_by_mod[MOD_8PSK].energy > est_by_mod[MOD_GMSK].energy:
        mod = MOD_8PSK
    else:
        mod = MOD_GMSK
    y = y_by_mod[mod]
    est = est_by_mod[mod]
    tau = est.tau
    taps = est.taps
    gmsk = mod == MOD_GMSK
    t = training_points(tsc)

    # right half forward
    right = trellis_half(lambda k: y[tau + k], list(range(87, 148)), taps,
                         t[25], [t[24], t[23], t[22], t[21]], gmsk)

    # left half backward
    left = trellis_half(lambda k: y[tau + k + 5], list(range(60, -1, -1)),
                        list(reversed(taps)), t[0], [t[1], t[2], t[3], t[4]], gmsk)

    # decided symbols and their reliabilities
    symbols = {}
    for half in (left, right):
        for k, (state, _) in half.path.items():
            symbols[k] = state
    reliability = {}
    for k in range(87, 145):
        reliability[k] = right.path[k + 1][1]
    for k in range(3, 61):
        reliability[k] = left.path[k - 1][1]

    # soft values
    soft = []
    for k in DATA_SYMBOLS:
        magnitude = min(reliability[k] >> 2, 31)
        if gmsk:
            bits = (1 if symbols[k] == 4 else 0,)
        else:
            bits = GRAY[symbols[k]]
        for bit in bits:
            soft.append(-magnitude if bit else magnitude)
    return LaneResult(mod, tau, est.energy, taps, symbols, soft)
