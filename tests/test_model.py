# ============================================================================
# test_model.py   Quality and consistency checks of the reference model
# ============================================================================

import dataclasses
import math
import os
import shutil
import sys

import numpy as np
import pytest

sys.path.insert(0, os.path.join(os.path.dirname(os.path.dirname(__file__)), "model"))

import gen_cases  # noqa: E402
import p2_weights  # noqa: E402
from channel import BPSK, ChannelSettings, FrameFormat, Stream  # noqa: E402
from che_model import (CONTINUAL, KMAX, LARGEST_LEVEL, LEVEL_VALUE, P2_COUNT,  # noqa: E402
                       PATTERNS, PILOT_VALUES, PN_SEQUENCE, READ_CYCLE, RECIPROCAL_TABLE,
                       SCALE_CONSTANT, WRITE_CYCLE, CheModel, Config, ModelAmbiguity, Symbol,
                       W_SEQUENCE, erasure_distance, frame_chip, gap_energy, grid_sums,
                       grid_verdict, idle_cycles,
                       level_value, p2_pilot_estimate, p2_weights as weight_set, pair_cycles,
                       pilot_map, predict, p2_window, run_events, slice_level, update_data,
                       write_skipped)

QPSK, QAM16, QAM64 = 0, 1, 2
CENTRED = dict(delays=(0.10, 0.125, 0.16), powers_db=(0.0, -3.0, -8.0))


def feed(model, symbol):
    cycles = []
    for k in range(len(symbol.y0)):
        cycles += pair_cycles(k, symbol.y0[k], symbol.y1[k])
    return model.run_cycles(cycles + idle_cycles(64))


def enabled_model(fmt, erasure=False, **fields):
    settings = dict(enable=1, fft_size=fmt.fft_size, pilot_pattern=fmt.pilot_pattern,
                    l_data=fmt.l_data, closing=fmt.closing, constellation=fmt.constellation,
                    alpha=12, beta=15, csi_shift=6)
    settings.update(fields)
    model = CheModel(erasure=erasure)
    model.receive(Config(**settings).word())
    return model


def channel_error_db(model, symbol, carriers=None):
    """Normalized error of the stored channel against the true one."""
    carriers = range(len(symbol.y0)) if carriers is None else carriers
    error = power = 0.0
    for branch in range(2):
        for k in carriers:
            stored = complex(*model.memory[branch][k][0])
            true = 128 * symbol.channel[branch][k]
            error += abs(stored - true) ** 2
            power += abs(true) ** 2
    return 10 * math.log10(error / power)


# ---------------------------------------------------------------------------
# Tables of the specification
# ---------------------------------------------------------------------------

def test_tables_follow_their_definitions():
    scale = {QPSK: 1 / math.sqrt(2), QAM16: 1 / math.sqrt(10), QAM64: 1 / math.sqrt(42)}
    amplitude = {"pp12": 4 / 3, "pp34": 7 / 4, "pp58": 7 / 3, "continual": 4 / 3,
                 "p2": math.sqrt(31) / 5}
    assert RECIPROCAL_TABLE[0] == 512 and RECIPROCAL_TABLE[-1] == 257
    for c in (QPSK, QAM16, QAM64):
        assert SCALE_CONSTANT[c] == round(256 / scale[c])
        for level, value in LEVEL_VALUE[c].items():
            assert value == round(128 * scale[c] * level)
    for kind, (pv, pw, pg) in PILOT_VALUES.items():
        a = amplitude[kind]
        assert (pv, pw) == (round(128 * a), round(128 / a))
        assert pg == tuple(round(16 * a / scale[c]) for c in (QPSK, QAM16, QAM64))


def test_cells_per_symbol_follow_the_count_table():
    # the allowed sizes and patterns are those with continual pilots
    assert set(gen_cases.DATA_CELLS) == {key for key, carriers in CONTINUAL.items() if carriers}
    for (fft_size, pattern), (c_data, n_fc) in gen_cases.DATA_CELLS.items():
        n_p2, dy = P2_COUNT[fft_size], PATTERNS[pattern][1]
        for l in range(n_p2, n_p2 + 2 * dy):
            cells = pilot_map("data", l, fft_size, pattern).count(None)
            assert cells == c_data, f"size {fft_size}, PP{pattern + 1}, l {l}: {cells} cells"
            cells = pilot_map("closing", l, fft_size, pattern).count(None)
            assert cells == n_fc, f"size {fft_size}, PP{pattern + 1}, closing: {cells} cells"


def test_continual_pilots_of_1k_pp1():
    assert CONTINUAL[0, 0] == (30, 45, 87, 116, 255, 261, 285, 303, 363, 430, 518, 546, 549,
                               601, 646, 672, 690, 744, 768, 810)


def linear_complexity(bits):
    """Length of the shortest linear feedback register that makes bits
    (Berlekamp-Massey over GF(2))."""
    c, b = [1], [1]
    length, shift = 0, 1
    for n, bit in enumerate(bits):
        for i in range(1, length + 1):
            bit ^= c[i] & bits[n - i]
        if not bit:
            shift += 1
            continue
        t = list(c)
        c += [0] * (len(b) + shift - len(c))
        for i, value in enumerate(b):
            c[i + shift] ^= value
        if 2 * length <= n:
            length, b, shift = n + 1 - length, t, 1
        else:
            shift += 1
    return length


