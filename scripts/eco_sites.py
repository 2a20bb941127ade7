#!/usr/bin/env python3
# ============================================================================
# eco_sites.py   ECO cells counted by site
# ============================================================================
"""Counts the cells that an ECO added, by type and by site: beside a group
of base registers, or along the runs between them in bands of the die's
height. Exits 1 when a file cannot be read or holds no added cell."""

import argparse
import re
import sys
from collections import Counter, defaultdict

# Register groups that the erasure patch loads, by name
GROUPS = [
    ("decided cells",   r"ici\.decided_(cell|code)_"),
    ("threshold",       r"ring\.active_config\\?\[3[2-5]\\?\]"),
    ("write line",      r"update\.write_line\\?\[1[89]\\?\]"),
    ("P2 and branch",   r"update\.(p2|branch)_line\\?\[18\\?\]"),
    ("pilot bit",       r"ici\.carrier_line\\?\[14\\?\]\\?\[7\\?\]"),
]


def read_places(path):
    places = {}
    pattern = re.compile(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|LOCKED) \( (-?\d+) (-?\d+) \)")
    with open(path) as source:
        inside = False
        for line in source:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = pattern.match(line)
                if match:
                    places[match.group(1)] = (int(match.group(3)) / 1000, int(match.group(4)) / 1000)
    return places


def main():
    parser = argparse.ArgumentParser(description="ECO cells by site")
    parser.add_argument("cells", help="eco_cells.txt of the ECO")
    parser.add_argument("def_file", help="routed DEF of the ECO")
    parser.add_argument("--reach", type=float, default=60.0, help="um from a group that counts as beside it")
    parser.add_argument("--band", type=float, default=200.0, help="height of a band along the runs, um")
    args = parser.parse_args()

    try:
        places = read_places(args.def_file)
        with open(args.cells) as source:
            added = [line.split() for line in source if line.startswith("new ")]
    except OSError as error:
        print(f"FAIL {error}")
        return 1
    if not added or not places:
        print("FAIL no added cells or no placed components")
        return 1

    anchors = defaultdict(list)
    for name, place in places.items():
        for group, pattern in GROUPS:
            if re.match(pattern, name):
                anchors[group].append(place)

    sites = defaultdict(Counter)
    for _, name, master, x, y in added:
        kind = re.sub(r"^sky130_fd_sc_hd__", "", master)
        kind = "buffer" if re.match(r"(buf|clkbuf)_", kind) else ("flop" if "df" in kind else "logic")
        x, y = float(x), float(y)
        best = None
        for group, points in anchors.items():
            gap = min(abs(x - px) + abs(y - py) for px, py in points)
            if gap <= args.reach and (best is None or gap < best[0]):
                best = (gap, group)
        if best:
            site = f"beside {best[1]}"
        else:
            low = int(y // args.band * args.band)
            site = f"run, y {low}-{low + int(args.band)} um"
        sites[site][kind] += 1

    print(f"{'site':34s} {'logic':>6s} {'buffer':>7s} {'flop':>5s}")
    for site in sorted(sites):
        counts = sites[site]
        print(f"{site:34s} {counts['logic']:6d} {counts['buffer']:7d} {counts['flop']:5d}")
    total = Counter()
    for counts in sites.values():
        total.update(counts)
    print(f"{'total':34s} {total['logic']:6d} {total['buffer']:7d} {total['flop']:5d}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
