#!/usr/bin/env python3
# ============================================================================
# decap_figures.py   Decap cells of a routed DEF and their capacitance
# ============================================================================
"""Counts the decap cells of a DEF by master, with their area, their gate
capacitance between VPWR and VGND, taken from the kit's CDL (each decap is
an nfet and a pfet with their gates on the opposite rail) and the oxide
thickness of each device's model, and their leakage in the kit's typical
Liberty."""

import argparse
import os
import re
import sys

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "sky130A", "libs.ref")
CDL = os.path.join(KIT, "sky130_fd_sc_hd", "cdl", "sky130_fd_sc_hd.cdl")
LIBERTY = os.path.join(KIT, "sky130_fd_sc_hd", "lib", "sky130_fd_sc_hd__tt_025C_1v80.lib")
LEF = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "sky130hd", "lef",
                   "sky130_fd_sc_hd_merged.lef")
MODELS = {
    "nfet_01v8":     os.path.join(KIT, "sky130_fd_pr", "spice", "sky130_fd_pr__nfet_01v8.pm3.spice"),
    "pfet_01v8_hvt": os.path.join(KIT, "sky130_fd_pr", "spice", "sky130_fd_pr__pfet_01v8_hvt.pm3.spice"),
}
EPSILON_OXIDE = 3.9 * 8.854e-12      # F/m
PREFIX = "sky130_fd_sc_hd__"


def read(path):
    try:
        with open(path) as stream:
            return stream.read()
    except OSError as error:
        sys.exit(f"FAIL input cannot read {path}: {error.strerror}")


def oxide_farads_per_um2(device):
    match = re.search(r"toxe\s*=\s*\{?\s*([0-9.]+e-0*9)", read(MODELS[device]))
    if not match:
        sys.exit(f"FAIL input no toxe in {MODELS[device]}")
    return EPSILON_OXIDE / float(match.group(1)) * 1e-12


def gate_areas():
    """Gate area in um2 of each decap master, by device."""
    areas = {}
    for name, body in re.findall(r"\.SUBCKT (sky130_fd_sc_hd__decap_\d+) .*?\n(.*?)\.ENDS", read(CDL), re.S):
        devices = {}
        for device, width, length in re.findall(r"^M\S+ .*? (\S+) m=1 w=([0-9.]+) l=([0-9.]+)", body, re.M):
            devices[device] = devices.get(device, 0.0) + float(width) * float(length)
        areas[name] = devices
    return areas


def leakage_nanowatts():
    text = read(LIBERTY)
    if 'leakage_power_unit : "1nW"' not in text:
        sys.exit(f"FAIL input {LIBERTY} does not give leakage in nW")
    return {name: float(value) for name, value in
            re.findall(r'cell \("(sky130_fd_sc_hd__decap_\d+)"\).*?cell_leakage_power : ([0-9.eE+-]+)', text, re.S)}


def cell_areas():
    sizes = {}
    for name, width, height in re.findall(r"MACRO (\S+).*?SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", read(LEF), re.S):
        sizes[name] = float(width) * float(height)
    return sizes


def main():
    parser = argparse.ArgumentParser(description="Count decap cells and their capacitance.")
    parser.add_argument("def_file")
    args = parser.parse_args()

    text = read(args.def_file)
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not components:
        sys.exit(f"FAIL input no COMPONENTS in {args.def_file}")
    counts = {}
    for master in re.findall(r"^\s*- \S+ (sky130_fd_sc_hd__decap_\d+) ", components.group(1), re.M):
        counts[master] = counts.get(master, 0) + 1

    gates = gate_areas()
    sizes = cell_areas()
    oxide = {device: oxide_farads_per_um2(device) for device in MODELS}
    leakage = leakage_nanowatts()
    total_count = 0
    total_area = 0.0
    total_farads = 0.0
    total_leakage = 0.0
    print(f"{'master':<12} {'cells':>7} {'area um2':>11} {'nF':>8} {'leakage nW':>11}")
    for master in sorted(counts, key=lambda name: int(name.rsplit("_", 1)[1])):
        if master not in gates or master not in sizes or master not in leakage:
            sys.exit(f"FAIL input {master} is missing from the kit's CDL, LEF or Liberty")
        farads = counts[master] * sum(area * oxide[device] for device, area in gates[master].items())
        area = counts[master] * sizes[master]
        watts = counts[master] * leakage[master]
        print(f"{master[len(PREFIX):]:<12} {counts[master]:>7} {area:>11.1f} {farads * 1e9:>8.3f} {watts:>11.1f}")
        total_count += counts[master]
        total_area += area
        total_farads += farads
        total_leakage += watts
    print(f"{'all':<12} {total_count:>7} {total_area:>11.1f} {total_farads * 1e9:>8.3f} {total_leakage:>11.1f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
