# ============================================================================
# grid_rates.py   Grid test margins by size and pattern, outside CI
# ============================================================================

import argparse
import dataclasses
import math
import multiprocessing
import sys

import numpy as np

from che_model import (CONTINUAL, GAP_STEP, GAP_TAPS, KMAX, P2_COUNT, QPSK, W_SEQUENCE,
                       gap_energy, grid_sums, grid_verdict, pilot_map)
from channel import AMPLITUDE, FFT_POINTS, SCALE, ChannelSettings, FrameFormat, Link, Stream

CHANNEL = ChannelSettings(delays=(0.10, 0.125, 0.16), powers_db=(0.0, -3.0, -8.0),
                          doppler=0.01, snr_db=30.0)
DATA_SYMBOLS = {0: 3000, 1: 1500}
L_DATA = 100
SIZE_NAMES = {0: "1K", 1: "2K"}
RULES = ("rule", "A or C", "gap", "CP kept", "A only", "A, CP kept")
CHECKED = 50
PARTS = ("rates", "margins", "noise", "chance")

# One path at the same receive level, turning with the same Doppler shift
FLAT = ChannelSettings(delays=(0.0,), powers_db=(0.0,), doppler=0.01, snr_db=30.0,
                       fading=False)
CHANCE_CHANNELS = (("three paths", CHANNEL), ("one path", FLAT))
CHANCE_SYMBOLS = 100000
BATCH = 400
CHUNK = 20000

# More first data symbols of the worst case, 1K PP1 on three paths
FIRST_EXTRA = {(0, 0, 0): 300000}

# Channel draws held still over the frames, in chunks of draws
HELD_SYMBOLS = 5000
HELD_CHUNKS = 10

# Symbols an hour at the 64/7 MHz sample rate and a guard of Tu/4
SYMBOLS_PER_HOUR = {size: 3600 * 64e6 / 7 / (1.25 * points)
                    for size, points in FFT_POINTS.items()}


# ---------------------------------------------------------------------------
# Grid figures of one symbol
# ---------------------------------------------------------------------------

def correlation_ratio(sums, alone=False):
    a, c, b = sums
    top = abs(a[0]) + abs(a[1]) if alone else max(abs(a[0]) + abs(a[1]), abs(c[0]) + abs(c[1]))
    return 4 * top / b


def ratios(symbol, fft_size, pattern):
    """Figures above 1 for a grid: the verdict's, A or C, the gap test
    B/(32E), A or C with the continual pilots kept, and A alone left out and
    kept. Also 32E/B."""
    kmax = KMAX[fft_size]
    blanked = grid_sums(symbol.y0, symbol.y1, kmax, frozenset(CONTINUAL[fft_size, pattern]))
    kept = grid_sums(symbol.y0, symbol.y1, kmax)
    energy = gap_energy(symbol.y0, symbol.y1, kmax)
    b = blanked[2]
    gap = b / (32 * energy) if energy else math.inf
    correlation = correlation_ratio(blanked)
    figures = [max(correlation, gap), correlation, gap, correlation_ratio(kept),
               correlation_ratio(blanked, True), correlation_ratio(kept, True)]
    return figures, 32 * energy / b


# ---------------------------------------------------------------------------
# False grids on data symbols
# ---------------------------------------------------------------------------

def measure(fft_size, pattern, count):
    fmt = FrameFormat(fft_size=fft_size, pilot_pattern=pattern, l_data=L_DATA, closing=0,
                      constellation=QPSK)
    stream = Stream(fmt, CHANNEL, seed=1000 + 10 * fft_size + pattern)
    false_grids = [0] * len(RULES)
    smallest_p2 = [math.inf] * len(RULES)
    smallest_gap = math.inf
    data = p2 = 0
    while data < count:
        symbol = stream.next_symbol()
        figures, gap = ratios(symbol, fft_size, pattern)
        verdict = grid_verdict(symbol.y0, symbol.y1, fft_size, pattern)

        # the model's verdict and the figure of the rule must agree
        if verdict != (figures[0] > 1):
            raise ValueError(f"verdict and ratio differ at l {symbol.l}")

        if symbol.kind == "data":
            data += 1
            smallest_gap = min(smallest_gap, gap)
            for rule, figure in enumerate(figures):
                false_grids[rule] += figure > 1
        elif symbol.kind == "p2":
            p2 += 1
            for rule, figure in enumerate(figures):
                smallest_p2[rule] = min(smallest_p2[rule], figure)
    return data, false_grids, smallest_gap, p2, smallest_p2


