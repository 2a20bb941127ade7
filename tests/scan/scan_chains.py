#!/usr/bin/env python3
# ============================================================================
# scan_chains.py   Scan chains traced through a netlist
# ============================================================================

import argparse
import re
import sys

CHAINS = 8
OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "GCLK", "HI", "LO", "COUT", "SUM", "Z", "dout0", "dout1"}
SCAN_FLOP = re.compile(r"^sky130_fd_sc_hd__s(e)?df\w+$")
PLAIN_FLOP = re.compile(r"^sky130_fd_sc_hd__(e)?df\w+$")
CLOCK_GATE = re.compile(r"^sky130_fd_sc_hd__s?dlclkp_\d+$")
BUFFER = re.compile(r"^sky130_fd_sc_hd__(buf|bufbuf|clkbuf|clkdlybuf\w*|dlygate\w*|dlymetal\w*)_\d+$")
INVERTER = re.compile(r"^sky130_fd_sc_hd__(inv|clkinv|clkinvlp|bufinv)_\d+$")
TIE_CELL = re.compile(r"^sky130_fd_sc_hd__conb_\d+$")
CONSTANT = re.compile(r"^1'[bB][01]$")

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[(){}.,;\[\]:]")


class Netlist:
    def __init__(self):
        self.ports = {}
        self.cells = {}
        self.driver = {}
        self.loads = {}


def net_name(tokens):
    if len(tokens) == 1 and not tokens[0].startswith("{"):
        return tokens[0].lstrip("\\")
    return None


def parse(path):
    with open(path) as text:
        source = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text.read(), flags=re.S)

    netlist = Netlist()
    statement = []
    for token in TOKEN.findall(source):
        statement.append(token)
        if token == ";":
            read_statement(netlist, statement)
            statement = []
    return netlist


def read_statement(netlist, tokens):
    head = tokens[0]
    if head in ("input", "output", "inout"):
        width = None
        names = tokens[1:-1]
        if names and names[0] == "[":
            width = (int(names[1]), int(names[3]))
            names = names[5:]
        for name in (token for token in names if token != ","):
            name = name.lstrip("\\")
            if width is None:
                netlist.ports[name] = head
            else:
                high, low = width
                for bit in range(min(high, low), max(high, low) + 1):
                    netlist.ports[f"{name}[{bit}]"] = head
        return
    if head in ("module", "endmodule", "wire", "assign") or len(tokens) < 4 or tokens[2] != "(":
        if head == "assign":
            raise SystemExit(f"assign statements are not traced: {' '.join(tokens)}")
        return

    cell, name = head, tokens[1].lstrip("\\")
    pins = {}
    position = 3
    while position < len(tokens) - 2:
        if tokens[position] != ".":
            position += 1
            continue
        pin = tokens[position + 1]
        depth = 0
        start = position + 3
        end = start
        while True:
            if tokens[end] == "(":
                depth += 1
            elif tokens[end] == ")":
                if depth == 0:
                    break
                depth -= 1
            end += 1
        connected = tokens[start:end]
        net = net_name(connected) if connected else None
        if net is not None:
            pins[pin] = net
        position = end + 1

    netlist.cells[name] = (cell, pins)
    for pin, net in pins.items():
        if pin in OUTPUT_PINS:
            if net in netlist.driver:
                raise SystemExit(f"net {net} has two drivers: {netlist.driver[net][0]} and {name}")
            netlist.driver[net] = (name, pin)
        else:
            netlist.loads.setdefault(net, []).append((name, pin))


def is_flop(netlist, name):
    cell = netlist.cells[name][0]
    return bool(SCAN_FLOP.match(cell) or PLAIN_FLOP.match(cell))


def on_tie(netlist, net):
    if net is None:
        return False
    if CONSTANT.match(net):
        return True
    driver = netlist.driver.get(net)
    return driver is not None and driver[1] in ("HI", "LO") and bool(TIE_CELL.match(netlist.cells[driver[0]][0]))


# Spare flops of the layout have CLK and SCE on their island's tie, so they
# never shift and stay off the chains. A spare with either pin on another
# net counts as a design flop and must be on a chain.
def is_spare_flop(netlist, name):
    pins = netlist.cells[name][1]
    return name.startswith("spare_") and on_tie(netlist, pins.get("CLK")) and on_tie(netlist, pins.get("SCE"))


