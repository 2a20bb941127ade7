# ============================================================================
# layout_ladder.py   Register ladder of synthesis matched to a layout
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*?)\);", re.MULTILINE | re.DOTALL)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[^()\s]+)\s*\)")
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}


def plain(name):
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    names, nets = set(), {}
    for cell, name, body in INSTANCE.findall(Path(path).read_text()):
        if cell in KEYWORDS:
            continue
        names.add(plain(name))
        for pin, net in PIN.findall(body):
            nets.setdefault((plain(net), pin), []).append(plain(name))
    return names, nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("ladder", help="ladder.txt of the stages folder, rewritten in place")
    parser.add_argument("netlist", help="layout netlist")
    args = parser.parse_args()

    names, nets = read_netlist(args.netlist)
    lines = Path(args.ladder).read_text().split("\n")
    moved, lost = [], []

    # A register that an ECO put on a spare flop keeps its name only on its
    # output net. Point its row at that flop, since a single row that names
    # a missing instance leaves eqcheck's whole ladder undecided.
    for number, line in enumerate(lines):
        fields = line.split("\t")
        if line.startswith("#") or len(fields) != 6 or fields[1] != "kept" or fields[2] in names:
            continue
        source, _, instance, pin = fields[:4]
        drivers = nets.get((source, pin), [])
        if len(drivers) != 1:
            lost.append(instance)
            continue
        fields[2] = drivers[0]
        lines[number] = "\t".join(fields)
        moved.append(f"{source} on {drivers[0]}")

    Path(args.ladder).write_text("\n".join(lines))
    print(f"ladder rows pointed at other flops  {len(moved)}")
    for row in moved:
        print(f"  {row}")
    if lost:
        print(f"ladder rows with no flop in the netlist  {len(lost)}", file=sys.stderr)
        for instance in lost:
            print(f"  {instance}", file=sys.stderr)


if __name__ == "__main__":
    main()