def test_frame_sequence_table():
    first = [int("".join(str(chip) for chip in PN_SEQUENCE[8 * i:8 * i + 8]), 2) for i in range(8)]
    assert len(PN_SEQUENCE) == 2624
    assert first == [0x4D, 0xC2, 0xAF, 0x7B, 0xD8, 0xC3, 0xC9, 0xA1]
    # the register of w_k makes a sequence of complexity 11
    assert linear_complexity(W_SEQUENCE[:64]) == 11
    assert linear_complexity(PN_SEQUENCE[:448]) == 224
    assert [frame_chip(l) for l in (0, 1, 2623)] == [0, 1, PN_SEQUENCE[2623]]
    assert not any(frame_chip(l) for l in range(2624, 16 + 4095 + 1))


def test_event_list_status_and_sticky_error():
    config = Config(enable=1, l_data=2, alpha=12, beta=15, csi_shift=6, reserved=0xA)
    quiet = (0, 0)
    short = []
    for k in range(300):
        short += pair_cycles(k, quiet, quiet)
    full = []
    for k in range(KMAX[0] + 1):
        full += pair_cycles(k, quiet, quiet)
    cells, captures = run_events([
        ("capture",),
        ("update", config.word()),
        ("cycles", short + idle_cycles(64)),
        ("capture",),
        ("capture",),
        ("cycles", full + idle_cycles(64)),
        ("capture",),
    ])
    words = [capture.expected for capture in captures]
    assert cells == []
    assert words[0] == 0
    assert words[1] & ((1 << 36) - 1) == config.word()
    assert (words[1] >> 36) & 0xF == 0b0001
    assert (words[2] >> 36) & 0xF == 0
    assert (words[3] >> 36) & 0xF == 0


def test_p2_weights_match_their_fit(tmp_path, monkeypatch, capsys):
    assert p2_weights.main(["--check"]) == 0
    for r in (1, 2):
        for position in range(7):
            assert weight_set(r, position) == p2_weights.fit(3 * position + r)

    # one weight changed in a copy of the generated module
    module = tmp_path / "p2_table.py"
    module.write_text(open(p2_weights.MODULE).read().replace("(147, -147)", "(147, -146)"))
    monkeypatch.setattr(p2_weights, "MODULE", str(module))
    assert p2_weights.main(["--check"]) == 1
    assert "differs from a fresh fit" in capsys.readouterr().out


def test_p2_window_positions():
    for kmax in KMAX.values():
        top = kmax // 3
        for k in range(kmax + 1):
            first, position = p2_window(k, kmax)
            m = k // 3
            assert 0 <= first and first + 7 <= top
            if k % 3:
                assert position == (m if m <= 2 else 3 if m < top - 3 else m - top + 7)


def test_cut_p2_symbol_keeps_incomplete_windows():
    estimates = {k: (100, 0) for k in range(0, 100, 3)}
    kmax = KMAX[0]
    # carrier 85 ends its window at pilot 96, carrier 91 at pilot 102
    assert CheModel.interpolate(estimates, 85, kmax, 100) is not None
    for k in (91, 92, 94, 95, 97, 98):
        assert CheModel.interpolate(estimates, k, kmax, 100) is None
    for k in range(1, 15):
        if k % 3:
            assert CheModel.interpolate(estimates, k, kmax, 15) is None
    assert CheModel.interpolate(estimates, 99, kmax, 100) == (100, 0)


def test_cut_acquisition_symbol_does_not_acquire():
    model = CheModel()
    model.locked = True
    for complete, verdict, acquired in ((False, None, False), (True, None, False),
                                        (True, True, True)):
        symbol = Symbol(Config(), "acquire", 0, 1, cycles=[100], complete=complete)
        model.check_lock(symbol, verdict)
        assert model.acquired == acquired


def test_turning_p2_pilots_pass_the_clamp():
    kmax = KMAX[0]
    peaks = set()
    for turn in (-1, 2):
        y = gen_cases.turning_pilots([(0, 0)] * (kmax + 1), turn)
        estimates = {k: p2_pilot_estimate(y[k], 1 - 2 * W_SEQUENCE[k])
                     for k in range(0, kmax + 1, 3)}
        for k in range(1, kmax + 1):
            if k % 3 == 0:
                continue
            first, position = p2_window(k, kmax)
            total = 0
            for i, c in enumerate(weight_set(k % 3, position)):
                h = estimates[3 * (first + i)]
                total += complex(c[0] * h[0] - c[1] * h[1], c[0] * h[1] + c[1] * h[0])
            peaks |= {(part > 511 * 256) - (part < -512 * 256)
                      for part in (total.real, total.imag)}
    assert peaks == {-1, 0, 1}


def test_late_write_order():
    model = CheModel()
    old, new = (((1, 1), (0, 0)),) * 2, (((2, 2), (1, 1)),) * 2
    model.memory[0][0], model.memory[1][0] = old
    earlier = Symbol(Config(), "track", 20, 1, cycles=[100])
    model.post_writes(earlier, [new])
    write = 100 + WRITE_CYCLE
    assert model.read_words(0, write - 1) == old
    assert model.read_words(0, write + 1) == new
    assert model.read_words(0, write) == new

    # the next symbol's start distance decides which word it reads
    for distance, expected in ((WRITE_CYCLE - READ_CYCLE - 1, old),
                               (WRITE_CYCLE - READ_CYCLE, new),
                               (WRITE_CYCLE - READ_CYCLE + 1, new)):
        assert model.read_words(0, 100 + distance + READ_CYCLE) == expected
    model.settle(write + 1)
    assert (model.memory[0][0], model.memory[1][0]) == new


