#!/usr/bin/env python3
# ============================================================================
# cut_chain.py   Netlist copy with one scan link broken
# ============================================================================

import argparse
import re
import sys

from scan_chains import parse, trace

OPEN_NET = "scan_link_open"


def verilog_name(name):
    if re.fullmatch(r"[A-Za-z_]\w*(\[\d+\])?", name):
        return name
    return "\\" + name + " "


def reconnect_scan_input(source, flop, net):
    # The flop's statement runs from its name to the next semicolon
    start = source.find(" " + verilog_name(flop))
    if start < 0:
        raise SystemExit(f"cut_chain: {flop} not found")
    end = source.index(";", start)
    statement, count = re.subn(r"\.SCD\((\\\S+ |[^()]+)\)", lambda _: f".SCD({net})", source[start:end])
    if count != 1:
        raise SystemExit(f"cut_chain: {flop} has {count} SCD pins")
    return source[:start] + statement + source[end:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--chain", type=int, default=3)
    mode = parser.add_mutually_exclusive_group()
    mode.add_argument("--bypass", action="store_true",
                      help="feed the next flop from this one's input instead of leaving it open")
    mode.add_argument("--unchain", action="store_true",
                      help="bypass the flop and leave its own scan input open, so it is on no chain")
    arguments = parser.parse_args()

    netlist = parse(arguments.netlist)
    chains, _flops, _spares, _problems = trace(netlist)
    chain = chains[arguments.chain] if 0 <= arguments.chain < len(chains) else None
    if chain is None:
        print(f"cut_chain: chain {arguments.chain} of {arguments.netlist} is not whole")
        return 1
    order = chain[2]
    position = len(order) // 2
    flop = order[position]

    with open(arguments.netlist) as text:
        source = text.read()

    if arguments.bypass or arguments.unchain:
        scan_input = netlist.cells[flop][1]["SCD"]
        source = reconnect_scan_input(source, order[position + 1], verilog_name(scan_input))
    if not arguments.bypass:
        source = reconnect_scan_input(source, flop, OPEN_NET)
        declaration = re.search(r"\n\s*wire ", source)
        source = source[:declaration.start()] + f"\n wire {OPEN_NET};" + source[declaration.start():]

    if arguments.unchain:
        print(f"chain {arguments.chain}: flop {position + 1} of {len(order)}, {flop}, taken off the chain")
    elif arguments.bypass:
        print(f"chain {arguments.chain}: flop {position + 1} of {len(order)}, {flop}, bypassed")
    else:
        print(f"chain {arguments.chain}: scan input of flop {position + 1} of {len(order)}, {flop}, left open")

    with open(arguments.out, "w") as out:
        out.write(source)
    return 0


if __name__ == "__main__":
    sys.exit(main())