def print_rates(sizes, jobs):
    print("False grids on data symbols of the model tests' channel, and the smallest figure "
          "on P2 symbols (a grid above 1)")
    print(f"{'size':6s}{'pattern':9s}{'data':>6s}" + "".join(f"{r:>11s}" for r in RULES)
          + f"{'32E/B':>8s}{'P2':>6s}" + "".join(f"{r:>11s}" for r in RULES))
    cases = [(fft_size, pattern, DATA_SYMBOLS[fft_size]) for fft_size in sizes
             for pattern in sorted(p for size, p in CONTINUAL if size == fft_size
                                   and CONTINUAL[size, p])]
    with multiprocessing.Pool(jobs) as pool:
        results = dict(zip(cases, pool.starmap(measure, cases)))

    for fft_size in sizes:
        total_data = total_p2 = 0
        total_false = [0] * len(RULES)
        total_smallest = [math.inf] * len(RULES)
        total_gap = math.inf
        rows = [(case, result) for case, result in results.items() if case[0] == fft_size]
        for case, (data, false_grids, gap, p2, smallest_p2) in rows:
            print(f"{SIZE_NAMES[fft_size]:6s}{'PP' + str(case[1] + 1):9s}{data:6d}"
                  + "".join(f"{n:11d}" for n in false_grids) + f"{gap:8.3f}{p2:6d}"
                  + "".join(f"{r:11.3f}" for r in smallest_p2))
            total_data += data
            total_p2 += p2
            total_false = [t + n for t, n in zip(total_false, false_grids)]
            total_smallest = [min(t, r) for t, r in zip(total_smallest, smallest_p2)]
            total_gap = min(total_gap, gap)
        print(f"{SIZE_NAMES[fft_size]:6s}{'total':9s}{total_data:6d}"
              + "".join(f"{n:11d}" for n in total_false) + f"{total_gap:8.3f}{total_p2:6d}"
              + "".join(f"{r:11.3f}" for r in total_smallest))


# ---------------------------------------------------------------------------
# P2 symbols of many channels at once
# ---------------------------------------------------------------------------

