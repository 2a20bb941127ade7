# ============================================================================
# che_model.py   Bit-exact reference model of the channel tracker
# ============================================================================

from collections import deque
from dataclasses import dataclass, field

from p2_table import P2_WEIGHTS


class ModelAmbiguity(Exception):
    """Raised where the specification leaves an output bit open."""


# ---------------------------------------------------------------------------
# Notation (specification section 2)
# ---------------------------------------------------------------------------

def rnd(a, s):
    return (a + (1 << (s - 1))) >> s if s > 0 else a


def sat(a, w):
    top = (1 << (w - 1)) - 1
    if a > top:
        return top
    if a < -top - 1:
        return -top - 1
    return a


def usat(a, w):
    top = (1 << w) - 1
    return top if a > top else (0 if a < 0 else a)


def bitlen(a):
    return a.bit_length()


# ---------------------------------------------------------------------------
# Data formats (section 3)
# ---------------------------------------------------------------------------

QPSK, QAM16, QAM64 = 0, 1, 2

SCALE_CONSTANT = {QPSK: 362, QAM16: 810, QAM64: 1659}
LARGEST_LEVEL = {QPSK: 1, QAM16: 3, QAM64: 7}
LEVEL_VALUE = {
    QPSK:  {1: 91},
    QAM16: {1: 40, 3: 121},
    QAM64: {1: 20, 3: 59, 5: 99, 7: 138},
}


def constellation_of(field_value):
    return QAM64 if field_value >= 2 else field_value


def level_value(constellation, level):
    magnitude = LEVEL_VALUE[constellation][abs(level)]
    return magnitude if level > 0 else -magnitude


# ---------------------------------------------------------------------------
# Carrier processing (section 4)
# ---------------------------------------------------------------------------

