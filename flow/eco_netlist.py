#!/usr/bin/env python3
# ============================================================================
# eco_netlist.py   The revision's netlist before layout: base plus patch
# ============================================================================
# The ECO stage lays the patch of eco_cones.py into the routed base. This
# script lays the same patch into the base's synthesized netlist, so that
# the netlist which the revision's layout was made from exists as a file:
# the base's gates, registers and operators as synthesized, the new cells
# and connections of the patch, and the dead logic behind each rewired pin
# swept as the ECO stage sweeps it. Nothing is sized, buffered or placed.

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_cones import Netlist, SEQUENTIAL, read_lef_pins  # noqa: E402

PLAIN = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")


# ----------------------------------------------------------------------------
# Tcl lists as eco_cones.py writes them
# ----------------------------------------------------------------------------
def tcl_list(text):
    items = []
    index = 0
    while index < len(text):
        if text[index].isspace():
            index += 1
            continue
        if text[index] == "{":
            depth = 0
            start = index + 1
            while True:
                if text[index] == "{":
                    depth += 1
                elif text[index] == "}":
                    depth -= 1
                    if depth == 0:
                        break
                index += 1
                if index >= len(text):
                    raise SystemExit("unbalanced braces in the patch")
            items.append(text[start:index])
            index += 1
        else:
            start = index
            while index < len(text) and not text[index].isspace():
                index += 1
            items.append(text[start:index])
    return items


def read_patch(path):
    with open(path) as source:
        text = source.read()
    lists = {}
    for name in ("eco_cells", "eco_rewired"):
        match = re.search(r"^set %s \{\n(.*?)^\}" % name, text, re.S | re.M)
        if not match:
            raise SystemExit(f"{path}: no list {name}")
        lists[name] = tcl_list(match.group(1))
    cells = []
    for entry in lists["eco_cells"]:
        name, master, register, connections = tcl_list(entry)
        words = tcl_list(connections)
        if len(words) % 2:
            raise SystemExit(f"{path}: odd connection list of {name}")
        pins = [(words[i], [tcl_list(part)[0] if part.startswith("{") else part for part in tcl_list(words[i + 1])])
                for i in range(0, len(words), 2)]
        cells.append((name, master, register == "1", pins))
    rewired = []
    for entry in lists["eco_rewired"]:
        end, ref = tcl_list(entry)
        rewired.append((tcl_list(end), tcl_list(ref)))
    return cells, rewired


# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------
def verilog_name(name):
    return name if PLAIN.match(name) else "\\" + name + " "


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="base synthesized netlist")
    parser.add_argument("--patch", required=True, help="patch.tcl of eco_cones.py")
    parser.add_argument("--layout", required=True, help="routed base netlist that the patch was made on")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    pins = read_lef_pins(args.lef)
    netlist = Netlist(args.base, pins)
    cells, rewired = read_patch(args.patch)
    new_nets = set()
    layout = []
    statements = []
    created = set()

    def add_cell(name, master, wiring):
        if name in netlist.cells:
            raise SystemExit(f"new cell {name} exists in the base")
        if master not in pins:
            raise SystemExit(f"{master} has no LEF view")
        for pin, net in wiring.items():
            netlist.connect(name, master, pin, net, {}, pins, args.patch)
        netlist.cells[name] = (master, wiring)
        created.add(name)
        body = ",\n".join(f"    .{pin}({verilog_name(net)})" for pin, net in wiring.items())
        statements.append(f"  {master} {verilog_name(name)} (\n{body}\n  );")

    # A base net of the patch that the layout's repair made (a buffer's or
    # an inverter's output) is rebuilt here from its driver in the layout.
    def layout_net(net):
        if not layout:
            layout.append(Netlist(args.layout, pins))
        routed = layout[0]
        if net not in routed.driver:
            raise SystemExit(f"base net {net} has no driver in the layout")
        inst, _ = routed.driver[net]
        master, wiring = routed.cells[inst]
        if SEQUENTIAL.match(master) or not master.startswith("sky130_fd_sc_hd__"):
            raise SystemExit(f"base net {net} comes from {master} {inst}, which is not rebuilt")
        copied = {}
        for pin, source in wiring.items():
            if pins[master].get(pin) == "OUTPUT":
                if source != net and routed.loads.get(source):
                    raise SystemExit(f"{inst} drives {source} besides {net}")
                copied[pin] = source
                new_nets.add(source)
            else:
                copied[pin] = source if source in netlist.nets else layout_net(source)
        add_cell(inst, master, copied)
        netlist.nets.update(copied.values())
        print(f"layout net {net} rebuilt from {master} {inst}")
        return net

    def resolve(ref):
        kind = ref[0]
        if kind == "clock":
            return resolve(ref[1:])
        if kind == "new":
            if ref[1] in netlist.nets and ref[1] not in new_nets:
                raise SystemExit(f"new net {ref[1]} exists in the base")
            new_nets.add(ref[1])
            return ref[1]
        if kind == "pin":
            if ref[1] not in netlist.cells:
                raise SystemExit(f"{ref[1]} is not in the base netlist")
            net = netlist.cells[ref[1]][1].get(ref[2])
            if net is None:
                raise SystemExit(f"{ref[1]}/{ref[2]} has no net in the base netlist")
            return net
        if kind == "net":
            return ref[1] if ref[1] in netlist.nets else layout_net(ref[1])
        if kind == "port":
            if ref[1] not in netlist.nets:
                raise SystemExit(f"port {ref[1]} is not in the base netlist")
            return ref[1]
        raise SystemExit(f"unknown reference {ref}")

    # new cells
    for name, master, register, connections in cells:
        add_cell(name, master, {pin: resolve(ref) for pin, ref in connections})

    # rewired pins
    edits = {}
    orphans = []
    for end, ref in rewired:
        if end[0] != "pin":
            raise SystemExit(f"output port {end[1]} changes, which this script does not rewire")
        inst, pin = end[1], end[2]
        net = resolve(ref)
        old = netlist.cells[inst][1].get(pin)
        if old is not None:
            netlist.loads[old] = [load for load in netlist.loads.get(old, []) if load != (inst, pin)]
            orphans.append(old)
        netlist.cells[inst][1][pin] = net
        netlist.loads.setdefault(net, []).append((inst, pin))
        edits.setdefault(inst, []).append((pin, net))

    # dead logic, as the ECO stage sweeps it
    removed = []
    while orphans:
        net = orphans.pop(0)
        if net in netlist.inputs or net in netlist.outputs or netlist.loads.get(net):
            continue
        if net not in netlist.driver:
            continue
        inst, _ = netlist.driver[net]
        master, wiring = netlist.cells[inst]
        if SEQUENTIAL.match(master) or inst in created or not master.startswith("sky130_fd_sc_hd__"):
            continue
        outputs = [n for p, n in wiring.items() if pins[master].get(p) == "OUTPUT"]
        if any(n != net and netlist.loads.get(n) for n in outputs):
            continue
        for pin, input_net in wiring.items():
            if pins[master].get(pin) != "OUTPUT":
                netlist.loads[input_net] = [load for load in netlist.loads.get(input_net, []) if load[0] != inst]
                orphans.append(input_net)
        for output in outputs:
            netlist.driver.pop(output, None)
        del netlist.cells[inst]
        removed.append(inst)

    # the base's text with the edits
    with open(args.base) as source:
        text = source.read()
    out = []
    removed_set = set(removed)
    declared = False
    for statement in re.split(r"(?<=;)\n", text):
        match = re.match(r"\s*(sky130\S+)\s+(\\\S+ |\S+)\s*\(", statement)
        name = None
        if match and not declared:
            out.append("  /* nets of the ECO patch */")
            out.extend(f"  wire {verilog_name(net)};" for net in sorted(new_nets))
            declared = True
        if match:
            raw = match.group(2).strip()
            name = raw[1:] if raw.startswith("\\") else raw
        if name in removed_set:
            continue
        if name in edits:
            for pin, net in edits[name]:
                statement, count = re.subn(r"\.%s\((\\\S+ |[^()\s]+)\s*\)" % pin,
                                           lambda _: f".{pin}({verilog_name(net)})", statement)
                if count != 1:
                    raise SystemExit(f"pin {pin} of {name} found {count} times")
        if statement.strip() == "endmodule":
            out.append("  /* cells of the ECO patch */")
            out.extend(statements)
        out.append(statement)
    if not declared or not any("cells of the ECO patch" in line for line in out):
        raise SystemExit("no endmodule in the base netlist")
    with open(args.output, "w") as target:
        target.write(f"/* generated by flow/eco_netlist.py from {args.base} and {args.patch} */\n")
        target.write("\n".join(out))
    print(f"{len(created)} cells added, {len(rewired)} pins rewired, {len(removed)} cells swept: "
          + " ".join(removed))


if __name__ == "__main__":
    main()