def p2_pilots(fft_size, delays, powers, rng, gain=0.5, snr_db=None):
    """Quantized samples z_m = (1 - 2*w_3m) * Y[3m] of both branches of
    one P2 symbol per channel, as (channels, 2, M + 1) complex integers.

    delays and powers hold one row per channel in fractions of Tu and linear
    power, a path of power 0 being absent. Each branch takes its own random
    phases. snr_db is per data cell, as in the channel of the model tests."""
    kmax = KMAX[fft_size]
    points = FFT_POINTS[fft_size]
    bins = (np.arange(0, kmax + 1, 3) - kmax // 2) % points
    samples = np.round(np.asarray(delays) * points)
    powers = np.asarray(powers) / np.asarray(powers).sum(axis=1, keepdims=True) * gain ** 2
    phases = np.exp(2j * np.pi * rng.uniform(0, 1, (len(powers), 2, powers.shape[1])))
    gains = np.sqrt(powers)[:, None, :] * phases
    turns = np.exp(-2j * np.pi * bins[:, None] * samples[:, None, :] / points)
    response = np.einsum("cbp,cmp->cbm", gains, turns)
    y = AMPLITUDE["p2"] * response
    if snr_db is not None:
        noise = gain ** 2 * 10 ** (-snr_db / 10)
        y = y + np.sqrt(noise / 2) * (rng.standard_normal(y.shape)
                                      + 1j * rng.standard_normal(y.shape))
    re = np.clip(np.rint(128 * y.real), -512, 511).astype(np.int64)
    im = np.clip(np.rint(128 * y.imag), -512, 511).astype(np.int64)
    return re, im


def vector_sums(re, im, fft_size, pattern):
    """A, C, B and E of section 5.5 for every channel, in integers."""
    kmax = KMAX[fft_size]
    blank = np.array([3 * m in CONTINUAL[fft_size, pattern] for m in range(kmax // 3 + 1)])
    br, bi = np.where(blank, 0, re), np.where(blank, 0, im)
    a_r = (br[..., :-1] * br[..., 1:] + bi[..., :-1] * bi[..., 1:]).sum(axis=(1, 2))
    a_i = (bi[..., :-1] * br[..., 1:] - br[..., :-1] * bi[..., 1:]).sum(axis=(1, 2))
    # C leaves out the pair that ends at Kmax
    c_r = (br[..., :-3] * br[..., 2:-1] + bi[..., :-3] * bi[..., 2:-1]).sum(axis=(1, 2))
    c_i = (bi[..., :-3] * br[..., 2:-1] - br[..., :-3] * bi[..., 2:-1]).sum(axis=(1, 2))
    b = (br ** 2 + bi ** 2).sum(axis=(1, 2))
    top = np.maximum(np.abs(a_r) + np.abs(a_i), np.abs(c_r) + np.abs(c_i))

    # turn by -pi*m/4, scaled by 7 or 5*(1 - j)
    m = np.arange(re.shape[-1])
    odd = m % 2 == 1
    vr = np.where(odd, 5 * (re + im), 7 * re)
    vi = np.where(odd, 5 * (im - re), 7 * im)
    quarter = m // 2 % 4
    vr, vi = (np.select([quarter == 0, quarter == 1, quarter == 2], [vr, vi, -vr], -vi),
              np.select([quarter == 0, quarter == 1, quarter == 2], [vi, -vr, -vi], vr))
    # every eighth output from m = 15, which fits 20 bits
    outputs = np.arange(len(GAP_TAPS), re.shape[-1], GAP_STEP)
    ur = sum(t * vr[..., outputs - i] for i, t in enumerate(GAP_TAPS))
    ui = sum(t * vi[..., outputs - i] for i, t in enumerate(GAP_TAPS))
    energy = (((ur + 64) >> 7) ** 2 + ((ui + 64) >> 7) ** 2).sum(axis=(1, 2))
    return top, b, energy


def model_check(re, im, fft_size, pattern, top, b, energy):
    """Compares the first channels with the model's own sums."""
    kmax = KMAX[fft_size]
    signs = [1 - 2 * W_SEQUENCE[k] for k in range(0, kmax + 1, 3)]
    for c in range(min(CHECKED, len(b))):
        y = [[(0, 0)] * (kmax + 1) for _ in range(2)]
        for branch in range(2):
            for m, sign in enumerate(signs):
                y[branch][3 * m] = (sign * int(re[c, branch, m]), sign * int(im[c, branch, m]))
        a, cc, bb = grid_sums(y[0], y[1], kmax, frozenset(CONTINUAL[fft_size, pattern]))
        expected = (max(abs(a[0]) + abs(a[1]), abs(cc[0]) + abs(cc[1])), bb,
                    gap_energy(y[0], y[1], kmax))
        if expected != (top[c], b[c], energy[c]):
            raise ValueError(f"vector sums differ from the model at channel {c}")


def channel_sets(fft_size, rng, count):
    """Channels with every path between 0 and Tu/4, as (name, delays, powers)."""
    points = FFT_POINTS[fft_size]
    single = np.arange(points // 4 + 1)[:, None] / points
    sets = [("one path, 0 to Tu/4", single, np.ones_like(single))]

    moved = np.array([0.0, 1 / 9, 2 / 9]) + rng.uniform(-0.005, 0.005, (count, 3))
    down = np.concatenate((np.zeros((count, 1)), rng.uniform(-0.5, 0.0, (count, 2))), axis=1)
    sets.append(("three equal, moved", np.clip(moved, 0.0, 0.25), 10 ** (down / 10)))

    paths = rng.integers(2, 7, count)
    delays = rng.uniform(0.0, 0.25, (count, 6))
    powers = 10 ** (rng.uniform(-15.0, 0.0, (count, 6)) / 10)
    powers[np.arange(6)[None, :] >= paths[:, None]] = 0.0
    sets.append(("2 to 6 random paths", delays, powers))
    return sets


def print_margins(sizes, count):
    print("P2 symbols without noise, every path between 0 and Tu/4")
    print(f"{'size':6s}{'channels':22s}{'count':>7s}{'pattern':>9s}{'32E/B':>8s}"
          f"{'B/(32E)':>10s}{'A or C':>9s}{'rule':>9s}  worst delays (Tu)")
    for fft_size in sizes:
        rng = np.random.default_rng(2000 + fft_size)
        for name, delays, powers in channel_sets(fft_size, rng, count):
            re, im = p2_pilots(fft_size, delays, powers, rng)
            worst = None
            for pattern in sorted(p for size, p in CONTINUAL if size == fft_size
                                  and CONTINUAL[size, p]):
                top, b, energy = vector_sums(re, im, fft_size, pattern)
                model_check(re, im, fft_size, pattern, top, b, energy)
                gap = 32 * energy / b
                rule = np.maximum(4 * top / b, 1 / np.maximum(gap, 1e-12))
                row = (gap.max(), pattern, (4 * top / b).min(), rule.min(),
                       delays[np.argmax(gap)][powers[np.argmax(gap)] > 0])
                if worst is None or row[0] > worst[0]:
                    worst = row
            gap, pattern, correlation, rule, at = worst
            print(f"{SIZE_NAMES[fft_size]:6s}{name:22s}{len(delays):7d}"
                  f"{'PP' + str(pattern + 1):>9s}{gap:8.4f}{-10 * math.log10(gap):8.1f}dB"
                  f"{correlation:9.3f}{rule:9.2f}  " + " ".join(f"{d:.3f}" for d in sorted(at)))


# ---------------------------------------------------------------------------
# Gap test under noise
# ---------------------------------------------------------------------------

def print_noise(sizes, count):
    """S/N0 at which the gap test alone keeps the grid of three equal paths
    at 0, Tu/9 and 2Tu/9 of amplitude 0.4 each."""
    # S is the P2 pilot power after the channel, N0 the noise of a sample
    pilot_db = 10 * math.log10(AMPLITUDE["p2"] ** 2)
    steps = np.arange(2.0, 10.01, 0.5)
    print("P2 symbols of three equal paths at 0, Tu/9 and 2Tu/9 with noise: share with "
          "the grid by the gap test alone")
    print(f"{'size':6s}{'PP':>4s}{'count':>7s}" + "".join(f"{s:7.1f}" for s in steps))
    for fft_size in sizes:
        rng = np.random.default_rng(3000 + fft_size)
        delays = np.tile([0.0, 1 / 9, 2 / 9], (count, 1))
        shares = []
        for ratio_db in steps:
            re, im = p2_pilots(fft_size, delays, np.ones_like(delays), rng,
                               gain=0.4 * math.sqrt(3), snr_db=ratio_db - pilot_db)
            top, b, energy = vector_sums(re, im, fft_size, 0)
            model_check(re, im, fft_size, 0, top, b, energy)
            shares.append(np.mean(32 * energy < b))
        print(f"{SIZE_NAMES[fft_size]:6s}{'PP1':>4s}{count:7d}"
              + "".join(f"{s:7.3f}" for s in shares))


# ---------------------------------------------------------------------------
# Chance grids on data symbols of many channels at once
# ---------------------------------------------------------------------------

def channel_draws(settings, count, rng):
    """Path gains and Doppler shifts of count channels, as channel.Channel
    draws those of one, as (count, 2, paths) arrays."""
    powers = 10 ** (np.asarray(settings.powers_db) / 10)
    powers = powers / powers.sum() * settings.gain ** 2
    shape = (count, 2, len(powers))
    if settings.fading:
        gains = np.sqrt(powers / 2) * (rng.standard_normal(shape)
                                       + 1j * rng.standard_normal(shape))
    else:
        gains = np.sqrt(powers) * np.exp(2j * np.pi * rng.uniform(0, 1, shape))
    return gains, settings.doppler * np.cos(rng.uniform(0, 2 * np.pi, shape))


def data_cells(fft_size, pattern, ls, rng):
    """Transmitted cells of QPSK data symbols at l in ls, with their pilots."""
    kmax = KMAX[fft_size]
    parts = 2 * rng.integers(0, 2, (2, len(ls), kmax + 1)) - 1
    values = SCALE[QPSK] * (parts[0] + 1j * parts[1])
    for l in np.unique(ls):
        table = pilot_map("data", int(l), fft_size, pattern)
        carriers = [k for k, pilot in enumerate(table) if pilot is not None]
        values[np.ix_(ls == l, carriers)] = [AMPLITUDE[table[k][0]] * table[k][1]
                                             for k in carriers]
    return values


def received_grid(values, fft_size, settings, gains, dopplers, rng, noise=True):
    """z_m = (1 - 2*w_3m) * Y[3m] of both branches of every symbol, each
    through its own channel from sample 0 on, as channel.Link.receive makes
    Y. Returns the parts as (symbols, 2, M + 1) integers."""
    count, carriers = values.shape
    kmax = carriers - 1
    points = FFT_POINTS[fft_size]
    guard = int(round(points * settings.guard))
    bins = (np.arange(kmax + 1) - kmax // 2) % points
    spectrum = np.zeros((count, points), dtype=complex)
    spectrum[:, bins] = values
    burst = np.fft.ifft(spectrum, axis=1)
    burst = np.concatenate((burst[:, -guard:], burst), axis=1)
    delays = np.round(np.asarray(settings.delays) * points).astype(int)
    window = np.arange(guard, guard + points)
    shifted = burst[:, window[:, None] - delays[None, :]]
    noise_power = settings.gain ** 2 * 10 ** (-settings.snr_db / 10)
    signs = 1 - 2 * np.asarray(W_SEQUENCE[:kmax + 1:3])
    re = np.empty((count, 2, len(signs)), dtype=np.int64)
    im = np.empty_like(re)
    for branch in range(2):
        turns = np.exp(2j * np.pi * window[None, :, None] * dopplers[:, branch, None, :] / points)
        received = (gains[:, branch, None, :] * turns * shifted).sum(axis=2)
        y = np.fft.fft(received, axis=1)[:, bins[::3]]
        if noise:
            y += np.sqrt(noise_power / 2) * (rng.standard_normal(y.shape)
                                             + 1j * rng.standard_normal(y.shape))
        re[:, branch] = signs * np.clip(np.rint(128 * y.real), -512, 511).astype(np.int64)
        im[:, branch] = signs * np.clip(np.rint(128 * y.imag), -512, 511).astype(np.int64)
    return re, im


def link_check(fft_size, pattern, settings, rng):
    """Compares the batch channel with channel.Link on symbols without noise."""
    quiet = dataclasses.replace(settings, snr_db=400.0)
    ls = P2_COUNT[fft_size] + np.arange(4)
    values = data_cells(fft_size, pattern, ls, rng)
    gains, dopplers = channel_draws(quiet, len(ls), rng)
    re, im = received_grid(values, fft_size, quiet, gains, dopplers, rng, noise=False)
    signs = 1 - 2 * np.asarray(W_SEQUENCE[:KMAX[fft_size] + 1:3])
    for c in range(len(ls)):
        link = Link(quiet, np.random.default_rng(c))
        link.channel.gains, link.channel.dopplers = gains[c], dopplers[c]
        link.channel.ramps = np.zeros_like(gains[c])
        samples, _ = link.receive(values[c], fft_size)
        for branch in range(2):
            pilots = np.array(samples[branch][::3])
            if (not np.array_equal(signs * pilots[:, 0], re[c, branch])
                    or not np.array_equal(signs * pilots[:, 1], im[c, branch])):
                raise ValueError(f"batch channel differs from channel.Link at symbol {c}")


def measure_chance(fft_size, pattern, channel, count, seed, first=False):
    """Figures of count data symbols, spread over l = N_P2 to N_P2 + 99 or
    all at the first data symbol: the largest 4*max(...)/B, the number with a
    grid by A or C, the smallest 32E/B, the number by the gap test and the
    number with either."""
    _, settings = CHANCE_CHANNELS[channel]
    rng = np.random.default_rng(seed)
    link_check(fft_size, pattern, settings, rng)
    largest, smallest = 0.0, math.inf
    by_correlation = by_gap = either = 0
    for start in range(0, count, BATCH):
        ls = P2_COUNT[fft_size] + (np.arange(start, min(start + BATCH, count)) % L_DATA)
        if first:
            ls[:] = P2_COUNT[fft_size]
        values = data_cells(fft_size, pattern, ls, rng)
        gains, dopplers = channel_draws(settings, len(ls), rng)
        re, im = received_grid(values, fft_size, settings, gains, dopplers, rng)
        top, b, energy = vector_sums(re, im, fft_size, pattern)
        if start == 0:
            model_check(re, im, fft_size, pattern, top, b, energy)
        largest = max(largest, (4 * top / b).max())
        smallest = min(smallest, (32 * energy / b).min())
        correlation, gap = 4 * top > b, 32 * energy < b
        by_correlation += int(correlation.sum())
        by_gap += int(gap.sum())
        either += int((correlation | gap).sum())
    return count, largest, by_correlation, smallest, by_gap, either


def pooled(rows):
    """Sums the counts and keeps the extremes of measure_chance results."""
    return (sum(row[0] for row in rows), max(row[1] for row in rows),
            sum(row[2] for row in rows), min(row[3] for row in rows),
            sum(row[4] for row in rows), sum(row[5] for row in rows))


def share(hits, count):
    """The share with the grid, or the one-sided 95% bound 3/n where none showed it."""
    return (hits / count, "") if hits else (3 / count, "<")


def held_pilots(fft_size, pattern, settings, rng, symbols):
    """Samples z_m of the first data symbol over one channel draw held still
    for every symbol, without Doppler. Data and noise are drawn anew."""
    still = dataclasses.replace(settings, doppler=0.0)
    gains, _ = channel_draws(still, 1, rng)
    kmax = KMAX[fft_size]
    points = FFT_POINTS[fft_size]
    bins = (np.arange(0, kmax + 1, 3) - kmax // 2) % points
    delays = np.round(np.asarray(settings.delays) * points)
    response = gains[0] @ np.exp(-2j * np.pi * delays[:, None] * bins[None, :] / points)
    values = data_cells(fft_size, pattern, np.full(symbols, P2_COUNT[fft_size]), rng)[:, ::3]
    y = response[None, :, :] * values[:, None, :]
    noise = settings.gain ** 2 * 10 ** (-settings.snr_db / 10)
    y += np.sqrt(noise / 2) * (rng.standard_normal(y.shape) + 1j * rng.standard_normal(y.shape))
    signs = 1 - 2 * np.asarray(W_SEQUENCE[:kmax + 1:3])
    re = signs * np.clip(np.rint(128 * y.real), -512, 511).astype(np.int64)
    im = signs * np.clip(np.rint(128 * y.imag), -512, 511).astype(np.int64)
    return re, im, gains


def held_check(fft_size, pattern, settings, rng):
    """Compares held_pilots with the batch channel, both without noise or Doppler."""
    quiet = dataclasses.replace(settings, snr_db=400.0, doppler=0.0)
    state = rng.bit_generator.state
    re, im, gains = held_pilots(fft_size, pattern, quiet, rng, 4)
    rng.bit_generator.state = state
    channel_draws(quiet, 1, rng)
    values = data_cells(fft_size, pattern, np.full(4, P2_COUNT[fft_size]), rng)
    batch = received_grid(values, fft_size, quiet, np.repeat(gains, 4, axis=0),
                          np.zeros((4, 2, len(settings.delays))), rng, noise=False)
    if not (np.array_equal(re, batch[0]) and np.array_equal(im, batch[1])):
        raise ValueError("held channel differs from the batch channel")


def measure_held(fft_size, pattern, channels, symbols, seed):
    """Grids on the first data symbol for each of channels draws of the
    three-path channel, each held still over symbols first data symbols."""
    rng = np.random.default_rng(seed)
    held_check(fft_size, pattern, CHANNEL, rng)
    hits = []
    for _ in range(channels):
        re, im, _ = held_pilots(fft_size, pattern, CHANNEL, rng, symbols)
        top, b, energy = vector_sums(re, im, fft_size, pattern)
        hits.append(int(((4 * top > b) | (32 * energy < b)).sum()))
    return hits


def hourly(fft_size, per_frame, l_data):
    return per_frame * SYMBOLS_PER_HOUR[fft_size] / (P2_COUNT[fft_size] + l_data)


def print_chance(sizes, jobs, held):
    """The chance p1 that the first data symbol shows the grid and p that any
    data symbol does, and the rates of a chance drop of specification
    section 5.6 that follow."""
    cases = []
    for fft_size in sizes:
        patterns = sorted(p for size, p in CONTINUAL if size == fft_size and CONTINUAL[size, p])
        count = -(-CHANCE_SYMBOLS // len(patterns))
        for channel in range(len(CHANCE_CHANNELS)):
            for pattern in patterns:
                for first in (False, True):
                    total = count + FIRST_EXTRA.get((fft_size, pattern, channel), 0) * first
                    for chunk, start in enumerate(range(0, total, CHUNK)):
                        seed = (4000 + 100 * fft_size + 10 * channel + pattern, int(first), chunk)
                        cases.append((fft_size, pattern, channel, min(CHUNK, total - start),
                                      seed, first))
    held_cases = [(0, 0, held, HELD_SYMBOLS, (5000, chunk)) for chunk in range(HELD_CHUNKS)]
    with multiprocessing.Pool(jobs) as pool:
        waiting = pool.starmap_async(measure_held, held_cases) if held else None
        results = pool.starmap(measure_chance, cases)
        held_hits = waiting.get() if held else []

    print("Data symbols of QPSK, each through its own channel draw at 30 dB SNR. p1 is "
          "the share of first data symbols (l = N_P2) with the grid, p that of data "
          "symbols at l = N_P2 to N_P2 + 99.")
    print(f"{'size':6s}{'channel':13s}{'PP':4s}{'first':>8s}{'4max/B':>8s}{'32E/B':>7s}"
          f"{'p1':>10s}{'data':>8s}{'4max/B':>8s}{'32E/B':>7s}{'p':>10s}"
          f"{'p1**3':>10s}{'/hour L1':>10s}{'/hour L100':>11s}{'run L1':>10s}"
          f"{'run L100':>10s}")
    worst = {}
    for fft_size in sizes:
        patterns = sorted(p for size, p in CONTINUAL if size == fft_size and CONTINUAL[size, p])
        for channel, (name, _) in enumerate(CHANCE_CHANNELS):
            rows = []
            for pattern in patterns + [None]:
                picked = [(case, result) for case, result in zip(cases, results)
                          if case[0] == fft_size and case[2] == channel
                          and (pattern is None or case[1] == pattern)]
                first = pooled([result for case, result in picked if case[5]])
                data = pooled([result for case, result in picked if not case[5]])
                p1, mark1 = share(first[5], first[0])
                p, mark = share(data[5], data[0])

                # three first data symbols running a frame, and runs of four
                # data symbols, all of them first data symbols at l_data 1
                frame = p1 ** 3
                hour = [hourly(fft_size, frame, l_data) for l_data in (1, 100)]
                run = [hourly(fft_size, p1 ** 4, 1), hourly(fft_size, 100 * p ** 4, 100)]
                label = "all" if pattern is None else f"PP{pattern + 1}"
                print(f"{SIZE_NAMES[fft_size]:6s}{name:13s}{label:4s}{first[0]:8d}"
                      f"{first[1]:8.4f}{first[3]:7.3f}{mark1 + f'{p1:.2e}':>10s}"
                      f"{data[0]:8d}{data[1]:8.4f}{data[3]:7.3f}{mark + f'{p:.2e}':>10s}"
                      f"{mark1 + f'{frame:.2e}':>10s}{mark1 + f'{hour[0]:.2e}':>10s}"
                      f"{mark1 + f'{hour[1]:.2e}':>11s}{mark1 + f'{run[0]:.2e}':>10s}"
                      f"{mark + f'{run[1]:.2e}':>10s}")
                if pattern is not None and hour[0] > worst.get(fft_size, (0,))[0]:
                    worst[fft_size] = (hour[0], label, name, p1)
    for fft_size, (hour, label, name, p1) in worst.items():
        print(f"Worst {SIZE_NAMES[fft_size]}: {label} on {name}, p1 {p1:.2e}, "
              f"{hour:.2e} drops an hour at l_data 1 by the first data symbols")
    print("4max/B and 32E/B are the largest and smallest figures, a grid at 4max/B above 1 "
          "or 32E/B below 1, and a share marked < is 3/n where none showed the grid. A held "
          "lock drops with p1**3 a frame by three first data symbols running, and by four "
          "data symbols running with p1**4 a frame at l_data 1 and 100 * p**4 at l_data "
          "100. An hour holds " + " or ".join(
              f"{SYMBOLS_PER_HOUR[size] / 1e6:.1f} million {SIZE_NAMES[size]} symbols"
              for size in sizes) + ", at N_P2 + l_data symbols a frame.")

    if held_hits:
        n = HELD_SYMBOLS

        def factors(hits):
            hits = np.array(hits, dtype=float)
            mean = hits.mean() / n
            second = (hits * (hits - 1)).mean() / (n * (n - 1)) / mean ** 2
            third = (hits * (hits - 1) * (hits - 2)).mean() / (n * (n - 1) * (n - 2)) / mean ** 3
            return mean, second, third

        mean, second, third = factors(sum(held_hits, []))
        spread = np.array([factors(chunk)[1:] for chunk in held_hits])
        error = spread.std(axis=0, ddof=1) / math.sqrt(len(held_hits))
        largest = max(max(chunk) for chunk in held_hits) / n
        print(f"1K PP1 first data symbol on {held * len(held_hits)} draws of the three-path "
              f"channel, each held still without Doppler over {n} symbols: p1 {mean:.2e}, "
              f"largest {largest:.2e}, E[p1**2]/E[p1]**2 {second:.2f} (+-{error[0]:.2f}), "
              f"E[p1**3]/E[p1]**3 {third:.2f} (+-{error[1]:.2f}), the error from the spread "
              f"of {len(held_hits)} chunks")


def main(argv=None):
    parser = argparse.ArgumentParser(
        description="Counts false grids on data symbols of the three-path channel of the "
                    "model tests, the grid margins on P2 symbols of channels within Tu/4, "
                    "the gap test under noise, and the chance grids of 100,000 data symbols "
                    "and 100,000 first data symbols of each size with the lock rates that "
                    "follow. It takes some minutes and runs outside CI.")
    parser.add_argument("--sizes", type=int, nargs="*", default=[0, 1], choices=(0, 1))
    parser.add_argument("--jobs", type=int, default=1, choices=range(1, 7))
    parser.add_argument("--parts", nargs="*", default=list(PARTS), choices=PARTS)
    parser.add_argument("--channels", type=int, default=3000,
                        help="channels of each random set and symbols of each noise step")
    parser.add_argument("--held", type=int, default=0,
                        help="channel draws in each of ten chunks held still over the "
                             "frames, none by default")
    args = parser.parse_args(argv)

    if "rates" in args.parts:
        print_rates(args.sizes, args.jobs)
    if "margins" in args.parts:
        print_margins(args.sizes, args.channels)
    if "noise" in args.parts:
        print_noise(args.sizes, args.channels // 3)
    if "chance" in args.parts:
        print_chance(args.sizes, args.jobs, args.held)
    return 0


if __name__ == "__main__":
    sys.exit(main())