RECIPROCAL_TABLE = [(2 ** 17 + m8) // (2 * m8) for m8 in range(128, 256)]
ICI_MAGNITUDE = {1: 40, 2: 20, 3: 13}


def predict(h, s):
    return (sat(h[0] + 2 * s[0], 10), sat(h[1] + 2 * s[1], 10))


def combine(p0, y0, p1, y1, csi_shift):
    zr = p0[0] * y0[0] + p0[1] * y0[1] + p1[0] * y1[0] + p1[1] * y1[1]
    zi = p0[0] * y0[1] - p0[1] * y0[0] + p1[0] * y1[1] - p1[1] * y1[0]
    energy = p0[0] ** 2 + p0[1] ** 2 + p1[0] ** 2 + p1[1] ** 2
    return (zr, zi), energy, usat(energy >> csi_shift, 8)


def reciprocal(energy):
    n = bitlen(energy) - 1
    m8 = energy >> (n - 7) if n >= 7 else energy << (7 - n)
    return n, RECIPROCAL_TABLE[m8 - 128]


def equalize(z, n, table_value, constellation):
    scaled = (table_value * SCALE_CONSTANT[constellation] + 8) >> 4
    t = n - 9
    cell = []
    for part in z:
        if t > 0:
            part = sat(rnd(part, t), 14)
        else:
            part = sat(part << -t, 14)
        cell.append(sat(rnd(part * scaled, 16), 12))
    return tuple(cell)


def slice_level(x, largest):
    return min(max(2 * (x >> 7) + 1, -largest), largest)


def decide(cell, largest):
    return (slice_level(cell[0], largest), slice_level(cell[1], largest))


def erasure_distance(cell, decision):
    """L1 distance of a cancelled cell from its point, in eighths of a grid unit."""
    return (abs(cell[0] - 64 * decision[0]) + abs(cell[1] - 64 * decision[1])) >> 3


def write_skipped(cell, decision, threshold):
    return threshold != 0 and erasure_distance(cell, decision) > threshold


def ici_coefficient(d, p0, p1, s0, s1, n, table_value):
    wr = 2 * (p0[0] * s0[0] + p0[1] * s0[1] + p1[0] * s1[0] + p1[1] * s1[1])
    wi = 2 * (p0[0] * s0[1] - p0[1] * s0[0] + p1[0] * s1[1] - p1[1] * s1[0])
    weight = ICI_MAGNITUDE[abs(d)] * table_value * (1 if d > 0 else -1)
    return (sat(rnd(weight * wi, n + 7), 16), sat(rnd(-weight * wr, n + 7), 16))


def cancel(x, terms):
    sum_r = sum(q[0] * v[0] - q[1] * v[1] for q, v in terms)
    sum_i = sum(q[0] * v[1] + q[1] * v[0] for q, v in terms)
    return (sat(rnd(256 * x[0] - sum_r, 8), 12), sat(rnd(256 * x[1] - sum_i, 8), 12))


def track(p, s, g16, alpha, beta):
    h_new = tuple(sat(p[i] + rnd(alpha * g16[i], 10), 10) for i in range(2))
    s_new = tuple(sat(s[i] + rnd(beta * g16[i], 13), 6) for i in range(2))
    return h_new, s_new


def update_data(p, s, y, xv, wv, alpha, beta):
    er = 128 * y[0] - (p[0] * xv[0] - p[1] * xv[1])
    ei = 128 * y[1] - (p[0] * xv[1] + p[1] * xv[0])
    gr = er * wv[0] - ei * wv[1]
    gi = er * wv[1] + ei * wv[0]
    g16 = (sat(rnd(gr, 8), 16), sat(rnd(gi, 8), 16))
    return track(p, s, g16, alpha, beta)


P2_WINDOW = len(P2_WEIGHTS[0])
P2_POSITIONS = len(P2_WEIGHTS)


def p2_weights(r, position):
    if r == 1:
        return P2_WEIGHTS[position]
    mirror = P2_WEIGHTS[P2_POSITIONS - 1 - position]
    return tuple((re, -im) for re, im in reversed(mirror))


def p2_window(k, kmax):
    """First pilot index p and position j of carrier k's window."""
    m = k // 3
    first = min(max(m - 3, 0), kmax // 3 - (P2_WINDOW - 1))
    return first, m - first


def p2_pilot_estimate(y, sign):
    weight = sign * PILOT_VALUES["p2"][1]
    return (sat(rnd(y[0] * weight, 7), 10), sat(rnd(y[1] * weight, 7), 10))


def p2_interpolate(estimates, k, kmax):
    r = k % 3
    if r == 0:
        return estimates[k]
    first, position = p2_window(k, kmax)
    sum_r = sum_i = 0
    for i, c in enumerate(p2_weights(r, position)):
        h = estimates[3 * (first + i)]
        sum_r += c[0] * h[0] - c[1] * h[1]
        sum_i += c[0] * h[1] + c[1] * h[0]
    return (sat(rnd(sum_r, 8), 10), sat(rnd(sum_i, 8), 10))


def update_p2(p, s, estimate, alpha, beta):
    g16 = (sat(64 * (estimate[0] - p[0]), 16), sat(64 * (estimate[1] - p[1]), 16))
    return track(p, s, g16, alpha, beta)


# ---------------------------------------------------------------------------
# Pilots (section 5)
# ---------------------------------------------------------------------------

KMAX = {0: 852, 1: 1704}
P2_COUNT = {0: 16, 1: 8}
PATTERNS = {0: (3, 4), 1: (6, 2), 2: (6, 4), 3: (12, 2),
            4: (12, 4), 5: (24, 2), 6: (24, 4), 7: (6, 16)}
# Continual pilots by FFT size and pattern (specification section 5.3): the
# positions of EN 302 755, section 9.2.4 and annex G, modulo 1632. A pattern
# that the standard does not allow with the size has none.
CONTINUAL = {
    (0, 0): (30, 45, 87, 116, 255, 261, 285, 303, 363, 430, 518, 546, 549, 601, 646, 672,
             690, 744, 768, 810),
    (0, 1): (116, 120, 126, 312, 318, 390, 426, 430, 468, 474, 518, 528, 558, 576, 601, 646,
             708, 726, 744, 834),
    (0, 2): (36, 116, 126, 132, 186, 240, 258, 318, 342, 354, 396, 426, 430, 438, 518, 582,
             601, 624, 646, 756, 768, 816),
    (0, 3): (36, 96, 108, 116, 132, 144, 264, 288, 324, 430, 518, 552, 564, 636, 646, 648,
             768, 780, 792, 828),
    (0, 4): (12, 24, 36, 48, 72, 108, 116, 120, 168, 204, 228, 396, 430, 518, 576, 601, 646,
             804, 816),
    (0, 5): (),
    (0, 6): (),
    (0, 7): (),
    (1, 0): (4, 30, 45, 87, 116, 136, 255, 261, 278, 285, 303, 363, 425, 430, 499, 518, 546,
             549, 601, 629, 646, 672, 690, 744, 768, 776, 810, 814, 898, 919, 951, 985, 1002,
             1017, 1022, 1201, 1207, 1224, 1277, 1293, 1302, 1371, 1495, 1522, 1560),
    (1, 1): (91, 116, 120, 126, 312, 318, 361, 390, 426, 430, 468, 474, 518, 528, 558, 576,
             601, 646, 708, 726, 744, 776, 814, 834, 871, 898, 966, 985, 1022, 1092, 1122,
             1146, 1201, 1230, 1296, 1369, 1416, 1446, 1495, 1512, 1522, 1536),
    (1, 2): (4, 36, 116, 126, 132, 136, 186, 240, 258, 278, 318, 342, 354, 396, 425, 426, 430,
             438, 518, 582, 601, 624, 629, 646, 756, 768, 776, 814, 816, 919, 1022, 1158, 1170,
             1188, 1201, 1207, 1277, 1290, 1488, 1495, 1522, 1620),
    (1, 3): (36, 91, 96, 108, 116, 132, 144, 264, 288, 324, 361, 430, 518, 552, 564, 601, 629,
             636, 646, 648, 768, 776, 780, 792, 814, 828, 871, 898, 948, 985, 1022, 1056, 1092,
             1152, 1164, 1188, 1201, 1369, 1392, 1440, 1452, 1495, 1522),
    (1, 4): (4, 12, 24, 36, 48, 72, 108, 116, 120, 136, 168, 204, 228, 278, 396, 430, 518, 576,
             601, 646, 776, 804, 814, 816, 852, 876, 898, 919, 972, 984, 1022, 1032, 1044, 1104,
             1201, 1212, 1248, 1277, 1488, 1495, 1522, 1572),
    (1, 5): (),
    (1, 6): (4, 91, 116, 120, 196, 216, 240, 264, 312, 360, 391, 430, 454, 456, 480, 485, 518,
             528, 562, 601, 624, 646, 648, 672, 696, 720, 768, 776, 814, 871, 917, 985, 1022,
             1152, 1201, 1272, 1296, 1344, 1368, 1369, 1392, 1399, 1495, 1512, 1522),
    (1, 7): (),
}

# Sizes and patterns whose frame-closing symbol has a pilot at Kmax - 1
# (section 5.3, EN 302 755, section 9.2.7): 1K with PP4 or PP5, 2K with PP7
CLOSING_BELOW_EDGE = {(0, 3), (0, 4), (1, 6)}

# PV, PW and PG for QPSK, 16-QAM, 64-QAM
PILOT_VALUES = {
    "pp12":      (171, 96, (30, 67, 138)),
    "pp34":      (224, 73, (40, 89, 181)),
    "pp58":      (299, 55, (53, 118, 242)),
    "continual": (171, 96, (30, 67, 138)),
    "p2":        (143, 115, (25, 56, 115)),
}


def carrier_sequence(count=1705):
    reg, out = 0x7FF, []
    for _ in range(count):
        out.append((reg >> 10) & 1)
        reg = ((reg << 1) & 0x7FF) | (((reg >> 10) ^ (reg >> 8)) & 1)
    return out


# The frame sequence of 2624 chips, most significant bit first, chip 0 at the
# first P2 symbol (section 5.2, EN 302 755, section 9.2.2)
FRAME_SEQUENCE_HEX = """
    4DC2AF7B D8C3C9A1 E76C9A09 0AF1C311 4F07FCA2 808E9462 E9AD7B71 2D6F4AC8
    A59BB069 CC50BF11 49927E6B B1C9FC8C 18BB949B 30CD09DD D749E704 F57B41DE
    C7E7B176 E12C5657 432B51B0 B812DF0E 14887E24 D80C97F0 9374AD76 270E58FE
    1774B278 1D8D3821 E393F2EA 0FFD4D24 DE20C05D 0BA1703D 10E52D61 E013D837
    AA62D007 CC2FD76D 23A3E125 BDE8A9A7 C02A98B7 0251C556 F6341EBD ECB801AA
    D5D9FB8C BEA80BB6 19096527 A8C475B3 D8DB28AF 8543A00E C3480DFF 1E2CDA9F
    985B523B 879007AA 5D0CE58D 21B18631 006617F6 F769EB94 7F924EA5 161EC2C0
    488B63ED 7993BA8E F4E552FA 32FC3F1B DB199239 02BCBBE5 DDABB824 126E0845
    9CA6CFA0 267E5294 A98C6325 69791E60 EF659AEE 9518CDF0 8D878336 90C1B791
    83ED127E 53360CD8 6514859A 28B5494F 51AA4882 419A25A2 D01A5F47 AA27301E
    79A5370C CB3E197F
"""


def frame_sequence():
    digits = "".join(FRAME_SEQUENCE_HEX.split())
    return tuple((int(digit, 16) >> shift) & 1 for digit in digits for shift in (3, 2, 1, 0))


W_SEQUENCE = carrier_sequence()
PN_SEQUENCE = frame_sequence()


def frame_chip(l):
    """pn_l, which is 0 beyond the end of the sequence."""
    return PN_SEQUENCE[l] if l < len(PN_SEQUENCE) else 0


def scattered_group(pattern):
    return "pp12" if pattern <= 1 else ("pp34" if pattern <= 3 else "pp58")


def symbol_kind(l, fft_size, l_data):
    if l < P2_COUNT[fft_size]:
        return "p2"
    if l < P2_COUNT[fft_size] + l_data:
        return "data"
    return "closing"


_pilot_cache = {}


def pilot_map(kind, l, fft_size, pattern):
    """Per carrier: None, or (pilot kind, sign) for pilots."""
    pn = frame_chip(l)
    key = (kind, l % 16 if kind == "data" else 0, fft_size, pattern, pn)
    if key in _pilot_cache:
        return _pilot_cache[key]
    kmax = KMAX[fft_size]
    dx, dy = PATTERNS[pattern]
    continual = set(CONTINUAL[fft_size, pattern])
    below_edge = kmax - 1 if (fft_size, pattern) in CLOSING_BELOW_EDGE else None
    # scattered, edge and closing pilots share their values
    group = scattered_group(pattern)
    table = []
    for k in range(kmax + 1):
        if kind == "p2":
            pilot = "p2" if k % 3 == 0 else None
        elif kind == "data":
            if k % (dx * dy) == dx * (l % dy) or k == 0 or k == kmax:
                pilot = group
            elif k in continual:
                pilot = "continual"
            else:
                pilot = None
        else:
            # the frame-closing symbol has no continual pilots
            if k % dx == 0 or k == 0 or k == kmax or k == below_edge:
                pilot = group
            else:
                pilot = None
        table.append(None if pilot is None
                     else (pilot, 1 - 2 * (W_SEQUENCE[k] ^ pn)))
    _pilot_cache[key] = table
    return table


def grid_sums(y0, y1, kmax, blank=()):
    """A, C and B of the grid test, with the samples of the carriers in
    blank counting as 0 (section 5.5)."""
    top = kmax // 3
    a, c, b = [0, 0], [0, 0], 0
    for y in (y0, y1):
        y = [(0, 0) if k in blank else y[k] for k in range(0, kmax + 1, 3)]
        for m in range(top + 1):
            yr, yi = y[m]
            b += yr * yr + yi * yi
            # A pairs pilots up to Kmax; C leaves out the pair that ends at Kmax
            for step, last, total in ((1, top - 1, a), (2, top - 3, c)):
                if m > last:
                    continue
                nr, ni = y[m + step]
                sign = (1 - 2 * W_SEQUENCE[3 * m]) * (1 - 2 * W_SEQUENCE[3 * (m + step)])
                total[0] += sign * (yr * nr + yi * ni)
                total[1] += sign * (yi * nr - yr * ni)
    return a, c, b


GAP_TAPS = (1, 2, 3, 4, 5, 6, 7, 8, 7, 6, 5, 4, 3, 2, 1)
GAP_STEP = 8
GAP_WIDTH = 20


def wrap(a, w):
    return ((a + (1 << (w - 1))) & ((1 << w) - 1)) - (1 << (w - 1))


def gap_turn(z, m):
    """z scaled by 7, or by 5*(1 - j) for odd m, and turned by -pi*m/4."""
    if m % 2:
        r, i = 5 * (z[0] + z[1]), 5 * (z[1] - z[0])
    else:
        r, i = 7 * z[0], 7 * z[1]
    for _ in range(m // 2 % 4):
        r, i = i, -r
    return r, i


def gap_energy(y0, y1, kmax):
    """E of the grid test, the power between Tu/4 and Tu/3 of the P2 pilots'
    impulse response at every eighth filter output (section 5.5)."""
    top = kmax // 3
    energy = 0
    for y in (y0, y1):
        first, second, taken, comb = [0, 0], [0, 0], [0, 0], [0, 0]
        for m in range(top + 1):
            sign = 1 - 2 * W_SEQUENCE[3 * m]
            yr, yi = y[3 * m]
            v = gap_turn((sign * yr, sign * yi), m)

            # integrators at the pilot rate
            for part in (0, 1):
                first[part] = wrap(first[part] + v[part], GAP_WIDTH)
                second[part] = wrap(second[part] + first[part], GAP_WIDTH)
            if m % GAP_STEP != GAP_STEP - 1:
                continue

            # combs at every eighth pilot
            for part in (0, 1):
                step = wrap(second[part] - taken[part], GAP_WIDTH)
                u = wrap(step - comb[part], GAP_WIDTH)
                taken[part], comb[part] = second[part], step
                # the output at m = 7 spans only 8 pilots
                if m >= len(GAP_TAPS):
                    energy += rnd(u, 7) ** 2
    return energy


def grid_verdict(y0, y1, fft_size, pattern):
    """The P2 grid test of the configured size and pattern, whose continual
    pilots count as 0 in A, C and B (section 5.5)."""
    blank = frozenset(CONTINUAL[fft_size, pattern])
    a, c, b = grid_sums(y0, y1, KMAX[fft_size], blank)
    if 4 * max(abs(a[0]) + abs(a[1]), abs(c[0]) + abs(c[1])) > b:
        return True
    return 32 * gap_energy(y0, y1, KMAX[fft_size]) < b


# ---------------------------------------------------------------------------
# Register ring fields (interface section 2.2)
# ---------------------------------------------------------------------------

CONFIG_FIELDS = (
    ("enable", 0, 1), ("fft_size", 1, 1), ("pilot_pattern", 2, 3),
    ("l_data", 5, 12), ("closing", 17, 1), ("constellation", 18, 2),
    ("alpha", 20, 4), ("beta", 24, 4), ("csi_shift", 28, 4),
    ("reserved", 32, 4),
)
RESTART_FIELDS = ("enable", "fft_size", "pilot_pattern", "l_data", "closing")
STATUS_MASK = (1 << 52) - 1
SYMBOL_BITS = 0xFFF << 40
LOCK_LOST_BIT = 1 << 37
RESERVED_BITS = 0xF << 32


@dataclass(frozen=True)
class Config:
    enable: int = 0
    fft_size: int = 0
    pilot_pattern: int = 0
    l_data: int = 0
    closing: int = 0
    constellation: int = 0
    alpha: int = 0
    beta: int = 0
    csi_shift: int = 0
    reserved: int = 0

    def word(self):
        value = 0
        for name, low, width in CONFIG_FIELDS:
            value |= (getattr(self, name) & ((1 << width) - 1)) << low
        return value

    @classmethod
    def from_word(cls, word):
        return cls(**{name: (word >> low) & ((1 << width) - 1)
                      for name, low, width in CONFIG_FIELDS})

    def frame_length(self):
        return P2_COUNT[self.fft_size] + self.l_data + self.closing


# ---------------------------------------------------------------------------
# Input stream (section 6.1)
# ---------------------------------------------------------------------------

# Idle cycles before the next symbol start from which a complete symbol keeps
# its verdict, when that start's pair is accepted or dropped (section 6.2)
VERDICT_GAP = 4
DROPPED_START_GAP = 3


@dataclass
class Sample:
    valid: int = 0
    branch: int = 0
    index: int = 0
    start: int = 0
    re: int = 0
    im: int = 0


def pair_cycles(index, y0, y1, start=None):
    """The two cycles of one carrier pair."""
    first = index == 0 if start is None else start
    return [Sample(1, 0, index, int(first), y0[0], y0[1]),
            Sample(1, 1, index, 0, y1[0], y1[1])]


def idle_cycles(count):
    return [Sample() for _ in range(count)]


class InputStage:
    """Checks the stream and groups accepted pairs into symbols."""

    def __init__(self):
        self.clear()

    def clear(self):
        self.previous = Sample()
        self.last_pair = None
        self.open = False
        self.pending = None

    def step(self, sample, kmax):
        """Returns (error, event) with event None, 'start', 'pair' or 'complete'."""
        previous, self.previous = self.previous, sample
        if not sample.valid:
            if previous.valid and previous.branch == 0:
                return self._error()
            if previous.valid and previous.branch == 1 and previous.index < kmax:
                return self._error()
            return False, None
        if sample.start:
            if sample.branch == 1 or sample.index != 0:
                return self._error()
            if previous.valid and previous.branch == 0:
                return self._error()
            self.open = True
            self.last_pair = None
            self.pending = sample
            return False, "start"
        if sample.branch == 0:
            if previous.valid and previous.branch == 0:
                return self._error()
            if self.last_pair is None or sample.index != self.last_pair + 1:
                return self._error()
            if sample.index > kmax:
                return self._error()
            self.pending = sample
            return False, None
        if not (previous.valid and previous.branch == 0) or sample.index != previous.index:
            return self._error()
        if not self.open or self.pending is None:
            return False, None
        self.last_pair = sample.index
        if sample.index == kmax:
            self.open = False
            return False, "complete"
        return False, "pair"

    def _error(self):
        self.open = False
        self.pending = None
        self.last_pair = -2
        return True, None


# ---------------------------------------------------------------------------
# The block
# ---------------------------------------------------------------------------

@dataclass
class Symbol:
    config: Config
    mode: str                 # search, idle, acquire or track
    l: int
    sequence: int
    y0: list = field(default_factory=list)
    y1: list = field(default_factory=list)
    cycles: list = field(default_factory=list)
    complete: bool = False
    alternative: Config = None


@dataclass
class DueVerdict:
    symbol: Symbol
    verdict: bool
    cycle: int
    start_gap: int = None


@dataclass
class Cell:
    sequence: int
    l: int
    index: int
    re: int
    im: int
    csi: int


@dataclass
class Capture:
    expected: int
    alternative: int
    mask: int


# Memory requests by cycle of the carrier (sections 7.1 and 8)
READ_CYCLE = 1
WRITE_CYCLE = 51
EMPTY_CYCLES = 56


class CheModel:
    def __init__(self, taps=1, erasure=False):
        self.taps = taps
        # che-eco: the reserved field is the erasure threshold
        self.erasure = erasure
        self.latency = 13 + 2 * taps
        self.memory = [[None] * 2048, [None] * 2048]
        self.pending = deque()
        self.pending_by_carrier = {}
        self.symbols_started = 0
        self.cycle = 0
        self.core_reset()

    # ------------------------------------------------------------------
    # Resets and configuration (sections 5.7, 6.5, interface 2 and 3)
    # ------------------------------------------------------------------

    def core_reset(self):
        # write requests from the reset cycle on are lost
        self.settle(self.cycle)
        self.pending.clear()
        self.pending_by_carrier.clear()
        self.active = Config()
        self.alternative = None
        self.received = None
        self.received_alternative = None
        self.stream_error = 0
        self.lock_lost = 0
        self.lock_lost_known = True
        self.locked = False
        self.restart()
        self.symbol_field = 0
        self.symbol_known = True
        self.input = InputStage()
        self.symbol = None
        self.start_pending = False
        self.last_pair_cycle = None
        self.due = None
        self.cycle = 0

    def restart(self):
        # the symbol field of a block that lost its lock is left open
        if self.locked:
            self.symbol_known = False
        self.locked = False
        self.acquired = False
        self.grid_run = 0
        self.first_grids = 0
        self.data_run = 0
        self.l = 0

    def receive(self, word):
        self.received = Config.from_word(word)
        self.received_alternative = None

    def receive_maybe(self, word):
        """An update cut by a ring reset: it may load or be lost."""
        candidate = Config.from_word(word)
        base = self.received if self.received is not None else self.active
        if (candidate.word() ^ base.word()) & ~RESERVED_BITS:
            raise ModelAmbiguity("an uncertain update may differ only in reserved")
        self.received = base
        self.received_alternative = candidate

    def activate(self):
        new = self.received
        if any(getattr(new, name) != getattr(self.active, name) for name in RESTART_FIELDS):
            if self.locked:
                self.lock_lost_known = False
            self.restart()
            self.input.clear()
        self.active = new
        self.alternative = self.received_alternative
        self.received = None
        self.received_alternative = None

    def status_word(self, config):
        return (config.word() | (self.stream_error << 36) | (self.lock_lost << 37)
                | (int(self.locked) << 38) | (int(self.acquired) << 39)
                | ((self.symbol_field & 0xFFF) << 40))

    def capture(self):
        if self.due is not None:
            raise ModelAmbiguity("capture while a verdict is due")
        mask = STATUS_MASK
        if not self.symbol_known:
            mask &= ~SYMBOL_BITS
        if not self.lock_lost_known:
            mask &= ~LOCK_LOST_BIT
        expected = self.status_word(self.active)
        alternative = self.status_word(self.alternative or self.active)
        self.stream_error = 0
        self.lock_lost = 0
        self.lock_lost_known = True
        return Capture(expected, alternative, mask)

    # ------------------------------------------------------------------
    # Stream (sections 6.1 to 6.4)
    # ------------------------------------------------------------------

    def run_cycles(self, samples, reset_at=None):
        """Feeds cycles to the block. reset_at cuts the run with a core reset."""
        cells = []
        for offset, sample in enumerate(samples):
            if reset_at is not None and offset == reset_at:
                cells += self.end_symbol(cut=self.cycle)
                self.core_reset()
                return cells
            horizon = self.cycle if self.symbol is None else self.symbol.cycles[0] + READ_CYCLE
            self.settle(horizon)
            cells += self.step(sample)
            self.cycle += 1
        return cells

    def step(self, sample):
        cells = []
        if (self.due is not None and self.due.start_gap is None
                and self.cycle - self.due.cycle > VERDICT_GAP):
            self.settle_verdict(True)
        is_start = (sample.valid and sample.start and sample.branch == 0
                    and sample.index == 0)
        # a start that finds the pipeline full leaves the update waiting
        if is_start and self.received is not None and self.pipeline_empty():
            self.activate()
        if not self.active.enable:
            self.input.clear()
            self.start_pending = False
            return cells
        kmax = KMAX[self.active.fft_size]
        error, event = self.input.step(sample, kmax)
        if error:
            self.stream_error = 1
            # A start whose pair is dropped leaves a symbol without a verdict,
            # which clears the search run (sections 5.5 and 6.1).
            if self.start_pending:
                if self.due is not None:
                    self.settle_verdict(self.due.start_gap >= DROPPED_START_GAP)
                self.grid_run = 0
            self.start_pending = False
            if self.symbol is not None:
                cells += self.end_symbol()
        if event == "start":
            if self.symbol is not None:
                cells += self.end_symbol()
            if self.due is not None:
                self.due.start_gap = self.cycle - self.due.cycle - 1
            self.start_pending = True
        elif event in ("pair", "complete"):
            # a symbol counts from the accepted pair of its carrier 0
            if self.start_pending:
                self.start_pending = False
                if self.due is not None:
                    self.settle_verdict(False)
                self.start_symbol()
        if event in ("pair", "complete") and self.symbol is not None:
            self.add_pair(self.input.pending, sample)
            if event == "complete":
                self.symbol.complete = True
                cells += self.end_symbol()
        return cells

    def pipeline_empty(self):
        # counted from the branch 0 sample of the last accepted pair
        return (self.last_pair_cycle is None
                or self.cycle - self.last_pair_cycle >= EMPTY_CYCLES)

    def start_symbol(self):
        config = self.active
        self.symbols_started += 1
        if self.locked:
            self.l = (self.l + 1) % config.frame_length()
            self.symbol_field = self.l
            self.symbol_known = True
            if self.acquired:
                mode = "track"
            elif self.l == 0:
                mode = "acquire"
            else:
                mode = "idle"
        else:
            self.symbol_known = False
            mode = "search"
        self.symbol = Symbol(config, mode, self.l if self.locked else -1,
                             self.symbols_started, alternative=self.alternative)

    def add_pair(self, first, second):
        self.symbol.y0.append((first.re, first.im))
        self.symbol.y1.append((second.re, second.im))
        self.symbol.cycles.append(self.cycle - 1)
        self.last_pair_cycle = self.cycle - 1

    def end_symbol(self, cut=None):
        symbol, self.symbol = self.symbol, None
        if symbol is None:
            return []
        config = symbol.config
        if cut is not None:
            if symbol.mode != "track":
                return []
            limit = sum(1 for c in symbol.cycles if c + self.latency < cut)
            return self.process(symbol, limit, write=False)
        cells = []
        if symbol.mode in ("acquire", "track"):
            cells = self.process(symbol, len(symbol.y0), write=True)
        if symbol.complete:
            verdict = grid_verdict(symbol.y0, symbol.y1, config.fft_size, config.pilot_pattern)
            self.due = DueVerdict(symbol, verdict, self.cycle)
        else:
            self.judge(symbol, None)
        return cells

    # A complete symbol's verdict waits until the next burst is far enough
    # away, since a symbol start that follows closely takes it (section 6.2).
    def settle_verdict(self, keep):
        due, self.due = self.due, None
        self.judge(due.symbol, due.verdict if keep else None)

    def judge(self, symbol, verdict):
        if symbol.mode == "search":
            self.search(verdict, symbol.config)
        else:
            self.check_lock(symbol, verdict)

    # ------------------------------------------------------------------
    # Memory order (section 8)
    # ------------------------------------------------------------------

    def settle(self, horizon):
        """Commits the writes requested before cycle horizon."""
        while self.pending and self.pending[0][0] < horizon:
            _, k, words = self.pending.popleft()
            self.pending_by_carrier[k].pop(0)
            self.memory[0][k], self.memory[1][k] = words

    def read_words(self, k, cycle):
        """Both branches' words as a read request in cycle finds them."""
        words = (self.memory[0][k], self.memory[1][k])
        for write_cycle, written in self.pending_by_carrier.get(k, ()):
            # a read in the cycle of the write gets the word written
            if write_cycle <= cycle:
                words = written
        return words

    def post_writes(self, symbol, written):
        for k, words in enumerate(written):
            if words is None:
                continue
            cycle = symbol.cycles[k] + WRITE_CYCLE
            self.pending.append((cycle, k, words))
            self.pending_by_carrier.setdefault(k, []).append((cycle, words))

    # ------------------------------------------------------------------
    # Frame search and lock (sections 5.5, 5.6, 6.3)
    # ------------------------------------------------------------------

    def search(self, verdict, config):
        # a lone grid symbol, such as a data symbol's chance grid, makes no run
        if verdict is None:
            self.grid_run = 0
        elif verdict:
            self.grid_run += 1
        elif self.grid_run >= 2:
            self.locked = True
            self.acquired = False
            self.l = P2_COUNT[config.fft_size]
            self.grid_run = 0
            # the lock counts as a first data symbol and a data symbol without the grid
            self.first_grids = 0
            self.data_run = 0
        else:
            self.grid_run = 0

    def check_lock(self, symbol, verdict):
        n_p2 = P2_COUNT[symbol.config.fft_size]
        dropped = False
        if verdict is not None:
            if symbol.l < n_p2:
                dropped = not verdict
            elif symbol.l < n_p2 + symbol.config.l_data:
                # A chance grid on a data symbol must not drop the lock, so it
                # takes three first data symbols or four data symbols running.
                if symbol.l == n_p2:
                    dropped = verdict and self.first_grids == 2
                    self.first_grids = min(self.first_grids + 1, 2) if verdict else 0
                dropped = dropped or (verdict and self.data_run == 3)
                self.data_run = min(self.data_run + 1, 3) if verdict else 0
        if dropped:
            self.lock_lost = 1
            self.restart()
        elif symbol.mode == "acquire" and verdict is not None:
            # a cut or closely followed acquisition symbol waits for the next l = 0
            self.acquired = True

    # ------------------------------------------------------------------
    # Datapath of one symbol (sections 4.1 to 4.8)
    # ------------------------------------------------------------------

    def process(self, symbol, limit, write):
        config = symbol.config
        fft_size = config.fft_size
        kmax = KMAX[fft_size]
        kind = symbol_kind(symbol.l, fft_size, config.l_data)
        pilots = pilot_map(kind, symbol.l, fft_size, config.pilot_pattern)
        count = len(symbol.y0)
        y0, y1 = symbol.y0, symbol.y1
        self.settle(symbol.cycles[0] + READ_CYCLE)
        if symbol.mode == "acquire":
            if write:
                self.post_writes(symbol, self.acquire_write(y0, y1, pilots, count, kmax))
            return []

        constellation = constellation_of(config.constellation)
        largest = LARGEST_LEVEL[constellation]
        taps = self.taps
        offsets = [d for d in range(-taps, taps + 1) if d]

        # read and predict
        words = []
        for k in range(count):
            w0, w1 = self.read_words(k, symbol.cycles[k] + READ_CYCLE)
            if w0 is None or w1 is None:
                raise ModelAmbiguity(f"carrier {k} read before it was written")
            words.append((w0, w1))
        front = []
        for k in range(count):
            (h0, s0), (h1, s1) = words[k]
            p0, p1 = predict(h0, s0), predict(h1, s1)
            z, energy, csi = combine(p0, y0[k], p1, y1[k], config.csi_shift)
            if energy:
                n, table_value = reciprocal(energy)
                x = equalize(z, n, table_value, constellation)
            else:
                n, table_value, x = 0, 0, (0, 0)
            front.append((p0, p1, csi, n, table_value, x, decide(x, largest)))

        # cancellation and decision loop
        final = [None] * count
        soft = [None] * count
        cells = []
        for k in range(min(count, limit)):
            if pilots[k] is not None:
                continue
            p0, p1, csi, n, table_value, x, _ = front[k]
            terms = []
            for d in offsets:
                j = k + d
                if j < 0 or j > kmax:
                    continue
                if j >= count:
                    if not write:
                        raise ModelAmbiguity(f"carrier {k} needs carrier {j}, not received")
                    # dropped by a stream error (section 4.5)
                    continue
                if pilots[j] is not None:
                    pilot, sign = pilots[j]
                    value = (sign * PILOT_VALUES[pilot][2][constellation], 0)
                elif kind == "p2":
                    continue
                elif j < k:
                    value = (16 * final[j][0], 16 * final[j][1])
                else:
                    value = (16 * front[j][6][0], 16 * front[j][6][1])
                if table_value == 0:
                    continue
                s0j, s1j = words[j][0][1], words[j][1][1]
                q = ici_coefficient(d, p0, p1, s0j, s1j, n, table_value)
                terms.append((q, value))
            xc = cancel(x, terms)
            soft[k] = xc
            final[k] = decide(xc, largest)
            cells.append(Cell(symbol.sequence, symbol.l, k, xc[0], xc[1], csi))

        if write:
            if kind == "p2":
                written = self.p2_write(y0, y1, pilots, count, kmax, words, config)
            else:
                skipped = self.erased_carriers(symbol, pilots, count, soft, final)
                written = self.data_write(y0, y1, pilots, count, words, final, config,
                                          constellation, skipped)
            self.post_writes(symbol, written)
        return cells

    def acquire_write(self, y0, y1, pilots, count, kmax):
        written = [[None, None] for _ in range(count)]
        for branch, y in enumerate((y0, y1)):
            estimates = self.pilot_estimates(y, pilots, count, kmax)
            for k in range(count):
                estimate = self.interpolate(estimates, k, kmax, count)
                if estimate is not None:
                    written[k][branch] = (estimate, (0, 0))
        return [None if words[0] is None else tuple(words) for words in written]

    def p2_write(self, y0, y1, pilots, count, kmax, words, config):
        written = [[None, None] for _ in range(count)]
        for branch, y in enumerate((y0, y1)):
            estimates = self.pilot_estimates(y, pilots, count, kmax)
            for k in range(count):
                h, s = words[k][branch]
                estimate = self.interpolate(estimates, k, kmax, count)
                if estimate is not None:
                    written[k][branch] = update_p2(predict(h, s), s, estimate,
                                                   config.alpha, config.beta)
        return [None if pair[0] is None else tuple(pair) for pair in written]

    @staticmethod
    def pilot_estimates(y, pilots, count, kmax):
        return {k: p2_pilot_estimate(y[k], pilots[k][1])
                for k in range(0, min(count, kmax + 1), 3)}

    @staticmethod
    def interpolate(estimates, k, kmax, count):
        # a window with a pilot that its symbol did not bring leaves the word
        first, _ = p2_window(k, kmax)
        if k % 3 and 3 * (first + P2_WINDOW - 1) >= count:
            return None
        return p2_interpolate(estimates, k, kmax)

    def erased_carriers(self, symbol, pilots, count, soft, final):
        if not self.erasure:
            return set()
        data = [k for k in range(count) if pilots[k] is None]
        threshold = symbol.config.reserved
        skipped = {k for k in data if write_skipped(soft[k], final[k], threshold)}
        if symbol.alternative is not None and symbol.alternative.reserved != threshold:
            other = symbol.alternative.reserved
            if skipped != {k for k in data if write_skipped(soft[k], final[k], other)}:
                raise ModelAmbiguity("an uncertain update decides which writes are skipped")
        return skipped

    def data_write(self, y0, y1, pilots, count, words, final, config, constellation,
                   skipped=()):
        written = []
        for k in range(count):
            # a skipped carrier posts no write
            if k in skipped:
                written.append(None)
                continue
            if pilots[k] is not None:
                pilot, sign = pilots[k]
                pv, pw, _ = PILOT_VALUES[pilot]
                xv, wv = (sign * pv, 0), (sign * pw, 0)
            else:
                xv = (level_value(constellation, final[k][0]),
                      level_value(constellation, final[k][1]))
                wv = (xv[0], -xv[1])
            pair = []
            for branch, y in enumerate((y0, y1)):
                h, s = words[k][branch]
                pair.append(update_data(predict(h, s), s, y[k], xv, wv,
                                        config.alpha, config.beta))
            written.append(tuple(pair))
        return written


# ---------------------------------------------------------------------------
# Event lists
# ---------------------------------------------------------------------------

def run_events(events, taps=1):
    """Runs an event list and returns the expected cells and captures.

    Events are tuples: ('cycles', samples[, reset_at]), ('update', word),
    ('update_maybe', word), ('core_reset',), ('ring_reset',), ('capture',).
    """
    model = CheModel(taps)
    cells, captures = [], []
    for event in events:
        name = event[0]
        if name == "cycles":
            cells += model.run_cycles(event[1], event[2] if len(event) > 2 else None)
        elif name == "update":
            model.receive(event[1])
        elif name == "update_maybe":
            model.receive_maybe(event[1])
        elif name == "core_reset":
            model.core_reset()
        elif name == "ring_reset":
            pass
        elif name == "capture":
            captures.append(model.capture())
        else:
            raise ValueError(f"unknown event {name}")
    return cells, captures
