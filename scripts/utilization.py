#!/usr/bin/env python3
# ============================================================================
# utilization.py   Standard-cell utilization of a routed DEF
# ============================================================================
"""Prints standard-cell area over core less macro footprints; exits 1 on a
missing or unreadable input."""

import argparse
import collections
import re
import sys

SPACER  = ("SPACER",)
WELLTAP = ("WELLTAP",)

# Island cells of the layout
LIBRARY     = "sky130_fd_sc_hd__"
SPARE_TYPES = {f"{gate}_{size}" for gate in ("inv", "buf", "nand2", "nor2", "xor2", "xnor2", "mux2", "a21oi", "o21ai")
               for size in (1, 2, 4)} | {"sdfxtp_1", "diode_2"}
SPARE_TIE   = re.compile(r"^spare_(\d+)_tie$")
SPARE_CELL  = re.compile(r"^spare_(\d+)_(\w+)_\d+$")


class InputError(Exception):
    pass


def read_lefs(paths):
    masters, sites = {}, {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            raise InputError(f"cannot read {path}: {error.strerror}")
        for name, body in re.findall(r"^SITE\s+(\S+)(.*?)^END\s+\1\b", text, re.S | re.M):
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
            if size:
                sites[name] = (float(size.group(1)), float(size.group(2)))
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, re.S | re.M):
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
            kind = re.search(r"^\s*CLASS\s+([A-Z]+)(?:\s+([A-Z]+))?\s*;", body, re.M)
            if not size or not kind:
                raise InputError(f"{path}: {name} has no SIZE or CLASS")
            masters[name] = (float(size.group(1)) * float(size.group(2)), kind.group(1), kind.group(2) or "")
    if not masters or not sites:
        raise InputError("no MACRO or SITE read from the LEF files")
    return masters, sites


def read_def(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")
    units = re.search(r"^UNITS DISTANCE MICRONS\s+(\d+)\s*;", text, re.M)
    rows = re.findall(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                      text, re.M)
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not units or not rows or not section:
        raise InputError(f"{path}: no UNITS, ROW or COMPONENTS section")
    components = re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section.group(2), re.M)
    if len(components) != int(section.group(1)):
        raise InputError(f"{path}: {len(components)} components read of {section.group(1)}")
    return int(units.group(1)), rows, components


# Spare cells wait unconnected for a later metal fix. Like decaps they are
# not the design's logic, so they stay out of its cell count and
# utilization. A spare_ name that fits no island cell stops the run, so that
# a design cell is never left out by its name alone.
def split_spares(components):
    design, spares = [], []
    for name, master in components:
        if not name.startswith("spare_"):
            design.append(master)
            continue
        tie = SPARE_TIE.match(name)
        cell = SPARE_CELL.match(name)
        if tie and master == LIBRARY + "conb_1":
            spares.append((tie.group(1), master))
        elif cell and cell.group(2) in SPARE_TYPES and master == LIBRARY + cell.group(2):
            spares.append((cell.group(1), master))
        else:
            raise InputError(f"{name} of {master} is named as a spare but is no island cell")
    return design, spares


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEF files")
    arguments = parser.parse_args()

    try:
        masters, sites = read_lefs(arguments.lef)
        scale, rows, components = read_def(arguments.def_file)
        components, spares = split_spares(components)
    except InputError as error:
        print(f"error: {error}")
        return 1

    # Core from the rows
    x_low = y_low = float("inf")
    x_high = y_high = float("-inf")
    for site, x, y, count_x, count_y, step_x, step_y in rows:
        if site not in sites:
            print(f"error: row site {site} is in no LEF")
            return 1
        width, height = sites[site]
        x, y = int(x) / scale, int(y) / scale
        x_low, y_low = min(x_low, x), min(y_low, y)
        x_high = max(x_high, x + int(count_x) * width)
        y_high = max(y_high, y + int(count_y) * height)
    core = (x_high - x_low) * (y_high - y_low)

    # Cells by kind
    area = collections.Counter()
    count = collections.Counter()
    unknown = sorted({master for master in components + [master for _island, master in spares]
                      if master not in masters})
    if unknown:
        print(f"error: {len(unknown)} masters without a LEF, such as {unknown[0]}")
        return 1
    for master in components:
        size, kind, subkind = masters[master]
        if kind == "BLOCK":
            group = "macro"
        elif subkind in SPACER or re.search(r"__fill_|__decap_", master):
            group = "fill"
        elif subkind in WELLTAP:
            group = "tap"
        else:
            group = "logic"
        area[group] += size
        count[group] += 1

    spare_area = collections.Counter()
    spare_count = collections.Counter()
    for _island, master in spares:
        spare_area[master] += masters[master][0]
        spare_count[master] += 1
    islands = {island for island, _master in spares}

    free = core - area["macro"]
    if free <= 0 or count["logic"] == 0:
        print("error: no free core or no logic cells")
        return 1

    # Figures
    print(f"{'core_um2':<24} {core:12.0f}")
    print(f"{'macro_um2':<24} {area['macro']:12.0f}   {count['macro']} macros")
    print(f"{'free_um2':<24} {free:12.0f}")
    print(f"{'logic_um2':<24} {area['logic']:12.0f}   {count['logic']} cells")
    print(f"{'tap_um2':<24} {area['tap']:12.0f}   {count['tap']} cells")
    print(f"{'fill_um2':<24} {area['fill']:12.0f}   {count['fill']} cells")
    print(f"{'spare_um2':<24} {sum(spare_area.values()):12.1f}   {len(spares)} cells in {len(islands)} islands")
    print(f"{'utilization_pct':<24} {100 * (area['logic'] + area['tap']) / free:12.2f}")
    print(f"{'logic_utilization_pct':<24} {100 * area['logic'] / free:12.2f}")

    # Spare cells by type and size
    for master in sorted(spare_area):
        label = "spare_" + master[len(LIBRARY):] + "_um2"
        print(f"{label:<24} {spare_area[master]:12.1f}   {spare_count[master]} cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
