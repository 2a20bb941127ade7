# ============================================================================
# channel.py   Two-branch DVB-T2-like stimulus generator
# ============================================================================

from dataclasses import dataclass, field

import numpy as np

from che_model import KMAX, P2_COUNT, QAM16, QAM64, QPSK, pilot_map, symbol_kind

FFT_POINTS = {0: 1024, 1: 2048}
SCALE = {QPSK: 1 / np.sqrt(2), QAM16: 1 / np.sqrt(10), QAM64: 1 / np.sqrt(42)}
AMPLITUDE = {"pp12": 4 / 3, "pp34": 7 / 4, "pp58": 7 / 3,
             "continual": 4 / 3, "p2": np.sqrt(31) / 5}
BPSK = "bpsk"


# ---------------------------------------------------------------------------
# Frame format and channel settings
# ---------------------------------------------------------------------------

@dataclass(frozen=True)
class FrameFormat:
    fft_size: int = 0
    pilot_pattern: int = 0
    l_data: int = 2
    closing: int = 0
    constellation: int = QPSK
    l1_modulation: object = BPSK

    @property
    def kmax(self):
        return KMAX[self.fft_size]

    @property
    def p2_count(self):
        return P2_COUNT[self.fft_size]

    @property
    def frame_length(self):
        return self.p2_count + self.l_data + self.closing


@dataclass(frozen=True)
class ChannelSettings:
    delays: tuple = (0.0, 0.02, 0.06)      # fractions of the useful symbol time
    powers_db: tuple = (0.0, -4.0, -9.0)
    doppler: float = 0.02                  # carrier spacings
    snr_db: float = 30.0                   # per data cell
    gain: float = 0.5                      # receive level, 1.0 = 128 LSB
    guard: float = 0.25
    ramp: float = 0.0                      # linear gain change per symbol
    fading: bool = True                    # else each path at its power, random phase


# ---------------------------------------------------------------------------
# Transmitter
# ---------------------------------------------------------------------------

def random_levels(rng, largest, count):
    return 2 * rng.integers(0, largest + 1, size=count) - largest


def symbol_cells(fmt, l, rng):
    """Transmitted values, decision levels and pilot table of one symbol."""
    kmax = fmt.kmax
    kind = symbol_kind(l, fmt.fft_size, fmt.l_data)
    pilots = pilot_map(kind, l, fmt.fft_size, fmt.pilot_pattern)
    largest = {QPSK: 1, QAM16: 3, QAM64: 7}[fmt.constellation]
    values = np.zeros(kmax + 1, dtype=complex)
    levels = np.zeros((kmax + 1, 2), dtype=int)

    if kind == "p2" and fmt.l1_modulation == BPSK:
        values[:] = 2.0 * rng.integers(0, 2, size=kmax + 1) - 1.0
    elif kind == "p2":
        l1 = fmt.l1_modulation
        l1_largest = {QPSK: 1, QAM16: 3, QAM64: 7}[l1]
        values[:] = SCALE[l1] * (random_levels(rng, l1_largest, kmax + 1)
                                 + 1j * random_levels(rng, l1_largest, kmax + 1))
    else:
        levels[:, 0] = random_levels(rng, largest, kmax + 1)
        levels[:, 1] = random_levels(rng, largest, kmax + 1)
        values[:] = SCALE[fmt.constellation] * (levels[:, 0] + 1j * levels[:, 1])

    is_pilot = np.zeros(kmax + 1, dtype=bool)
    for k, pilot in enumerate(pilots):
        if pilot is not None:
            values[k] = AMPLITUDE[pilot[0]] * pilot[1]
            levels[k] = 0
            is_pilot[k] = True
    return kind, values, levels, is_pilot


# ---------------------------------------------------------------------------
# Two-branch channel
# ---------------------------------------------------------------------------

