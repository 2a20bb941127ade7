#!/usr/bin/env python3
# ============================================================================
# compare_places.py   Cell places of two layouts compared
# ============================================================================
"""Compares the components of two DEF files: cells in the same place and
size, moved, resized, only in one of them, and the clock-tree cells among
them. Spare cells, decaps, fillers and taps are counted apart. Exits 1
when a file cannot be read or holds no components."""

import argparse
import re
import sys
from collections import Counter

PHYSICAL = re.compile(r"sky130_(fd|ef)_sc_hd__(decap|fill|tapvpwrvgnd)_\d+$")
CLOCK = re.compile(r"sky130_fd_sc_hd__(clkbuf|clkinv|clkdlybuf\w*)_\d+$")
COMPONENT = re.compile(r"^\s*- (\S+) (\S+)(?: .*?\+ (PLACED|FIXED|LOCKED) \( (-?\d+) (-?\d+) \) (\S+))?")


def read_components(path):
    cells = {}
    with open(path) as source:
        inside = False
        for line in source:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                return cells
            elif inside and line.lstrip().startswith("- "):
                match = COMPONENT.match(line)
                if not match:
                    raise ValueError(f"{path}: unparsed component line: {line.strip()[:80]}")
                name, master, _, x, y, orient = match.groups()
                cells[name] = (master, x, y, orient)
    raise ValueError(f"{path}: no COMPONENTS section")


def kind(name, master):
    if name.startswith("spare_"):
        return "spare"
    if PHYSICAL.match(master):
        return "physical"
    return "logic"


def main():
    parser = argparse.ArgumentParser(description="cell places of two layouts")
    parser.add_argument("before", help="DEF of the earlier layout")
    parser.add_argument("after", help="DEF of the later layout")
    parser.add_argument("--list", type=int, default=10, help="names listed of each difference")
    args = parser.parse_args()
    try:
        before = read_components(args.before)
        after = read_components(args.after)
    except (OSError, ValueError) as error:
        print(f"FAIL {error}")
        return 1
    if not before or not after:
        print("FAIL a layout without components")
        return 1

    counts = Counter()
    listed = {"moved": [], "resized": [], "removed": [], "added": []}
    for name, (master, x, y, orient) in before.items():
        if kind(name, master) != "logic":
            continue
        if name not in after:
            counts["removed"] += 1
            listed["removed"].append(name)
            continue
        other = after[name]
        if (x, y, orient) != other[1:]:
            counts["moved"] += 1
            listed["moved"].append(name)
        if master != other[0]:
            counts["resized"] += 1
            listed["resized"].append(name)
        if (x, y, orient, master) == other[1:] + (other[0],):
            counts["same"] += 1
        if CLOCK.match(master):
            counts["clock before"] += 1
            counts["clock same" if (master, x, y, orient) == other else "clock changed"] += 1
    for name, (master, *_) in after.items():
        group = kind(name, master)
        counts[f"{group} after"] += 1
        if group == "logic" and name not in before:
            counts["added"] += 1
            listed["added"].append(name)
            if CLOCK.match(master):
                counts["clock added"] += 1
    for name, (master, *_) in before.items():
        counts[f"{kind(name, master)} before"] += 1

    for key in ("logic before", "logic after", "same", "moved", "resized", "removed", "added",
                "clock before", "clock same", "clock changed", "clock added",
                "spare before", "spare after", "physical before", "physical after"):
        print(f"{key:16s} {counts[key]:8d}")
    for key, names in listed.items():
        for name in sorted(names)[:args.list]:
            print(f"{key} {name} {before.get(name, after.get(name))[0]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
