#!/usr/bin/env python3
# ============================================================================
# add_spares.py   Netlist copy with islands of spare cells
# ============================================================================

import argparse
import re
import sys

from scan_chains import SCAN_FLOP, parse

LIBRARY = "sky130_fd_sc_hd__"
SIZES   = (1, 2, 4)
GATES   = {"inv":   ("A",),
           "buf":   ("A",),
           "nand2": ("A", "B"),
           "nor2":  ("A", "B"),
           "xor2":  ("A", "B"),
           "xnor2": ("A", "B"),
           "mux2":  ("A0", "A1", "S"),
           "a21oi": ("A1", "A2", "B1"),
           "o21ai": ("A1", "A2", "B1")}
FLOP        = "sdfxtp_1"
FLOP_INPUTS = ("D", "SCD", "SCE", "CLK")
FLOPS       = 2
DIODE       = "diode_2"


def instance(cell, name, pins):
    connections = ",\n    ".join(f".{pin}({net})" for pin, net in pins)
    return f" {LIBRARY}{cell} {name} ({connections});\n"


def island(index, live):
    tie = f"spare_{index}_lo"
    text = instance("conb_1", f"spare_{index}_tie", [("LO", tie)])
    for gate, inputs in GATES.items():
        for size in SIZES:
            cell = f"{gate}_{size}"
            text += instance(cell, f"spare_{index}_{cell}_0", [(pin, tie) for pin in inputs])
    for number in range(FLOPS):
        name = f"spare_{index}_{FLOP}_{number}"
        text += instance(FLOP, name, [(pin, live.get((name, pin), tie)) for pin in FLOP_INPUTS])
    text += instance(DIODE, f"spare_{index}_{DIODE}_0", [("DIODE", tie)])
    return text


def design_flop(path):
    netlist = parse(path)
    for name, (cell, pins) in netlist.cells.items():
        if SCAN_FLOP.match(cell) and "CLK" in pins and "SCE" in pins:
            return name, pins
    raise SystemExit(f"add_spares: no scan flop in {path}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--islands", type=int, default=12)
    parser.add_argument("--live-clock", action="store_true",
                        help="clock island 0's first flop from a design flop's clock net")
    parser.add_argument("--live-enable", action="store_true",
                        help="put island 0's second flop's SCE on a design flop's scan enable net")
    arguments = parser.parse_args()

    with open(arguments.netlist) as text:
        source = text.read()
    if source.count("endmodule") != 1:
        raise SystemExit(f"add_spares: {arguments.netlist} must hold exactly one module")
    if re.search(r"\bspare_\d+_", source):
        raise SystemExit(f"add_spares: {arguments.netlist} holds spare cells already")

    # Untied pins
    live = {}
    if arguments.live_clock or arguments.live_enable:
        name, pins = design_flop(arguments.netlist)
        if arguments.live_clock:
            live[(f"spare_0_{FLOP}_0", "CLK")] = pins["CLK"]
            print(f"spare_0_{FLOP}_0: CLK on {pins['CLK']}, the clock of {name}")
        if arguments.live_enable:
            live[(f"spare_0_{FLOP}_1", "SCE")] = pins["SCE"]
            print(f"spare_0_{FLOP}_1: SCE on {pins['SCE']}, the scan enable of {name}")

    # Tie nets after the last wire, cells before the end of the module
    wires = list(re.finditer(r"^ wire [^;]*;\n", source, re.M))
    if not wires:
        raise SystemExit(f"add_spares: no wire declaration in {arguments.netlist}")
    cut = wires[-1].end()
    declarations = "".join(f" wire spare_{index}_lo;\n" for index in range(arguments.islands))
    cells = "".join(island(index, live) for index in range(arguments.islands))
    end = source.index("endmodule")
    source = source[:cut] + declarations + source[cut:end] + cells + source[end:]

    with open(arguments.out, "w") as out:
        out.write(source)
    per_island = 1 + len(GATES) * len(SIZES) + FLOPS + 1
    print(f"{arguments.islands} islands of {per_island} cells, {arguments.islands * FLOPS} spare flops")
    return 0


if __name__ == "__main__":
    sys.exit(main())