def test_close_start_shows_the_word_read():
    fmt = FrameFormat(fft_size=0, pilot_pattern=0, l_data=2, closing=0, constellation=QPSK)
    run = gen_cases.Run("close_start", fmt, seed=5)
    gen_cases.start_at_last_p2(run, fmt, gen_cases.config_for(fmt))
    run.until(P2_COUNT[0])
    first, second = run.stream.next_symbol(), run.stream.next_symbol()
    samples = gen_cases.symbol_pairs(first, 0, 24) + gen_cases.symbol_pairs(second)
    bursts = [samples + idle_cycles(64)]

    # every cell of the second symbol among carriers 0 to 24 shows the word
    sent, seen = gen_cases.read_cells(run.model, bursts, gen_cases.OtherWord, range(25))
    assert len(sent) == 22 and seen == sent

    # a variant that keeps the rule changes nothing
    assert gen_cases.read_cells(run.model, bursts, CheModel, range(25)) == (sent, [])


def test_update_waits_for_an_empty_pipeline():
    fmt = FrameFormat(fft_size=0, pilot_pattern=0, l_data=2, closing=0, constellation=QPSK)
    model = enabled_model(fmt)
    burst = []
    for k in range(KMAX[0] + 1):
        burst += pair_cycles(k, (0, 0), (0, 0))
    model.run_cycles(burst + idle_cycles(40))
    waiting = dataclasses.replace(model.active, csi_shift=7)
    model.receive(waiting.word())

    # starts 42 and 55 cycles after the last pair's branch 0 sample leave it
    # waiting, and one 56 cycles after it applies it
    for gap, csi_shift in ((53, 6), (54, 6), (64, 7)):
        model.run_cycles(burst + idle_cycles(gap))
        assert model.active.csi_shift == csi_shift
    assert model.received is None


# ---------------------------------------------------------------------------
# Frame search
# ---------------------------------------------------------------------------

def test_lock_with_closing_symbol_enabled_in_data():
    fmt = FrameFormat(fft_size=0, pilot_pattern=0, l_data=2, closing=1, constellation=QPSK)
    stream = Stream(fmt, ChannelSettings(**CENTRED), seed=3)
    n_p2 = P2_COUNT[0]
    stream.skip_to(n_p2 + 1)
    model = enabled_model(fmt)
    lock_at = None
    for _ in range(2 * fmt.frame_length):
        symbol = stream.next_symbol()
        verdict = grid_verdict(symbol.y0, symbol.y1, 0, 0)
        assert verdict == (symbol.kind != "data"), f"grid test wrong at l {symbol.l}"
        was_locked = model.locked
        feed(model, symbol)
        if model.locked and not was_locked:
            lock_at = symbol.l
            assert model.l == symbol.l
        elif model.locked:
            assert model.l == symbol.l
    assert lock_at == n_p2
    assert model.acquired


def test_verdict_of_a_symbol_followed_closely():
    fmt = FrameFormat(fft_size=0, pilot_pattern=0, l_data=2, closing=1, constellation=QPSK)
    stream = Stream(fmt, ChannelSettings(**CENTRED), seed=3)
    n_p2 = P2_COUNT[0]
    stream.skip_to(n_p2 - 2)
    bursts = []
    for _ in range(3):
        symbol = stream.next_symbol()
        cycles = []
        for k in range(len(symbol.y0)):
            cycles += pair_cycles(k, symbol.y0[k], symbol.y1[k])
        bursts.append(cycles)
    broken_start = [bursts[0][0], dataclasses.replace(bursts[0][1], index=1)]

    # the last P2 symbol keeps its verdict from 4 idle cycles on
    for gap in range(40):
        model = enabled_model(fmt)
        model.run_cycles(bursts[0] + idle_cycles(64) + bursts[1] + idle_cycles(gap)
                         + bursts[2] + idle_cycles(64))
        assert model.locked == (gap >= 4), f"gap {gap}"

    # a start whose pair is dropped takes the verdict after 0 to 2 idle cycles
    for gap in range(40):
        model = enabled_model(fmt)
        model.run_cycles(bursts[0] + idle_cycles(64) + bursts[1] + idle_cycles(64)
                         + bursts[2] + idle_cycles(gap) + broken_start + idle_cycles(64))
        assert model.locked == (gap >= 3), f"gap {gap}"


def judged(model, verdicts):
    """Gives each verdict to a symbol started as the block would start it."""
    for verdict in verdicts:
        model.start_symbol()
        symbol, model.symbol = model.symbol, None
        model.judge(symbol, verdict)


def test_search_needs_two_grid_symbols():
    config = Config(enable=1, fft_size=0, l_data=2)
    for verdicts, locked in (([True, False], False), ([True, None, True, False], False),
                             ([True, True, None, False], False), ([True, True, False], True),
                             ([False, True, True, True, False], True)):
        model = CheModel()
        model.active = config
        judged(model, verdicts)
        assert model.locked == locked, f"verdicts {verdicts}"
        if locked:
            assert model.l == P2_COUNT[0]