# Buffers and inverters are followed. Repair splits a flop's fan-out with
# inverter pairs, so a scan input can sit behind two inverters; one behind an
# odd number would take the data turned over, which the shift bench rejects.
def scan_loads(netlist, net, depth=0, inverted=False):
    found = []
    if depth > 16:
        return found
    for name, pin in netlist.loads.get(net, []):
        cell, pins = netlist.cells[name]
        if pin == "SCD" and SCAN_FLOP.match(cell):
            found.append(("flop", name, inverted))
        elif BUFFER.match(cell) and "X" in pins:
            found.extend(scan_loads(netlist, pins["X"], depth + 1, inverted))
        elif INVERTER.match(cell) and "Y" in pins:
            found.extend(scan_loads(netlist, pins["Y"], depth + 1, not inverted))
    if net.startswith("scan_out[") and netlist.ports.get(net) == "output":
        found.append(("port", net, inverted))
    return found


def clock_root(netlist, net):
    for _ in range(64):
        if net in netlist.ports:
            return net
        if net not in netlist.driver:
            return None
        name, _pin = netlist.driver[net]
        cell, pins = netlist.cells[name]
        if CLOCK_GATE.match(cell):
            net = pins.get("CLK")
        elif BUFFER.match(cell) or INVERTER.match(cell):
            net = pins.get("A")
        else:
            return None
        if net is None:
            return None
    return None


def trace(netlist):
    chains = []
    problems = []
    seen = {}
    for index in range(CHAINS):
        scan_in = f"scan_in[{index}]"
        if netlist.ports.get(scan_in) != "input":
            problems.append(f"chain {index}: no input port {scan_in}")
            chains.append(None)
            continue
        order = []
        net = scan_in
        end = None
        while True:
            loads = scan_loads(netlist, net)
            if len(loads) != 1:
                where = order[-1] if order else scan_in
                problems.append(f"chain {index}: {len(loads)} scan loads after {where} (net {net})")
                break
            kind, name, inverted = loads[0]
            if inverted:
                where = order[-1] if order else scan_in
                problems.append(f"chain {index}: scan data inverted between {where} and {name}")
            if kind == "port":
                end = name
                break
            if name in seen:
                problems.append(f"chain {index}: {name} already on chain {seen[name]}")
                break
            seen[name] = index
            order.append(name)
            net = netlist.cells[name][1].get("Q")
            if net is None:
                problems.append(f"chain {index}: {name} has no Q net")
                break
        if end is None:
            chains.append(None)
            continue
        if end != f"scan_out[{index}]":
            problems.append(f"chain {index}: ends on {end}")

        roots = {clock_root(netlist, netlist.cells[name][1].get("CLK", "")) for name in order}
        if len(roots) != 1 or None in roots:
            problems.append(f"chain {index}: clocks {sorted(str(root) for root in roots)}")
            chains.append(None)
            continue
        chains.append((index, roots.pop(), order))

    flops = [name for name in netlist.cells if is_flop(netlist, name)]
    spares = {name for name in flops if name not in seen and is_spare_flop(netlist, name)}
    flops = [name for name in flops if name not in spares]
    plain = [name for name in flops if not SCAN_FLOP.match(netlist.cells[name][0])]
    unchained = [name for name in flops if name not in seen]
    for name in plain[:10]:
        problems.append(f"not a scan flop: {name}")
    for name in unchained[:10]:
        problems.append(f"on no chain: {name}")
    if len(unchained) > 10:
        problems.append(f"on no chain: {len(unchained) - 10} more")
    return chains, len(flops), len(spares), problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--out", help="chain file for the bench: index, clock, length")
    arguments = parser.parse_args()

    netlist = parse(arguments.netlist)
    chains, flop_count, spare_count, problems = trace(netlist)

    lines = []
    for chain in chains:
        if chain is None:
            continue
        index, clock, order = chain
        lines.append(f"{index} {clock} {len(order)}")
        print(f"chain {index} clock {clock} length {len(order)} first {order[0]} last {order[-1]}")
    chained = sum(len(chain[2]) for chain in chains if chain)
    print(f"{flop_count} flops, {chained} on chains")
    print(f"spare flops skipped: {spare_count}")
    for problem in problems:
        print(f"FAIL {problem}")

    if problems or len(lines) != CHAINS:
        return 1
    if arguments.out:
        with open(arguments.out, "w") as out:
            out.write("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