class Channel:
    """Multipath fading per branch, continuous in time over the symbols."""

    def __init__(self, settings, rng):
        self.settings = settings
        powers = 10 ** (np.asarray(settings.powers_db) / 10)
        powers = powers / powers.sum() * settings.gain ** 2
        paths = len(powers)
        shape = (2, paths)
        if settings.fading:
            self.gains = (np.sqrt(powers / 2)
                          * (rng.standard_normal(shape) + 1j * rng.standard_normal(shape)))
        else:
            self.gains = np.sqrt(powers) * np.exp(2j * np.pi * rng.uniform(0, 1, shape))
        self.dopplers = settings.doppler * np.cos(rng.uniform(0, 2 * np.pi, shape))
        self.ramps = settings.ramp * np.exp(1j * rng.uniform(0, 2 * np.pi, shape))
        self.time = 0

    def path_gains(self, branch, times, points):
        """Complex gain of every path at the given sample times."""
        span = points * (1 + self.settings.guard)
        turns = np.exp(2j * np.pi * np.outer(times, self.dopplers[branch]) / points)
        ramp = 1 + np.outer(times / span, self.ramps[branch])
        return self.gains[branch] * turns * ramp

    def response(self, branch, bins, delays, time, points):
        gains = self.path_gains(branch, np.asarray([time], dtype=float), points)[0]
        phase = np.exp(-2j * np.pi * np.outer(bins, delays) / points)
        return (phase * gains).sum(axis=1)


class Link:
    """Turns transmitted symbols into quantized samples of both branches."""

    def __init__(self, settings, rng):
        self.settings = settings
        self.rng = rng
        self.channel = Channel(settings, rng)

    def receive(self, values, fft_size):
        points = FFT_POINTS[fft_size]
        kmax = len(values) - 1
        guard = int(round(points * self.settings.guard))
        bins = (np.arange(kmax + 1) - kmax // 2) % points
        spectrum = np.zeros(points, dtype=complex)
        spectrum[bins] = values
        burst = np.fft.ifft(spectrum)
        burst = np.concatenate((burst[-guard:], burst))
        delays = np.round(np.asarray(self.settings.delays) * points).astype(int)
        if delays.max() > guard:
            raise ValueError("path delay beyond the guard interval")

        window = np.arange(guard, guard + points)
        times = self.channel.time + window.astype(float)
        noise_power = self.settings.gain ** 2 * 10 ** (-self.settings.snr_db / 10)
        samples, truth = [], []
        for branch in range(2):
            gains = self.channel.path_gains(branch, times, points)
            received = np.zeros(points, dtype=complex)
            for path, delay in enumerate(delays):
                received += gains[:, path] * burst[window - delay]
            y = np.fft.fft(received)[bins]
            y += np.sqrt(noise_power / 2) * (self.rng.standard_normal(kmax + 1)
                                             + 1j * self.rng.standard_normal(kmax + 1))
            samples.append(quantize(y))
            middle = self.channel.time + guard + points / 2
            truth.append(self.channel.response(branch, bins, delays, middle, points))
        self.channel.time += points + guard
        return samples, truth


def quantize(y):
    re = np.clip(np.rint(128 * y.real), -512, 511).astype(int)
    im = np.clip(np.rint(128 * y.imag), -512, 511).astype(int)
    return list(zip(re.tolist(), im.tolist()))


# ---------------------------------------------------------------------------
# Symbol stream
# ---------------------------------------------------------------------------

@dataclass
class StreamSymbol:
    l: int
    kind: str
    fmt: FrameFormat
    y0: list
    y1: list
    levels: np.ndarray = field(repr=False)
    is_pilot: np.ndarray = field(repr=False)
    channel: list = field(repr=False)


class Stream:
    """Endless sequence of T2 frames through one two-branch channel."""

    def __init__(self, fmt, settings=ChannelSettings(), seed=1):
        self.rng = np.random.default_rng(seed)
        self.fmt = fmt
        self.link = Link(settings, self.rng)
        self.l = 0

    def jump(self, fmt, l):
        """Switches to another format at once and runs on to symbol l."""
        self.fmt = fmt
        self.l = 0
        self.skip_to(l)

    def next_symbol(self):
        fmt = self.fmt
        kind, values, levels, is_pilot = symbol_cells(fmt, self.l, self.rng)
        (y0, y1), truth = self.link.receive(values, fmt.fft_size)
        symbol = StreamSymbol(self.l, kind, fmt, y0, y1, levels, is_pilot, truth)
        self.l = (self.l + 1) % fmt.frame_length
        return symbol

    def skip_to(self, l):
        """Runs the channel on without sending, up to symbol l of a frame."""
        while self.l != l:
            self.next_symbol()