def test_lock_check_of_the_first_data_symbol():
    # with l_data 2 and no closing symbol, l = 16 and 17 are the data symbols
    model = CheModel()
    model.active = Config(enable=1, fft_size=0, l_data=2)
    judged(model, [True, True, False])
    p2 = [True] * P2_COUNT[0]

    def frame(first, last=False):
        judged(model, [last] + p2 + [first])
        return model.locked

    # grids on the first data symbol in two frames running, then broken
    assert frame(True) and frame(True) and frame(False)
    assert frame(True) and frame(True, True) and frame(False)
    assert model.lock_lost == 0

    # three running drop, and one without a verdict leaves the history
    assert frame(True) and frame(None) and frame(True)
    assert not frame(True)
    assert model.lock_lost == 1

    # the lock clears the history
    judged(model, [True, True, False])
    assert model.locked and frame(True) and frame(True) and not frame(True)


def test_run_of_data_symbols_with_the_grid():
    # l_data 8 and a closing symbol, l = 16 to 23 are the data symbols
    config = Config(enable=1, fft_size=0, l_data=8, closing=1)
    p2 = [True] * P2_COUNT[0]

    def locked_model():
        model = CheModel()
        model.active = config
        judged(model, [True, True, False])
        return model

    def data(model, verdicts):
        judged(model, verdicts)
        return model.locked

    # four running drop, three do not
    model = locked_model()
    assert data(model, [True, True, True])
    assert not data(model, [True])
    assert model.lock_lost == 1 and model.l == 0

    # a data symbol without the grid clears the run
    model = locked_model()
    assert data(model, [True, True, True, False, True, True, True, True] + p2 + [False])
    assert model.lock_lost == 0

    # the closing and the P2 symbols between leave the run, which drops at
    # the first data symbol after a single grid there
    model = locked_model()
    assert data(model, [False, False, False, False, True, True, True, True] + p2)
    assert not data(model, [True])
    assert model.lock_lost == 1

    # a data symbol without a verdict leaves the run
    model = locked_model()
    assert data(model, [True, None, True, None, True])
    assert not data(model, [True])
    assert model.lock_lost == 1

    # the lock clears the run
    judged(model, [True, True, False])
    assert data(model, [True, True, True, False, True])


def test_slips_of_one_symbol():
    # l_data 2 and a frame-closing symbol that shows the grid
    config = Config(enable=1, fft_size=0, l_data=2, closing=1)
    n_p2 = P2_COUNT[0]
    stream = [True] * n_p2 + [False, False, True]

    def locked_model():
        model = CheModel()
        model.active = config
        judged(model, [True, True, False])
        return model

    def frames(model, count, start, changed=None):
        """Plays the stream from symbol start on, frame 0 being the rest of
        the lock's frame. changed maps (frame, l) to a verdict. Gives the
        frame of the drop."""
        changed = changed or {}
        for frame in range(count):
            for l in range(start, len(stream)):
                judged(model, [changed.get((frame, l), stream[l])])
                if not model.locked:
                    return frame
            start = 0
        return None

    # a start that cuts an open symbol and restarts its burst: one symbol
    # ahead, found at the third first data symbol with the grid
    model = locked_model()
    judged(model, [None, False])
    assert frames(model, 5, n_p2 + 2) == 3 and model.lock_lost == 1

    # a last P2 symbol that misses the grid again starts that count anew
    model = locked_model()
    judged(model, [None, False])
    assert frames(model, 7, n_p2 + 2, {(2, n_p2 - 1): False}) == 5

    # a lost start: one symbol behind, found at the stream's first data
    # symbol, a frame later where it shows the grid or has no verdict
    for verdict, frame in ((False, 1), (True, 2), (None, 2)):
        model = locked_model()
        assert frames(model, 4, n_p2 + 2, {(1, n_p2): verdict}) == frame


def with_grid(symbol, grid):
    """The symbol with the samples of every third carrier taken from grid."""
    samples = [list(symbol.y0), list(symbol.y1)]
    for branch, other in zip(samples, (grid.y0, grid.y1)):
        branch[::3] = other[::3]
    return dataclasses.replace(symbol, y0=samples[0], y1=samples[1])


def test_chance_grids_on_data_symbols():
    fmt = FrameFormat(fft_size=0, pilot_pattern=1, l_data=6, closing=0, constellation=QPSK)
    stream = Stream(fmt, ChannelSettings(**CENTRED), seed=6)
    n_p2 = P2_COUNT[0]
    p2_symbol = stream.next_symbol()

    def grid_in(symbol):
        shown = with_grid(symbol, p2_symbol)
        assert grid_verdict(shown.y0, shown.y1, 0, 1)
        return shown

    # searching, a lone grid on a data symbol does not lock, two do
    stream.skip_to(n_p2)
    model = enabled_model(fmt)
    for data, locked in enumerate((False, False, False, False, False, True)):
        symbol = stream.next_symbol()
        feed(model, grid_in(symbol) if data in (1, 3, 4) else symbol)
        assert model.locked == locked, f"data symbol {data}"

    # restart, then lock and acquire at the frame's P2 symbols
    model = enabled_model(fmt)
    stream.skip_to(n_p2 - 2)
    while not (model.acquired and stream.l == n_p2):
        feed(model, stream.next_symbol())

    # frames whose first or second data symbol shows the grid
    shown = {(0, 1), (1, 0), (2, 1), (3, 0), (5, 0), (6, 0), (7, 0)}
    for number in range(8):
        for data in range(fmt.l_data):
            symbol = stream.next_symbol()
            if (number, data) in shown:
                symbol = grid_in(symbol)
            cells = feed(model, symbol)
            assert len(cells) == fmt.kmax + 1 - symbol.is_pilot.sum()
            if (number, data) == (7, 0):
                assert not model.locked and model.lock_lost == 1
                break
            assert model.locked and model.acquired, f"frame {number}, data symbol {data}"
        while number < 7 and stream.l != n_p2:
            feed(model, stream.next_symbol())

    # nothing is sent after the drop
    for _ in range(fmt.frame_length):
        assert feed(model, stream.next_symbol()) == []


