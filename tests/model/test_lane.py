"""Lane model tests."""

import numpy as np
import pytest

import channel
import lane

GMSK = lane.MOD_GMSK
PSK8 = lane.MOD_8PSK


def data_errors(result, points, symbols):
    return [k for k in symbols if result.symbols[k] != points[k]]


def expected_soft_signs(points, mod):
    signs = []
    for k in lane.DATA_SYMBOLS:
        bits = (points[k] // 4,) if mod == GMSK else lane.GRAY[int(points[k])]
        signs.extend(-1 if bit else 1 for bit in bits)
    return signs


def test_rotation_tables():
    assert lane.COS_TABLE[:5] == [1024, 946, 724, 392, 0]
    assert lane.SIN_TABLE[:5] == [0, 392, 724, 946, 1024]
    assert lane.COS_TABLE[8] == -1024 and lane.SIN_TABLE[12] == -1024


def test_derotation_formula():
    # sample 3 in 8PSK uses m = 9, sample 5 in GMSK uses m = 4
    assert lane.rotation_index(3, PSK8) == 9
    assert lane.rotation_index(5, GMSK) == 4
    samples = [(0, 0), (0, 0), (0, 0), (1000, -500)]
    y = lane.derotate(samples, PSK8)
    c, s = -946, -392
    assert y[3] == ((1000 * c - 500 * s + 512) >> 10, (-500 * c - 1000 * s + 512) >> 10)


def test_derotation_saturates():
    # sample 1 in 8PSK uses m = 3
    y = lane.derotate([(2047, 2047), (2047, 2047)], PSK8)
    assert y[1] == (2047, (2047 * (392 - 946) + 512) >> 10)
    y = lane.derotate([(0, 0), (-2048, -2048)], GMSK)
    assert y[1] == (-2048, 2047)


def test_derotation_undoes_rotation():
    rng = np.random.default_rng(4)
    for mod in (GMSK, PSK8):
        base = rng.integers(-1500, 1500, (64, 2))
        rotated = []
        for n, (i_part, q_part) in enumerate(base):
            turn = np.exp(2j * np.pi * lane.rotation_index(n, mod) / 16)
            value = complex(i_part, q_part) * turn
            rotated.append((int(round(value.real)), int(round(value.imag))))
        y = lane.derotate(rotated, mod)
        error = np.abs(np.array(y) - base)
        assert error.max() <= 2


def test_rot_matches_point():
    rng = np.random.default_rng(5)
    for _ in range(200):
        a, b = (int(v) for v in rng.integers(-2048, 2048, 2))
        for point in range(8):
            got = complex(*lane.rot((a, b), point))
            want = complex(a, b) * np.exp(2j * np.pi * point / 8)
            limit = 1e-9 if point % 2 == 0 else 1.5
            assert abs(got.real - want.real) <= limit
            assert abs(got.imag - want.imag) <= limit


def test_rot_exact_values():
    assert lane.rot((100, 50), 2) == (-50, 100)
    assert lane.rot((100, 50), 1) == (((50 * 181 + 128) >> 8), ((150 * 181 + 128) >> 8))
    assert lane.rot((-3, 0), 1) == (-2, -2)

    # 128 * 181 + 128 is a multiple of 256, so the rounding constant shows
    assert lane.rot((128, 0), 1) == (91, 91)
    assert lane.rot((-128, 0), 1) == (-90, -90)
    assert lane.rot((0, 128), 3) == (-90, -90)
    assert lane.rot((128, 0), 7) == (91, -90)


def test_trellis_two_steps_by_hand():
    taps = [(100, 0), (0, 0), (0, 0), (0, 0), (0, 0), (0, 0)]
    half = lane.trellis_half(lambda k: (100, 0), [1, 2], taps, 0, [0, 0, 0, 0], False)

    # step 1 starts from state 0 only
    assert half.decisions[0] == [0] * 8
    assert half.differences[0] == [255] * 8

    # step 1 metrics are |100 - ROT|: 0, 100, 200, 300, 200, 300, 200, 100 for points 0 to 7
    # step 2 into point 0 sees the same branch metric 0 from every state
    assert half.decisions[1][0] == 0
    assert half.differences[1][0] == (100 - 0) >> 3
    # into point 1 the branch metric is 100 from every state
    assert half.decisions[1][1] == 0
    assert half.differences[1][1] == 100 >> 3
    assert half.path[2] == (0, 12)
    assert half.path[1] == (0, 255)


def test_trellis_gmsk_keeps_two_states():
    taps = [(100, 0), (0, 0), (0, 0), (0, 0), (0, 0), (0, 0)]
    half = lane.trellis_half(lambda k: (-100, 0), [1, 2, 3], taps, 0, [0, 0, 0, 0], True)
    for decision in half.decisions[1:]:
        assert decision[0] in (0, 4) and decision[4] in (0, 4)
    assert [half.path[k][0] for k in (1, 2, 3)] == [4, 4, 4]
    # after step 1, state 0 trails state 4 by the branch metric 200
    assert half.path[2][1] == 200 >> 3


def test_training_sequence_zero():
    assert lane.training_bits(0) == [0, 0, 1, 0, 0, 1, 0, 1, 1, 1, 0, 0, 0, 0,
                                     1, 0, 0, 0, 1, 0, 0, 1, 0, 1, 1, 1]


@pytest.mark.parametrize("mod", [GMSK, PSK8])
def test_one_tap_each_half_noiseless(mod):
    # h_0 carries the right half and h_5 the left half
    rng = np.random.default_rng(10 + mod)
    taps = np.array([1, 0, 0, 0, 0, 1j])
    for tsc in range(8):
        words, points, tau, _ = channel.make_burst(rng, mod, tsc, 150, tau=0, snr_db=None,
                                                   channel=taps, peak=2040.0)
        result = lane.equalize(words, 150, tsc, 0)
        assert result.mod == mod
        assert result.tau == 0
        assert data_errors(result, points, lane.DATA_SYMBOLS) == []
        assert all(abs(value) == 31 for value in result.soft)
        signs = [1 if value > 0 else -1 for value in result.soft]
        assert signs == expected_soft_signs(points, mod)


@pytest.mark.parametrize("mod", [GMSK, PSK8])
def test_single_tap_noiseless(mod):
    # a single tap at h_0 decides the right half fully and leaves the left half blind
    rng = np.random.default_rng(20 + mod)
    taps = np.array([1, 0, 0, 0, 0, 0])
    words, points, tau, _ = channel.make_burst(rng, mod, 3, 156, tau=0, snr_db=None,
                                               channel=taps, peak=1600.0)
    result = lane.equalize(words, 156, 3, 0)
    assert result.tau == 0
    assert result.taps[0][0] in (1599, 1600) and abs(result.taps[0][1]) <= 1
    assert data_errors(result, points, range(87, 145)) == []
    per_symbol = 3 if mod == PSK8 else 1
    right = result.soft[58 * per_symbol:]
    left = result.soft[:58 * per_symbol]
    assert all(abs(value) == 31 for value in right)
    assert all(value == 0 for value in left)


def test_timing_search_finds_tau():
    rng = np.random.default_rng(30)
    for win in (150, 156, 170):
        for tau in range(0, win - 147, 2):
            mod = int(rng.integers(0, 2))
            tsc = int(rng.integers(0, 8))
            words, _, _, _ = channel.make_burst(rng, mod, tsc, win, tau=tau, snr_db=25.0)
            result = lane.equalize(words, win, tsc, 0)
            assert result.tau == tau, (win, tau, result.tau)


def test_training_correlation_sidelobes():
    for tsc in range(8):
        t = lane.training_symbols(tsc)
        for shift in range(-5, 6):
            total = sum(t[k + shift] * t[k] for k in range(5, 21))
            assert total == (16 if shift == 0 else 0), (tsc, shift)


def test_tap_estimate_rounds_down():
    # only y(66) is set, which meets t_5 = -1 of code 0 in g(0)
    y = [(0, 0)] * 148
    y[66] = (17, -33)
    estimate = lane.estimate(y, 148, 0)
    assert estimate.taps[0] == (-2, 2)
    assert estimate.energy == 8


def test_first_maximum_wins_a_tie():
    # the training sequence alone, delayed by 3: windows 0 to 3 hold the same energy
    t = lane.training_symbols(6)
    y = [(0, 0)] * 156
    for k in range(26):
        y[61 + 3 + k] = (400 * t[k], -160 * t[k])
    estimate = lane.estimate(y, 156, 6)
    assert estimate.energies[:4] == [400 ** 2 + 160 ** 2] * 4
    assert estimate.tau == 0
    assert estimate.taps[3] == (400, -160)


@pytest.mark.parametrize("mod", [GMSK, PSK8])
def test_modulation_detection(mod):
    rng = np.random.default_rng(40 + mod)
    for _ in range(12):
        tsc = int(rng.integers(0, 8))
        profile = "echo" if rng.random() < 0.5 else "decaying"
        words, _, _, _ = channel.make_burst(rng, mod, tsc, 160, snr_db=15.0, profile=profile)
        assert lane.equalize(words, 160, tsc, 0).mod == mod
        assert lane.equalize(words, 160, tsc, 3).mod == mod


def test_forced_modulation():
    rng = np.random.default_rng(50)
    words, _, _, _ = channel.make_burst(rng, PSK8, 2, 156, snr_db=25.0)
    forced = lane.equalize(words, 156, 2, 1)
    assert forced.mod == GMSK and len(forced.soft) == 116
    words, _, _, _ = channel.make_burst(rng, GMSK, 2, 156, snr_db=25.0)
    forced = lane.equalize(words, 156, 2, 2)
    assert forced.mod == PSK8 and len(forced.soft) == 348


def test_good_snr_has_no_errors():
    rng = np.random.default_rng(60)
    for mod, snr in ((PSK8, 30.0), (GMSK, 14.0)):
        for _ in range(6):
            tsc = int(rng.integers(0, 8))
            words, points, _, _ = channel.make_burst(rng, mod, tsc, 158, snr_db=snr)
            result = lane.equalize(words, 158, tsc, 0)
            assert data_errors(result, points, lane.DATA_SYMBOLS) == []
            assert len(result.soft) == (348 if mod == PSK8 else 116)
            assert all(-31 <= value <= 31 for value in result.soft)


def test_silent_burst_ties_to_lowest_state():
    # every sum ties, so every decision is state 0 and every difference 0
    result = lane.equalize([0] * 156, 156, 0, 2)
    assert result.tau == 0 and result.energy == 0
    assert all(result.symbols[k] == 0 for k in lane.DATA_SYMBOLS)
    assert result.soft == [0] * 348

    # equal energies choose GMSK
    result = lane.equalize([0] * 156, 156, 0, 0)
    assert result.mod == GMSK and result.soft == [0] * 116


def test_stat_energy_field():
    # E never reaches 2^24 (test_energy_bound.py), and the model refuses one that does
    result = lane.LaneResult(1, 0, 70000 << 8, [], {}, [])
    with pytest.raises(AssertionError):
        result.stat_energy
    result = lane.LaneResult(1, 0, (1234 << 8) + 255, [], {}, [])
    assert result.stat_energy == 1234
