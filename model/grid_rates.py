# ============================================================================
# grid_rates.py   Grid test margins by size and pattern, outside CI
# ============================================================================

import argparse
import multiprocessing
import sys

from che_model import CONTINUAL, KMAX, QPSK, grid_sums, grid_verdict
from channel import ChannelSettings, FrameFormat, Stream

CHANNEL = ChannelSettings(delays=(0.10, 0.125, 0.16), powers_db=(0.0, -3.0, -8.0),
                          doppler=0.01, snr_db=30.0)
DATA_SYMBOLS = {0: 3000, 1: 1500}
L_DATA = 100
SIZE_NAMES = {0: "1K", 1: "2K"}
RULES = ("rule", "CP kept", "A only", "A, CP kept")


def ratios(symbol, fft_size, pattern):
    """4*max(|Ar| + |Ai|, |Cr| + |Ci|)/B and 4*(|Ar| + |Ai|)/B, each with the
    continual pilots left out and kept."""
    kmax = KMAX[fft_size]
    blanked = grid_sums(symbol.y0, symbol.y1, kmax, frozenset(CONTINUAL[fft_size, pattern]))
    kept = grid_sums(symbol.y0, symbol.y1, kmax)
    both = [4 * max(abs(a[0]) + abs(a[1]), abs(c[0]) + abs(c[1])) / b
            for a, c, b in (blanked, kept)]
    alone = [4 * (abs(a[0]) + abs(a[1])) / b for a, _, b in (blanked, kept)]
    return both + alone


def measure(fft_size, pattern, count):
    fmt = FrameFormat(fft_size=fft_size, pilot_pattern=pattern, l_data=L_DATA, closing=0,
                      constellation=QPSK)
    stream = Stream(fmt, CHANNEL, seed=1000 + 10 * fft_size + pattern)
    false_grids = [0] * len(RULES)
    smallest_p2 = [float("inf")] * len(RULES)
    data = p2 = 0
    while data < count:
        symbol = stream.next_symbol()
        figures = ratios(symbol, fft_size, pattern)
        verdict = grid_verdict(symbol.y0, symbol.y1, fft_size, pattern)

        # the model's verdict and the ratio of the rule must agree
        if verdict != (figures[0] > 1):
            raise ValueError(f"verdict and ratio differ at l {symbol.l}")

        if symbol.kind == "data":
            data += 1
            for rule, figure in enumerate(figures):
                false_grids[rule] += figure > 1
        elif symbol.kind == "p2":
            p2 += 1
            for rule, figure in enumerate(figures):
                smallest_p2[rule] = min(smallest_p2[rule], figure)
    return data, false_grids, p2, smallest_p2


def main(argv=None):
    parser = argparse.ArgumentParser(
        description="Counts false grids on data symbols and the smallest grid ratio on P2 "
                    "symbols of the three-path channel of the model tests. It takes some "
                    "minutes and runs outside CI.")
    parser.add_argument("--sizes", type=int, nargs="*", default=[0, 1], choices=(0, 1))
    parser.add_argument("--jobs", type=int, default=1, choices=(1, 2, 3, 4))
    args = parser.parse_args(argv)

    print(f"{'':22s}{'false grids on data symbols':50s}smallest grid ratio on P2 symbols")
    print(f"{'size':6s}{'pattern':9s}{'data':>5s}  " + "".join(f"{r:>11s}" for r in RULES)
          + f"  {'P2':>4s}" + "".join(f"{r:>11s}" for r in RULES))
    cases = [(fft_size, pattern, DATA_SYMBOLS[fft_size]) for fft_size in args.sizes
             for pattern in sorted(p for size, p in CONTINUAL if size == fft_size
                                   and CONTINUAL[size, p])]
    with multiprocessing.Pool(args.jobs) as pool:
        results = dict(zip(cases, pool.starmap(measure, cases)))

    for fft_size in args.sizes:
        total_data = total_p2 = 0
        total_false = [0] * len(RULES)
        total_smallest = [float("inf")] * len(RULES)
        for case, (data, false_grids, p2, smallest_p2) in results.items():
            if case[0] != fft_size:
                continue
            print(f"{SIZE_NAMES[fft_size]:6s}{'PP' + str(case[1] + 1):9s}{data:5d}  "
                  + "".join(f"{n:11d}" for n in false_grids) + f"  {p2:4d}"
                  + "".join(f"{r:11.3f}" for r in smallest_p2))
            total_data += data
            total_p2 += p2
            total_false = [t + n for t, n in zip(total_false, false_grids)]
            total_smallest = [min(t, r) for t, r in zip(total_smallest, smallest_p2)]
        print(f"{SIZE_NAMES[fft_size]:6s}{'total':9s}{total_data:5d}  "
              + "".join(f"{n:11d}" for n in total_false) + f"  {total_p2:4d}"
              + "".join(f"{r:11.3f}" for r in total_smallest))
    return 0


if __name__ == "__main__":
    sys.exit(main())