def p2_symbols(fft_size, delays, powers_db, seed):
    """The P2 symbols of a frame over paths of fixed power and random phase,
    without noise, of amplitude 0.5 each for two equal paths."""
    fmt = FrameFormat(fft_size=fft_size, pilot_pattern=0, l_data=1, closing=0,
                      constellation=QPSK)
    settings = ChannelSettings(delays=delays, powers_db=powers_db, doppler=0.0, snr_db=200.0,
                               gain=0.5 ** 0.5, fading=False)
    stream = Stream(fmt, settings, seed=seed)
    return [stream.next_symbol() for _ in range(fmt.p2_count)]


@pytest.mark.parametrize("delay, down_db", [(1 / 6, 0.0), (0.16, 0.0), (0.18, 0.0),
                                            (19 / 128, 0.0), (1 / 6, 0.9)])
@pytest.mark.parametrize("fft_size", [0, 1])
def test_grid_of_two_paths(fft_size, delay, down_db):
    for seed in range(3):
        for symbol in p2_symbols(fft_size, (0.0, delay), (0.0, -down_db), seed):
            assert grid_verdict(symbol.y0, symbol.y1, fft_size, 0), \
                f"no grid at l {symbol.l}, seed {seed}"


def test_grid_of_three_equal_paths():
    # A and C cancel, and the gap test alone finds the grid
    for fft_size in (0, 1):
        for seed in range(3):
            for symbol in p2_symbols(fft_size, (0.0, 1 / 9, 2 / 9), (0.0, 0.0, 0.0), seed):
                a, c, b = grid_sums(symbol.y0, symbol.y1, KMAX[fft_size],
                                    frozenset(CONTINUAL[fft_size, 0]))
                assert 4 * max(abs(a[0]) + abs(a[1]), abs(c[0]) + abs(c[1])) < b
                assert grid_verdict(symbol.y0, symbol.y1, fft_size, 0), \
                    f"no grid at l {symbol.l}, seed {seed}"


GAP_FAULTS = ("round down at the half", "round up below the half", "turns modulo 2",
              "5 * (1 + j)", "last output left out", "phase 8k + 6", "phase 8k + 8",
              "output at m = 7")


def decimated_gap_energy(y, kmax, fault=None):
    """E of specification section 5.5 by a numpy convolution, or with one
    fault put in."""
    count = kmax // 3 + 1
    m = np.arange(count)
    quarters = m // 2 % (2 if fault == "turns modulo 2" else 4)
    odd = 5 * (1 + 1j) if fault == "5 * (1 + j)" else 5 * (1 - 1j)
    turn = np.where(m % 2, odd, 7) * np.array([1, -1j, -1, 1j])[quarters]
    taps = np.minimum(np.arange(15) + 1, 15 - np.arange(15))
    signs = 1 - 2 * np.asarray(W_SEQUENCE[:kmax + 1:3])
    outputs = {"phase 8k + 6": np.arange(14, count, 8),
               "phase 8k + 8": np.arange(16, count, 8),
               "output at m = 7": np.arange(7, count, 8)}.get(fault, np.arange(15, count, 8))
    if fault == "last output left out":
        outputs = outputs[:-1]
    half = {"round down at the half": 63, "round up below the half": 65}.get(fault, 64)
    energy = 0
    for branch in y:
        z = signs * (branch[::3, 0] + 1j * branch[::3, 1])
        u = np.convolve(z * turn, taps)[outputs]
        energy += int((np.floor((u.real + half) / 128) ** 2).sum()
                      + (np.floor((u.imag + half) / 128) ** 2).sum())
    return energy


