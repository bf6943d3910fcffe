"""Burst and channel stimulus."""

import numpy as np

import lane

TAIL_POINT = 0


def burst_points(rng, mod, tsc):
    """Symbols 0 to 147 of a normal burst as 8PSK points."""
    points = np.zeros(148, dtype=int)
    data = list(range(3, 61)) + list(range(87, 145))
    if mod == lane.MOD_8PSK:
        points[data] = rng.integers(0, 8, len(data))
    else:
        points[data] = 4 * rng.integers(0, 2, len(data))
    points[61:87] = lane.training_points(tsc)
    points[0:3] = TAIL_POINT
    points[145:148] = TAIL_POINT
    return points


def random_channel(rng, profile="echo"):
    """Six complex taps with random phases.

    In the "echo" profile, taps 1 to 4 decay and tap 5 is a strong late
    echo. The left half decides each symbol through h_5 and the right half
    through h_0, so this profile gives both halves real decisions. In the
    "decaying" profile every tap is smaller than the one before, and the
    left half gets little to work with. Both keep h_5 well above the
    noise, so the window with the most energy starts at tap 0.
    """
    magnitudes = np.zeros(6)
    magnitudes[0] = 1.0
    for i in range(1, 5):
        magnitudes[i] = rng.uniform(0.05, 0.45) * 0.8 ** (i - 1)
    if profile == "echo":
        magnitudes[5] = rng.uniform(0.5, 0.9)
    else:
        magnitudes[5] = rng.uniform(0.15, 0.25)
    phases = np.exp(2j * np.pi * rng.random(6))
    return magnitudes * phases


def pack_sample(i_part, q_part):
    return ((int(i_part) & 0xFFF) << 12) | (int(q_part) & 0xFFF)


def received_words(rng, points, mod, channel, tau, win, snr_db=None, peak=1600.0):
    """Received 24-bit samples of a slot.

    Symbol k reaches sample tau + k through tap 0. The noiseless signal is
    scaled so that its largest I or Q magnitude is peak, then noise is
    added at snr_db below the mean signal power (none if snr_db is None),
    and sample n is rotated forward by 2 pi m / 16, which the lane's
    derotation undoes.
    """
    symbols = np.exp(2j * np.pi * np.asarray(points) / 8)
    signal = np.zeros(win, dtype=complex)
    for i, tap in enumerate(channel):
        for k in range(148):
            n = tau + k + i
            if n < win:
                signal[n] += tap * symbols[k]
    largest = max(np.max(np.abs(signal.real)), np.max(np.abs(signal.imag)))
    signal *= peak / largest
    if snr_db is not None:
        power = np.mean(np.abs(signal[tau:tau + 148]) ** 2)
        sigma = np.sqrt(power / 10 ** (snr_db / 10) / 2)
        signal = signal + sigma * (rng.normal(size=win) + 1j * rng.normal(size=win))
    rotation = np.array([lane.rotation_index(n, mod) for n in range(win)])
    signal = signal * np.exp(2j * np.pi * rotation / 16)
    i_parts = np.clip(np.rint(signal.real), -2048, 2047).astype(int)
    q_parts = np.clip(np.rint(signal.imag), -2048, 2047).astype(int)
    return [pack_sample(i_part, q_part) for i_part, q_part in zip(i_parts, q_parts)]


def make_burst(rng, mod, tsc, win, tau=None, snr_db=25.0, channel=None, peak=1600.0,
               profile="echo"):
    """A random burst through a random channel. Returns (words, points, tau, channel)."""
    if tau is None:
        tau = int(rng.integers(0, win - 147))
    if channel is None:
        channel = random_channel(rng, profile)
    points = burst_points(rng, mod, tsc)
    words = received_words(rng, points, mod, channel, tau, win, snr_db, peak)
    return words, points, tau, channel
