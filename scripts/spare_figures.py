#!/usr/bin/env python3
# ============================================================================
# spare_figures.py   Spare cells of a routed DEF, with area and leakage
# ============================================================================
"""Counts the spare cells (names spare_*) of a DEF by master, with their
area from the platform's LEF and their leakage in the kit's typical
Liberty, at the state of every input low where the Liberty gives one and
as the cell's mean leakage otherwise. Exits 1 when a file cannot be read or
the DEF holds no spare cell."""

import argparse
import re
import sys
from collections import Counter

from decap_figures import LEF, LIBERTY, PREFIX, read


def leakage_low(text, master):
    match = re.search(r'cell \("%s"\)(.*?)\n    cell \(' % re.escape(master), text, re.S)
    if not match:
        sys.exit(f"FAIL input no cell {master} in {LIBERTY}")
    body = match.group(1)
    pins = re.findall(r'pin \("(\w+)"\) \{\s*[^}]*?direction : "input"', body)
    for value, when in re.findall(r'leakage_power \(\) \{\s*value : ([0-9.eE+-]+);\s*when : "([^"]*)"', body):
        terms = set(re.findall(r"!?\w+", when))
        if pins and terms == {"!" + pin for pin in pins}:
            return float(value), "inputs low"
    mean = re.search(r"cell_leakage_power : ([0-9.eE+-]+)", body)
    if not mean:
        sys.exit(f"FAIL input no leakage for {master}")
    return float(mean.group(1)), "mean"


def main():
    parser = argparse.ArgumentParser(description="Count spare cells with their area and leakage.")
    parser.add_argument("def_file")
    args = parser.parse_args()

    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", read(args.def_file), re.S | re.M)
    if not components:
        sys.exit(f"FAIL input no COMPONENTS in {args.def_file}")
    counts = Counter(re.findall(r"^\s*- spare_\S+ (\S+) ", components.group(1), re.M))
    islands = set(re.findall(r"^\s*- spare_(\d+)_", components.group(1), re.M))
    if not counts:
        sys.exit(f"FAIL input no spare cell in {args.def_file}")

    sizes = {name: float(width) * float(height) for name, width, height in
             re.findall(r"MACRO (\S+).*?SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", read(LEF), re.S)}
    text = read(LIBERTY)
    if 'leakage_power_unit : "1nW"' not in text:
        sys.exit(f"FAIL input {LIBERTY} does not give leakage in nW")

    total_area = total_leakage = 0.0
    print(f"{'master':<12} {'cells':>6} {'area um2':>10} {'leakage nW':>11}  state")
    for master in sorted(counts):
        if master not in sizes:
            sys.exit(f"FAIL input no LEF size for {master}")
        leakage, state = leakage_low(text, master)
        area = counts[master] * sizes[master]
        total_area += area
        total_leakage += counts[master] * leakage
        print(f"{master.replace(PREFIX, ''):<12} {counts[master]:>6} {area:>10.1f} {counts[master] * leakage:>11.1f}  {state}")
    print(f"{'all':<12} {sum(counts.values()):>6} {total_area:>10.1f} {total_leakage:>11.1f}  in {len(islands)} islands")
    return 0


if __name__ == "__main__":
    sys.exit(main())