def gap_draws(kmax, seed):
    """Four draws of random samples and one whose filter outputs need all
    20 bits."""
    draw = np.random.default_rng(seed)
    draws = [draw.integers(-512, 512, size=(2, kmax + 1, 2)) for _ in range(4)]

    # pilots turned back against v_m, so that every v_m points the same way
    m = np.arange(kmax // 3 + 1)
    back = np.where(m % 2, 1 + 1j, 1) * np.array([1, 1j, -1, -1j])[m // 2 % 4]
    signs = 1 - 2 * np.asarray(W_SEQUENCE[:kmax + 1:3])
    full = np.zeros((2, kmax + 1, 2), dtype=int)
    pilots = signs * back * 511
    full[:, ::3, 0] = np.round(pilots.real)
    full[:, ::3, 1] = np.round(pilots.imag)
    return draws + [full]


def as_samples(y):
    return [[tuple(int(v) for v in pair) for pair in branch] for branch in y]


@pytest.mark.parametrize("fft_size", [0, 1])
def test_gap_energy_against_a_convolution(fft_size):
    kmax = KMAX[fft_size]
    for y in gap_draws(kmax, 7 + fft_size):
        samples = as_samples(y)
        assert gap_energy(samples[0], samples[1], kmax) == decimated_gap_energy(y, kmax)


@pytest.mark.parametrize("fault", GAP_FAULTS)
@pytest.mark.parametrize("fft_size", [0, 1])
def test_gap_energy_fault_is_seen(fft_size, fault):
    # the convolution test must tell each fault from the model
    kmax = KMAX[fft_size]
    seen = [gap_energy(*as_samples(y), kmax) != decimated_gap_energy(y, kmax, fault)
            for y in gap_draws(kmax, 7 + fft_size)]
    assert any(seen), f"{fault} gives the model's E"


@pytest.fixture(scope="module")
def gap_edge_symbols():
    return gen_cases.gap_edge_symbols(gen_cases.GRID_FORMAT)


@pytest.mark.parametrize("fault", GAP_FAULTS + ("32 * E = B a grid",))
def test_grid_test_sees_gap_fault(gap_edge_symbols, fault):
    # a fault must turn the gap test's verdict on a symbol of run grid_test
    fmt = gen_cases.GRID_FORMAT
    blank = frozenset(CONTINUAL[fmt.fft_size, fmt.pilot_pattern])
    turned = []
    for y in gap_edge_symbols:
        _, _, b = grid_sums(y[0], y[1], fmt.kmax, blank)
        energy = gap_energy(y[0], y[1], fmt.kmax)
        if fault == "32 * E = B a grid":
            faulty = 32 * energy <= b
        else:
            faulty = 32 * decimated_gap_energy(np.array(y), fmt.kmax, fault) < b
        turned.append(faulty != (32 * energy < b))
    assert any(turned), f"{fault} leaves every verdict of the symbols at the threshold"


# ---------------------------------------------------------------------------
# Symbol error rate after acquisition
# ---------------------------------------------------------------------------

@pytest.mark.parametrize("constellation, snr_db, bound", [
    (QPSK, 12.0, 0.01),
    (QAM16, 20.0, 0.02),
    (QAM64, 26.0, 0.04),
])
def test_symbol_error_rate(constellation, snr_db, bound):
    fmt = FrameFormat(fft_size=0, pilot_pattern=1, l_data=4, closing=0,
                      constellation=constellation)
    settings = ChannelSettings(**CENTRED, doppler=0.01, snr_db=snr_db)
    stream = Stream(fmt, settings, seed=5)
    stream.skip_to(fmt.p2_count - 2)
    model = enabled_model(fmt)
    largest = LARGEST_LEVEL[constellation]
    errors = total = 0
    for _ in range(60):
        symbol = stream.next_symbol()
        cells = feed(model, symbol)
        if symbol.kind != "data":
            continue
        for cell in cells:
            sent = symbol.levels[cell.index]
            decided = (slice_level(cell.re, largest), slice_level(cell.im, largest))
            errors += decided != (sent[0], sent[1])
            total += 1
    rate = errors / total
    print(f"symbol error rate, constellation {constellation}, {snr_db} dB: "
          f"{rate:.4f} over {total} cells")
    assert total > 5000
    assert rate < bound, f"symbol error rate {rate:.4f}"


# ---------------------------------------------------------------------------
# Channel update
# ---------------------------------------------------------------------------

def test_quarter_turn_pulled_back_by_next_p2():
    fmt = FrameFormat(fft_size=0, pilot_pattern=1, l_data=4, closing=0, constellation=QPSK)
    stream = Stream(fmt, ChannelSettings(**CENTRED, doppler=0.005, snr_db=30.0), seed=9)
    stream.skip_to(fmt.p2_count - 2)
    model = enabled_model(fmt)
    while not (model.acquired and stream.l == fmt.p2_count):
        feed(model, stream.next_symbol())
    turned = [k for k in range(200, 600, 7) if k % 6 and k not in CONTINUAL[0, 1]]

    # turn the stored channel and slope of each carrier by 90 degrees
    for branch in range(2):
        for k in turned:
            (hr, hi), (sr, si) = model.memory[branch][k]
            model.memory[branch][k] = ((-hi, hr), (-si, sr))

    wrong = {"before": 0, "after": 0}
    phase = "before"
    for _ in range(fmt.l_data + fmt.p2_count + fmt.l_data):
        symbol = stream.next_symbol()
        cells = {cell.index: cell for cell in feed(model, symbol)}
        if symbol.kind == "p2":
            phase = "after"
            if symbol.l == fmt.p2_count - 1:
                error_db = channel_error_db(model, symbol, turned)
            continue
        for k in turned:
            sent = symbol.levels[k]
            decided = (slice_level(cells[k].re, 1), slice_level(cells[k].im, 1))
            wrong[phase] += decided != (sent[0], sent[1])
    print(f"wrong decisions on {len(turned)} turned carriers: {wrong['before']} before "
          f"the P2 symbols, {wrong['after']} after, channel error {error_db:.1f} dB")
    assert wrong["before"] > len(turned), "the slip did not persist in the data symbols"
    assert wrong["after"] == 0
    assert error_db < -20.0, f"turned carriers {error_db:.1f} dB after the P2 symbols"


def test_p2_update_ignores_l1_cells():
    memories = []
    for l1 in (BPSK, QAM64):
        fmt = FrameFormat(fft_size=1, pilot_pattern=3, l_data=2, closing=0,
                          constellation=QPSK, l1_modulation=l1)
        stream = Stream(fmt, ChannelSettings(**CENTRED, doppler=0.0, snr_db=200.0), seed=4)
        stream.skip_to(fmt.p2_count - 2)
        model = enabled_model(fmt)
        while not (model.acquired and stream.l == fmt.p2_count - 1):
            feed(model, stream.next_symbol())
        words = [list(branch[:KMAX[1] + 1]) for branch in model.memory]
        symbol = stream.next_symbol()
        cells = feed(model, symbol)
        memories.append([list(branch[:KMAX[1] + 1]) for branch in model.memory])
        pilot_db = channel_error_db(model, symbol)

        # what a decision-directed update of the same symbol would store
        for cell in cells:
            decided = (slice_level(cell.re, 1), slice_level(cell.im, 1))
            xv = (level_value(QPSK, decided[0]), level_value(QPSK, decided[1]))
            for branch, y in enumerate((symbol.y0, symbol.y1)):
                h, s = words[branch][cell.index]
                model.memory[branch][cell.index] = update_data(
                    predict(h, s), s, y[cell.index], xv, (xv[0], -xv[1]), 12, 15)
        decision_db = channel_error_db(model, symbol, [cell.index for cell in cells])
        print(f"L1 cells {l1}: channel error {pilot_db:.1f} dB from the P2 pilots, "
              f"{decision_db:.1f} dB if updated from decisions")
        assert pilot_db < -25.0
    assert memories[0] == memories[1]
    assert decision_db > pilot_db + 10.0


LONG_ECHO = ChannelSettings(delays=(0.0, 0.25), powers_db=(0.0, 0.0), doppler=0.0,
                            snr_db=40.0)


def acquired_long_echo(fft_size, seed):
    """The model and the acquisition symbol after the long echo."""
    fmt = FrameFormat(fft_size=fft_size, pilot_pattern=0, l_data=2, closing=0,
                      constellation=QPSK)
    stream = Stream(fmt, LONG_ECHO, seed=seed)
    stream.skip_to(fmt.p2_count - 2)
    model = enabled_model(fmt)
    while not model.acquired:
        symbol = stream.next_symbol()
        feed(model, symbol)
    return model, symbol


@pytest.mark.parametrize("fft_size", [0, 1])
def test_long_echo_acquisition(fft_size):
    model, symbol = acquired_long_echo(fft_size, seed=7)
    kmax = KMAX[fft_size]
    error_db = channel_error_db(model, symbol)
    interpolated_db = channel_error_db(model, symbol, [k for k in range(kmax + 1) if k % 3])
    pilots_db = channel_error_db(model, symbol, range(0, kmax + 1, 3))
    print(f"long echo acquisition, FFT size {fft_size}: {error_db:.1f} dB, interpolated "
          f"carriers {interpolated_db:.1f} dB, pilots {pilots_db:.1f} dB")
    assert error_db < -20.0, f"acquisition error {error_db:.1f} dB"


@pytest.mark.parametrize("fft_size", [0, 1])
def test_flat_channel_band_edges(fft_size):
    settings = ChannelSettings(delays=(0.0,), powers_db=(0.0,), doppler=0.0, snr_db=200.0)
    fmt = FrameFormat(fft_size=fft_size, pilot_pattern=0, l_data=2, closing=0,
                      constellation=QAM64)
    stream = Stream(fmt, settings, seed=5)
    stream.skip_to(fmt.p2_count - 2)
    model = enabled_model(fmt)
    while not model.acquired:
        symbol = stream.next_symbol()
        feed(model, symbol)
    kmax = KMAX[fft_size]
    for name, carriers in {"lowest": range(0, 22), "highest": range(kmax - 21, kmax + 1)}.items():
        error_db = channel_error_db(model, symbol, [k for k in carriers if k % 3])
        print(f"flat channel, FFT size {fft_size}, {name} 14 interpolated carriers: "
              f"{error_db:.1f} dB")
        assert error_db < -35.0, f"{name} carriers {error_db:.1f} dB"


@pytest.mark.parametrize("delay", [1 / 16, 1 / 8, 3 / 16, 7 / 32])
def test_echo_inside_the_delay_range(delay):
    settings = ChannelSettings(delays=(0.0, delay), powers_db=(0.0, 0.0), doppler=0.0,
                               snr_db=40.0)
    fmt = FrameFormat(fft_size=0, pilot_pattern=0, l_data=2, closing=0, constellation=QPSK)
    stream = Stream(fmt, settings, seed=11)
    stream.skip_to(fmt.p2_count - 2)
    model = enabled_model(fmt)
    while not model.acquired:
        symbol = stream.next_symbol()
        feed(model, symbol)
    error_db = channel_error_db(model, symbol)
    print(f"echo at {delay:.4f} Tu: acquisition error {error_db:.1f} dB")
    assert error_db < -20.0, f"acquisition error {error_db:.1f} dB"


@pytest.mark.parametrize("fft_size", [0, 1])
def test_long_echo_band_edges(fft_size):
    model, symbol = acquired_long_echo(fft_size, seed=13)
    kmax = KMAX[fft_size]
    edges = {"lowest": range(0, 22), "highest": range(kmax - 21, kmax + 1)}
    figures = {}
    for name, carriers in edges.items():
        interpolated = [k for k in carriers if k % 3]
        figures[name] = channel_error_db(model, symbol, interpolated)
        print(f"long echo, FFT size {fft_size}, {name} 14 interpolated carriers: "
              f"{figures[name]:.1f} dB")
    for name, error_db in figures.items():
        assert error_db < -20.0, f"{name} carriers {error_db:.1f} dB"


# ---------------------------------------------------------------------------
# Erasure-gated update of che-eco
# ---------------------------------------------------------------------------

def test_erasure_distance_rule():
    assert erasure_distance((3 * 64 + 7, -64), (3, -1)) == 0
    assert erasure_distance((3 * 64 + 8, -64), (3, -1)) == 1
    assert erasure_distance((-2048, 2047), (-7, 7)) == (1600 + 1599) >> 3
    assert not write_skipped((0, 0), (1, 1), 0)
    assert not write_skipped((64 + 23, 64), (1, 1), 2)
    assert write_skipped((64 + 24, 64), (1, 1), 2)


def test_erasure_boundary_of_every_threshold():
    # d = 8T + 7 is the largest distance written, d = 8T + 8 the smallest skipped
    for threshold in range(1, 16):
        for decision in ((1, 1), (-3, 5), (7, -7)):
            point = (64 * decision[0], 64 * decision[1])
            written = (point[0] + 8 * threshold + 7, point[1])
            skipped = (point[0], point[1] - 8 * threshold - 8)
            assert not write_skipped(written, decision, threshold)
            assert write_skipped(skipped, decision, threshold)
            assert not write_skipped(skipped, decision, 0)


def faded(samples, factor, rng, sigma):
    values = np.asarray(samples, dtype=float) * factor + rng.normal(0.0, sigma, (len(samples), 2))
    return [tuple(pair) for pair in np.clip(np.rint(values), -512, 511).astype(int).tolist()]


def wrong_after_fade(erasure, threshold):
    """Wrong decisions in the six data symbols after a 20 dB fade of three."""
    fmt = FrameFormat(fft_size=0, pilot_pattern=1, l_data=12, closing=0, constellation=QPSK)
    settings = ChannelSettings(**CENTRED, doppler=0.01, snr_db=30.0)
    stream = Stream(fmt, settings, seed=5)
    stream.skip_to(fmt.p2_count - 2)
    model = enabled_model(fmt, erasure=erasure, reserved=threshold)
    while not (model.acquired and stream.l == fmt.p2_count):
        feed(model, stream.next_symbol())
    rng = np.random.default_rng(99)
    sigma = 128 * settings.gain * 10 ** (-settings.snr_db / 20) / math.sqrt(2)
    wrong = total = 0
    for data in range(fmt.l_data):
        symbol = stream.next_symbol()
        if 3 <= data < 6:
            symbol.y0 = faded(symbol.y0, 0.1, rng, sigma)
            symbol.y1 = faded(symbol.y1, 0.1, rng, sigma)
        cells = feed(model, symbol)
        if data >= 6:
            for cell in cells:
                decided = (slice_level(cell.re, 1), slice_level(cell.im, 1))
                wrong += decided != tuple(symbol.levels[cell.index])
                total += 1
    return wrong / total, model.memory


def test_erasure_stops_propagation_after_deep_fade():
    base, base_memory = wrong_after_fade(False, 8)
    revision, _ = wrong_after_fade(True, 8)
    off, off_memory = wrong_after_fade(True, 0)
    print(f"wrong decisions after a 20 dB fade of three QPSK symbols: base {base:.3f}, "
          f"che-eco with threshold 8 {revision:.3f}")
    assert base > 0.5, "the base shows no error propagation"
    assert revision < 0.05, f"che-eco leaves {revision:.3f} wrong decisions after the fade"
    assert off == base and off_memory == base_memory


# ---------------------------------------------------------------------------
# Bench vectors
# ---------------------------------------------------------------------------

def flip_bit(path, line_number, bit):
    with open(path) as handle:
        lines = handle.read().splitlines()
    lines[line_number] = f"{int(lines[line_number], 16) ^ (1 << bit):0{len(lines[line_number])}x}"
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def test_vector_check_rejects_a_flipped_bit(tmp_path):
    directory = tmp_path / "resets"
    fresh = gen_cases.RUNS["resets"]().texts()
    for name, text in fresh.items():
        directory.mkdir(exist_ok=True)
        (directory / name).write_text(text)
    assert gen_cases.compare_run(fresh, str(directory)) == []

    cells = directory / "cells.txt"
    number = next(i for i, line in enumerate(cells.read_text().splitlines())
                  if i > 100 and not line.startswith("Y"))
    flip_bit(cells, number, 12)
    problems = gen_cases.compare_run(fresh, str(directory))
    assert problems and f"cells.txt:{number + 1}" in problems[-1]

    shutil.copy(directory / "stim.txt", directory / "cells.txt")
    assert any("unparsed line" in problem
               for problem in gen_cases.check_format("cells.txt", cells.read_text()))
    (directory / "stim.txt").unlink()
    assert any("missing" in problem for problem in gen_cases.compare_run(fresh, str(directory)))


@pytest.mark.parametrize("run", sorted(gen_cases.RUNS))
def test_committed_vectors_match_model(run):
    problems = gen_cases.check_run(run, os.path.join(gen_cases.CASES, run))
    assert problems == [], "\n".join(problems[:5])
