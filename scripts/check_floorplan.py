#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py   Placed layout against floorplan and scan targets
# ============================================================================

import argparse
import collections
import json
import os
import re
import sys

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
UTILIZATION       = 0.46        # the specification's starting utilization
SPINE_UTILIZATION = 0.54        # cells over the spine, as routed clean in run F3
DIE_ASPECT        = 1.5
ROW_HEIGHT        = 2.72
SITE_WIDTH        = 0.46
GCELL             = 6.9
MACRO_TOP_PHASE   = 0.8
PHASE_SLACK       = 0.1
DIE_SLACK         = 0.01
MACRO_NAME        = "sky130_sram_2kbyte_1rw1r_32x512_8"
CORE_CLOCK_CHAINS = 7
RING_CLOCK_CHAINS = 1

# A final 68 % of the free rows routed clean on met1 to met4, and the tree
# and repair add up to ten points after placement.
PLACED_DENSITY_LIMIT = 0.58

# Every register reaches the scan enable through buffers, and no net of that
# tree drives more loads than this.
SCAN_ENABLE_FANOUT = 64

BUFFER     = re.compile(r"__(clk)?buf_|__dlygate|__dlymetal|__(clk)?inv(lp)?_|__bufinv_")
INVERTER   = re.compile(r"__(clk)?inv(lp)?_|__bufinv_")
SCAN_FLOP  = re.compile(r"__s(e)?df")
PLAIN_FLOP = re.compile(r"__(e)?df")
CLOCK_GATE = re.compile(r"__s?dlclkp")
TIE        = re.compile(r"__conb_")


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------
def read_lef(paths):
    masters = {}
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro, pin = words[1], None
                masters[macro] = {"class": "", "size": (0.0, 0.0), "pins": {}}
            elif macro and words[:1] == ["CLASS"] and pin is None:
                masters[macro]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif macro and words[:1] == ["SIZE"]:
                masters[macro]["size"] = (float(words[1]), float(words[3]))
            elif macro and words[:1] == ["PIN"]:
                pin = words[1]
                masters[macro]["pins"][pin] = {"direction": "", "rects": []}
                layer = None
            elif macro and pin and words[:1] == ["DIRECTION"]:
                masters[macro]["pins"][pin]["direction"] = words[1]
            elif macro and pin and words[:1] == ["LAYER"]:
                layer = words[1]
            elif macro and pin and words[:1] == ["RECT"]:
                masters[macro]["pins"][pin]["rects"].append((layer, *map(float, words[1:5])))
            elif macro and pin and words[:2] == ["END", pin]:
                pin = None
    return masters


def def_sections(path):
    sections = {}
    header = {}
    current = None
    lines = []
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if current is None:
            if words[0] in ("VIAS", "REGIONS", "COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS",
                            "NETS", "GROUPS") and len(words) >= 2:
                current, lines = words[0], []
            elif words[0] in ("DIEAREA", "UNITS", "ROW"):
                header.setdefault(words[0], []).append(line)
            continue
        if words[:2] == ["END", current]:
            sections[current] = " ".join(lines)
            current = None
        else:
            lines.append(line.strip())
    return header, sections


def items(text):
    return [item.strip() for item in text.split(";") if item.strip().startswith("-")]


def unescape(name):
    return name.replace("\\", "")


class Layout:
    def __init__(self, path):
        header, sections = def_sections(path)
        self.sections = sections
        self.dbu = float(header["UNITS"][0].split()[3])
        numbers = [float(v) / self.dbu for v in re.findall(r"-?\d+", header["DIEAREA"][0])]
        self.die = (numbers[0], numbers[1], numbers[2], numbers[3])
        self.rows = []
        for line in header.get("ROW", []):
            words = line.split()
            self.rows.append((float(words[3]) / self.dbu, float(words[4]) / self.dbu,
                              int(words[7]), float(words[11]) / self.dbu))
        self.components = {}
        for item in items(sections.get("COMPONENTS", "")):
            words = item.split()
            placed = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", item)
            self.components[unescape(words[1])] = {
                "master": words[2],
                "status": placed.group(1) if placed else "UNPLACED",
                "x": float(placed.group(2)) / self.dbu if placed else None,
                "y": float(placed.group(3)) / self.dbu if placed else None,
                "orient": placed.group(4) if placed else None}
        self.pins = {}
        for item in items(sections.get("PINS", "")):
            words = item.split()
            placed = re.search(r"\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", item)
            layer = re.search(r"\+ LAYER (\S+)", item)
            use = re.search(r"\+ USE (\w+)", item)
            self.pins[unescape(words[1])] = {
                "use": use.group(1) if use else "SIGNAL",
                "net": unescape(re.search(r"\+ NET (\S+)", item).group(1)),
                "direction": re.search(r"\+ DIRECTION (\w+)", item).group(1),
                "layer": layer.group(1) if layer else None,
                "x": float(placed.group(2)) / self.dbu if placed else None,
                "y": float(placed.group(3)) / self.dbu if placed else None}
        self.nets = {}
        self.net_of = {}
        self.signal_layers = set()
        for item in items(sections.get("NETS", "")):
            name = unescape(item.split()[1])
            connections = []
            for instance, pin in re.findall(r"\( (\S+) (\S+) \)", item.split("+")[0]):
                instance = unescape(instance)
                connections.append((instance, pin))
                self.net_of[(instance, pin)] = name
            self.nets[name] = connections
            self.signal_layers.update(re.findall(r"(?:ROUTED|NEW) (met\d|li1)", item))
        self.vias = {}
        for item in items(sections.get("VIAS", "")):
            words = item.split()
            layers = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", item)
            self.vias[words[1]] = layers.groups() if layers else tuple(re.findall(r"LAYER (\S+)", item))
        self.supply = collections.defaultdict(list)
        self.supply_layers = set()
        for item in items(sections.get("SPECIALNETS", "")):
            name = unescape(item.split()[1])
            self.supply_layers.update(re.findall(r"(?:ROUTED|NEW) (met\d)", item))
            for x, y, via in re.findall(r"\( (-?\d+) (-?\d+) \) (\w+)", item):
                if via in self.vias:
                    self.supply[name].append((float(x) / self.dbu, float(y) / self.dbu, via))
        self.blockages = []
        for item in items(sections.get("BLOCKAGES", "")):
            if "PLACEMENT" not in item:
                continue
            numbers = [float(v) / self.dbu for v in re.findall(r"\( (-?\d+) (-?\d+) \)", item) for v in v]
            self.blockages.append({"soft": "+ SOFT" in item, "component": "+ COMPONENT" in item,
                                   "box": tuple(numbers[:4])})
        self.regions = {}
        for item in items(sections.get("REGIONS", "")):
            numbers = [float(v) / self.dbu for pair in re.findall(r"\( (-?\d+) (-?\d+) \)", item) for v in pair]
            self.regions[item.split()[1]] = [tuple(numbers[i:i + 4]) for i in range(0, len(numbers), 4)]
        self.groups = {}
        for item in items(sections.get("GROUPS", "")):
            words = item.split("+")[0].split()
            self.groups[words[1]] = [unescape(w) for w in words[2:]]


# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------
def transform(rect, orient, width, height):
    """Master coordinates to placed ones, relative to the placed lower-left corner."""
    def point(x, y):
        return {"N": (x, y), "S": (width - x, height - y), "W": (height - y, x), "E": (y, width - x),
                "FN": (width - x, y), "FS": (x, height - y), "FW": (y, x),
                "FE": (height - y, width - x)}[orient]
    x1, y1 = point(rect[0], rect[1])
    x2, y2 = point(rect[2], rect[3])
    return (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))


def placed_size(orient, width, height):
    return (height, width) if orient in ("W", "E", "FW", "FE") else (width, height)


def side_of(rect, width, height):
    x, y = (rect[0] + rect[2]) / 2, (rect[1] + rect[3]) / 2
    distances = {"west": x, "east": width - x, "south": y, "north": height - y}
    return min(distances, key=distances.get)


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
class Report:
    def __init__(self, pending=()):
        self.failed = 0
        self.pending = set(pending)

    def item(self, passed, name, detail, key=None):
        # a miss listed in the pending file is shown as open, not passed
        if not passed and key in self.pending:
            print(f"OPEN {name:<18} {detail}; listed in signoff/pending as {key}")
            return
        print(f"{'PASS' if passed else 'FAIL'} {name:<18} {detail}")
        if not passed:
            self.failed += 1


def read_pending(path):
    keys = []
    with open(path) as rows:
        for row in rows:
            if row.strip() and not row.startswith("#"):
                keys.append(row.split()[0])
    return keys


def check_outline(report, layout, plan, masters):
    die_x1, die_y1, die_x2, die_y2 = layout.die
    width, height = die_x2 - die_x1, die_y2 - die_y1
    ratio = width / height
    report.item(abs(ratio - DIE_ASPECT) < 1e-4, "die aspect", f"{width:.2f} x {height:.2f} um, {ratio:.4f}")

    core = plan["core"]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    row_x1 = min(r[0] for r in layout.rows) if layout.rows else None
    row_y1 = min(r[1] for r in layout.rows) if layout.rows else None
    row_y2 = max(r[1] for r in layout.rows) + 2.72 if layout.rows else None
    rows_match = (layout.rows and abs(row_x1 - core[0]) < 0.01 and abs(row_y1 - core[1]) < 0.01
                  and abs(row_y2 - core[3]) < 2.72)
    report.item(bool(rows_match), "core rows", f"rows from ({row_x1}, {row_y1}) to {row_y2}, "
                f"core {core[0]} {core[1]} {core[2]} {core[3]}")

    macros = [c for c in layout.components.values() if c["master"] == MACRO_NAME]
    macro_area = sum(masters[MACRO_NAME]["size"][0] * masters[MACRO_NAME]["size"][1] for _ in macros)
    free = core_area - macro_area
    placed = 0.0
    for component in layout.components.values():
        master = masters.get(component["master"])
        if master and master["class"] == "CORE":
            placed += master["size"][0] * master["size"][1]
    report.item(placed / free <= PLACED_DENSITY_LIMIT, "placed density",
                f"{100 * placed / free:.2f} % of core less macros after scan, taps excluded, and "
                f"repair (limit {100 * PLACED_DENSITY_LIMIT:.0f} %)")


def smallest_die(cell_area, macro_width, macro_height, middle_minimum, margin_y, margin_x,
                 inner_channel):
    """Smallest 3:2 die, row by row, whose core holds the sized core and the macro stack,
    and whose spine between the inner columns holds the cells."""
    sized_area = cell_area / UTILIZATION + 8 * macro_width * macro_height
    rows = int((2 * macro_height + middle_minimum) / ROW_HEIGHT)
    while rows < 10000:
        core_height = rows * ROW_HEIGHT
        rows += 1
        # macro tops on a tile line, each row within one placement row of its core edge
        south_top = margin_y + macro_height
        south_top += round((MACRO_TOP_PHASE - south_top) % GCELL, 6) % GCELL
        north_top = margin_y + core_height
        north_top -= round((north_top - MACRO_TOP_PHASE) % GCELL, 6) % GCELL
        if south_top - macro_height - margin_y > ROW_HEIGHT or margin_y + core_height - north_top > ROW_HEIGHT:
            continue
        if north_top - macro_height - south_top < middle_minimum - 1e-6:
            continue
        die_height = core_height + 2 * margin_y
        core_width = int((DIE_ASPECT * die_height - 2 * margin_x) / SITE_WIDTH + 1e-6) * SITE_WIDTH
        spine = core_width - 4 * macro_width - 2 * inner_channel
        if core_width * core_height >= sized_area and spine * core_height * SPINE_UTILIZATION >= cell_area:
            sized_width = -(-sized_area / core_height // SITE_WIDTH) * SITE_WIDTH
            return DIE_ASPECT * die_height, die_height, sized_width
    raise ValueError("no die holds the sized core")


def check_die_sizing(report, layout, plan, masters, cell_area, middle_minimum):
    die_width, die_height = layout.die[2] - layout.die[0], layout.die[3] - layout.die[1]
    macro_length, macro_depth = masters[MACRO_NAME]["size"]
    margin_y = plan["margin_y"]
    margin_x = round(SITE_WIDTH * -(-max(margin_y, plan["edge_channel"]) // SITE_WIDTH), 6)
    width, height, sized_width = smallest_die(cell_area, macro_depth, macro_length, middle_minimum,
                                              margin_y, margin_x, plan["inner_channel"])
    if not layout.rows:
        raise ValueError("the layout has no rows")
    core_width = max(x + sites * step for x, _, sites, step in layout.rows) - min(r[0] for r in layout.rows)
    core_height = max(r[1] for r in layout.rows) + ROW_HEIGHT - min(r[1] for r in layout.rows)
    free = core_width * core_height - 8 * macro_length * macro_depth
    wide = core_width >= width - 2 * margin_x - SITE_WIDTH - 1e-6
    exact = abs(die_width - width) <= DIE_SLACK and abs(die_height - height) <= DIE_SLACK
    report.item(exact and wide and cell_area / free <= UTILIZATION, "die sizing",
                f"{die_width:.2f} x {die_height:.2f} um against the smallest 3:2 die of {width:.2f} x "
                f"{height:.2f} um for a {100 * UTILIZATION:.0f} % core of {sized_width:.2f} x "
                f"{core_height:.2f} um ({cell_area:.0f} um2 of synthesized cells, middle channel of "
                f"{middle_minimum:g} um or more); core {core_width:.2f} x {core_height:.2f} um at "
                f"{100 * cell_area / free:.2f} %" + ("" if wide else ", narrower than the die allows"))


def read_cell_area(path, masters):
    area = 0.0
    count = 0
    for master in re.findall(r"^\s*(sky130_fd_sc_\w+)\s", open(path).read(), re.M):
        width, height = masters[master]["size"]
        if width * height <= 0:
            raise ValueError(f"{master} has no size")
        area += width * height
        count += 1
    if count == 0:
        raise ValueError(f"no standard cells in {path}")
    return area


def check_keepouts(report, layout, plan, config):
    planned = [(b["kind"] == "soft", tuple(round(v, 2) for v in b["box"])) for b in plan["blockages"]]
    found = {(b["soft"], tuple(round(v, 2) for v in b["box"])) for b in layout.blockages if not b["component"]}
    missing = [p for p in planned if p not in found]
    report.item(not missing and planned, "channel blockages",
                f"{len(planned)} planned ({sum(1 for s, _ in planned if not s)} hard, "
                f"{sum(1 for s, _ in planned if s)} soft), {len(missing)} missing")

    halo = plan["macro_halo"]
    configured = config.get("MACRO_PLACE_HALO", "").split()
    halos = [b for b in layout.blockages if b["component"]]
    report.item(configured == [f"{halo:g}", f"{halo:g}"] and len(halos) > 0, "macro halos",
                f"MACRO_PLACE_HALO {' '.join(configured) or 'unset'}, plan {halo:g} um, "
                f"{len(halos)} halo blockages")

    core = plan["core"]
    die_x1, die_y1, die_x2, die_y2 = layout.die
    outside = [name for name, c in layout.components.items()
               if c["x"] is not None and c["master"] != MACRO_NAME
               and not (core[0] - 1e-6 <= c["x"] and c["x"] < core[2] and core[1] - 1e-6 <= c["y"] < core[3])]
    margin_x = min(core[0] - die_x1, die_x2 - core[2])
    margin_y = min(core[1] - die_y1, die_y2 - core[3])
    report.item(not outside and margin_x >= plan["edge_channel"] and margin_y >= plan["margin_y"] - 1e-6,
                "die margins", f"{margin_x:.2f} um west and east for {plan['edge_channel']} um of edge "
                f"channel, {margin_y:.2f} um north and south, {len(outside)} cells in them")

    planned_regions = collections.defaultdict(list)
    for entry in plan["regions"]:
        planned_regions[entry["name"]].append(tuple(round(v, 2) for v in entry["box"]))
    problems = []
    for name, boxes in planned_regions.items():
        found_boxes = [tuple(round(v, 2) for v in b) for b in layout.regions.get(name, [])]
        if sorted(found_boxes) != sorted(boxes):
            problems.append(f"{name} boxes differ")
        if not layout.groups.get(name):
            problems.append(f"{name} has no members")
        for member in layout.groups.get(name, []):
            component = layout.components.get(member)
            if component is None or component["x"] is None:
                continue
            if not any(b[0] - 1e-6 <= component["x"] < b[2] and b[1] - 1e-6 <= component["y"] < b[3]
                       for b in layout.regions.get(name, [])):
                problems.append(f"{member} lies outside {name}")
                break
    report.item(not problems, "regions", f"{len(planned_regions)} fences"
                + (": " + "; ".join(problems[:4]) if problems else ", members inside"))


def check_pins(report, layout, pin_order):
    die_x1, die_y1, die_x2, die_y2 = layout.die
    problems = []
    for edge, names in pin_order.items():
        along = []
        for name in names:
            pin = layout.pins.get(name)
            if pin is None or pin["x"] is None:
                problems.append(f"{name} not placed")
                continue
            found = side_of((pin["x"], pin["y"], pin["x"], pin["y"]), die_x2 - die_x1, die_y2 - die_y1)
            if found != edge:
                problems.append(f"{name} on the {found} edge")
            along.append(-pin["y"] if edge in ("west", "east") else pin["x"])
        if any(b <= a for a, b in zip(along, along[1:])):
            problems.append(f"{edge} pins out of order")
    signals = {n for n, p in layout.pins.items() if p["use"] not in ("POWER", "GROUND")}
    unlisted = signals - {n for names in pin_order.values() for n in names}
    if unlisted:
        problems.append(f"ports missing from the pin order: {sorted(unlisted)[:4]}")
    count = sum(len(n) for n in pin_order.values())
    report.item(not problems, "pin sides", f"{count} pins" + (": " + "; ".join(problems[:4]) if problems
                                                           else " on their edges in order"))


def check_macros(report, layout, plan, masters):
    lef = masters[MACRO_NAME]
    width, height = lef["size"]
    six = ["addr1[2]", "csb1"]
    ten = ["addr0[2]", "csb0", "web0"]
    read = ["dout1[0]", "clk1"]
    core = plan["core"]
    pattern = re.compile(plan.get("macro_pattern", r"^memory([01])\."))
    macros = {name: c for name, c in layout.components.items() if c["master"] == MACRO_NAME}
    problems = []
    tops = []
    columns = collections.defaultdict(list)
    for name, macro in macros.items():
        if macro["x"] is None:
            problems.append(f"{name} unplaced")
            continue
        size = placed_size(macro["orient"], width, height)
        if size[0] > size[1]:
            problems.append(f"{name} not turned ({macro['orient']})")
            continue
        bottom, top = macro["y"], macro["y"] + size[1]
        row = "north" if bottom > (core[1] + core[3]) / 2 else "south"
        columns[round(macro["x"], 2)].append((name, row))
        tops.append(top)

        def face(pins):
            sides = {side_of(transform(lef["pins"][p]["rects"][0][1:], macro["orient"], width, height),
                             size[0], size[1]) for p in pins}
            return sides.pop() if len(sides) == 1 else "mixed"
        expected_six = "north" if row == "north" else "south"
        expected_ten = "south" if row == "north" else "north"
        if face(six) != expected_six or face(ten) != expected_ten:
            problems.append(f"{name} ({macro['orient']}) has its six-pin side {face(six)}")
        if row == "north" and core[3] - top > 2.72 or row == "south" and bottom - core[1] > 2.72:
            problems.append(f"{name} not flush with the core's {row} edge")
        match = pattern.search(name)
        macro["branch"] = int(match.group(1)) if match else None
        macro["read"] = face(read)
    xs = sorted(columns)
    if len(xs) != 4 or any(len(columns[x]) != 2 for x in xs):
        problems.append(f"columns at {xs} do not hold two macros each")
    else:
        for index, x in enumerate(xs):
            branch = 0 if index < 2 else 1
            toward = "east" if index in (0, 2) else "west"
            for name, row in columns[x]:
                if macros[name]["branch"] != branch:
                    problems.append(f"{name} stands in a column of branch {branch}")
                if macros[name]["read"] != toward:
                    problems.append(f"{name} reads to the {macros[name]['read']}, not the inner channel")
    off_phase = [t for t in tops if min((t - MACRO_TOP_PHASE) % GCELL, GCELL - (t - MACRO_TOP_PHASE) % GCELL)
                 > PHASE_SLACK]
    if off_phase:
        problems.append(f"top edges off the {GCELL} um tiles at {off_phase}")
    report.item(not problems and len(macros) == 8, "macro placement",
                f"{len(macros)} SRAMs in {len(xs)} columns" + (": " + "; ".join(problems[:4]) if problems
                else ", turned, mirrored and flush, tops 0.8 um over a tile line"))


def check_supply_vias(report, layout, masters):
    lef = masters[MACRO_NAME]
    width, height = lef["size"]
    nets = {"vccd1": "VPWR", "vssd1": "VGND"}
    counts = []
    problems = []
    for name, macro in layout.components.items():
        if macro["master"] != MACRO_NAME:
            continue
        for pin, net in nets.items():
            for layer, *rect in lef["pins"][pin]["rects"]:
                if layer != "met4":
                    continue
                x1, y1, x2, y2 = transform(rect, macro["orient"], width, height)
                box = (macro["x"] + x1, macro["y"] + y1, macro["x"] + x2, macro["y"] + y2)
                hits = sum(1 for x, y, via in layout.supply.get(net, [])
                           if "met4" in layout.vias[via] and "met5" in layout.vias[via]
                           and box[0] <= x <= box[2] and box[1] <= y <= box[3])
                counts.append(hits)
                if hits == 0:
                    problems.append(f"{name}/{pin} at y {box[1]:.2f} has no via to met5 on {net}")
    report.item(not problems and len(counts) == 32, "supply vias",
                f"{len(counts)} met4 supply stripes" + (": " + "; ".join(problems[:3]) if problems
                else f", each with met4-met5 vias ({min(counts)} to {max(counts)} placements)"))


def check_scan(report, layout, masters, plan_chains):
    def direction(instance, pin):
        if instance == "PIN":
            return "INPUT" if layout.pins[pin]["direction"] == "OUTPUT" else "OUTPUT"
        master = masters.get(layout.components[instance]["master"], {"pins": {}})
        return master["pins"].get(pin, {}).get("direction", "")

    def driver(net):
        for instance, pin in layout.nets.get(net, []):
            if direction(instance, pin) == "OUTPUT":
                return instance, pin
        return None, None

    def master_of(instance):
        return layout.components[instance]["master"] if instance in layout.components else ""

    def single_input(instance):
        pins = [p for p, d in masters[master_of(instance)]["pins"].items()
                if d["direction"] == "INPUT" and p not in ("VPWR", "VGND", "VPB", "VNB")]
        return pins[0] if len(pins) == 1 else None

    def output_pin(instance):
        return [p for p, d in masters[master_of(instance)]["pins"].items() if d["direction"] == "OUTPUT"][0]

    def source(net, through_gates=False):
        """First driver behind buffers and inverters (and clock gates when asked), with the inversions."""
        inversions = 0
        for _ in range(200):
            instance, pin = driver(net)
            if instance is None or instance == "PIN":
                return instance, pin, inversions
            master = master_of(instance)
            if through_gates and CLOCK_GATE.search(master):
                net = layout.net_of.get((instance, "CLK"))
            elif BUFFER.search(master):
                inversions += 1 if INVERTER.search(master) else 0
                net = layout.net_of.get((instance, single_input(instance)))
            else:
                return instance, pin, inversions
            if net is None:
                return None, None, inversions
        return None, None, inversions

    def loads(net, inversions=0):
        """Final loads of a net behind buffers and inverters, with the inversions on the way."""
        result = []
        stack = [(net, inversions)]
        while stack:
            net, inversions = stack.pop()
            for instance, pin in layout.nets.get(net, []):
                if direction(instance, pin) == "OUTPUT":
                    continue
                if instance != "PIN" and BUFFER.search(master_of(instance)):
                    flip = 1 if INVERTER.search(master_of(instance)) else 0
                    stack.append((layout.net_of.get((instance, output_pin(instance))), inversions + flip))
                else:
                    result.append((instance, pin, inversions))
        return result

    # The layout places spare islands after the clock tree, so the placed DEF
    # holds no spare flop. On a later DEF the spare flops, on no chain and
    # with SCE tied, fail the chain and enable items.
    registers = [n for n, c in layout.components.items()
                 if PLAIN_FLOP.search(c["master"]) or SCAN_FLOP.search(c["master"])]
    plain = [n for n in registers if not SCAN_FLOP.search(layout.components[n]["master"])]
    report.item(not plain and registers, "scan flops",
                f"{len(registers)} registers, {len(plain)} without scan"
                + (f" such as {plain[0]}" if plain else ""))

    clock_of = {}
    for name in registers:
        instance, pin, _ = source(layout.net_of.get((name, "CLK")), through_gates=True)
        clock_of[name] = pin if instance == "PIN" else None

    chains = {}
    inverted = {}
    problems = []
    for index, clock in plan_chains:
        port = f"scan_out[{index}]"
        if port not in layout.pins:
            problems.append(f"no port {port}")
            continue
        instance, pin, flips = source(layout.pins[port]["net"])
        chain = []
        while instance not in (None, "PIN") and len(chain) <= len(registers):
            if not SCAN_FLOP.search(master_of(instance)) or pin not in ("Q", "Q_N"):
                problems.append(f"chain {index} runs into {instance}/{pin}")
                break
            chain.append(instance)
            instance, pin, hop = source(layout.net_of.get((instance, "SCD")))
            flips += hop
        if instance == "PIN" and pin != f"scan_in[{index}]":
            problems.append(f"chain {index} starts at {pin}")
        elif instance != "PIN":
            problems.append(f"chain {index} does not reach scan_in[{index}]")
        chains[index] = (clock, list(reversed(chain)))
        inverted[index] = flips

    for index, (clock, chain) in chains.items():
        wrong = [n for n in chain if clock_of.get(n) != clock]
        if wrong:
            problems.append(f"chain {index} holds {len(wrong)} flops off {clock}, such as {wrong[0]}")
    stitched = [n for _, chain in chains.values() for n in chain]
    twice = len(stitched) - len(set(stitched))
    left_out = set(registers) - set(stitched)
    if twice or left_out:
        problems.append(f"{len(left_out)} flops in no chain, {twice} in two")
    by_clock = collections.defaultdict(list)
    for index, (clock, chain) in chains.items():
        by_clock[clock].append(len(chain))
    for clock, counts in by_clock.items():
        if max(counts) - min(counts) > 1:
            problems.append(f"{clock} chains unbalanced: {sorted(counts)}")
    expected = collections.Counter(clock for _, clock in plan_chains)
    report.item(not problems and len(chains) == len(plan_chains), "scan chains",
                f"{len(chains)} chains, "
                + ", ".join(f"{expected[c]} on {c} ({min(v)} to {max(v)})" for c, v in by_clock.items())
                + f", {sum(inverted.values())} inverters on the way"
                + ("" if not problems else ": " + "; ".join(problems[:4])))

    # Synchronizer first stages: a flop that samples a constant or another
    # clock's flop and feeds only the next stage of its own clock
    first_stages = set()
    for name in registers:
        instance, pin, _ = source(layout.net_of.get((name, "D")))
        foreign = instance is not None and instance != "PIN" and (
            TIE.search(master_of(instance))
            or (instance in clock_of and clock_of[instance] != clock_of[name]))
        if not foreign:
            continue
        functional = [(i, p) for i, p, _ in loads(layout.net_of.get((name, "Q")))
                      if p != "SCD" and not (i == "PIN" and p.startswith("scan_out"))]
        if len(functional) == 1 and functional[0][1] == "D" and clock_of.get(functional[0][0]) == clock_of[name]:
            first_stages.add(name)
    def has_reset(name):
        for pin in ("RESET_B", "SET_B"):
            net = layout.net_of.get((name, pin))
            if net is None:
                continue
            instance, _, _ = source(net)
            if instance == "PIN" or (instance is not None and not TIE.search(master_of(instance))):
                return True
        return False

    ends = {index: chain[-1] for index, (_, chain) in chains.items() if chain}
    bad_ends = {i: e for i, e in ends.items() if e in first_stages}
    unreset_ends = {i: e for i, e in ends.items() if not has_reset(e)}
    report.item(bool(ends) and not bad_ends and not unreset_ends, "chain ends",
                f"{len(first_stages)} synchronizer first stages, "
                + (f"chains ending on them: {bad_ends}" if bad_ends else "no chain ends on one")
                + f", {len(ends) - len(unreset_ends)} of {len(ends)} ends with a reset"
                + (f", not {unreset_ends}" if unreset_ends else ""))

    enable = layout.pins.get("scan_en", {}).get("net")
    enable_pins = [(n, "SCE") for n, c in layout.components.items()
                   if SCAN_FLOP.search(c["master"]) or CLOCK_GATE.search(c["master"])]
    reached = {(i, p): flips for i, p, flips in loads(enable)} if enable else {}
    inverted_enables = [p for p, flips in reached.items() if flips % 2]
    widest = 0
    stack = [enable] if enable else []
    while stack:
        net = stack.pop()
        connections = [(i, p) for i, p in layout.nets.get(net, []) if direction(i, p) != "OUTPUT"]
        widest = max(widest, len(connections))
        for instance, pin in connections:
            if instance != "PIN" and BUFFER.search(master_of(instance)):
                stack.append(layout.net_of.get((instance, output_pin(instance))))
    missing = [p for p in enable_pins if p not in reached]
    report.item(enable is not None and not missing and not inverted_enables and widest <= SCAN_ENABLE_FANOUT,
                "scan enable tree",
                f"{len(enable_pins)} scan enable pins, {len(missing)} not reached, "
                f"{len(inverted_enables)} inverted, "
                f"widest net {widest} loads (limit {SCAN_ENABLE_FANOUT})")


def check_layers(report, layout, config):
    low = config.get("MIN_ROUTING_LAYER")
    high = config.get("MAX_ROUTING_LAYER")
    above = sorted(l for l in layout.signal_layers if l.startswith("met") and int(l[3:]) > 4)
    supply_top = max((int(l[3:]) for l in layout.supply_layers), default=0)
    report.item(low == "met1" and high == "met4" and not above and supply_top == 5, "routing layers",
                f"signals {low} to {high} in the flow, {'no' if not above else ' '.join(above)} signal "
                f"wires above met4, supply up to met{supply_top}")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def read_make_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line.split("#")[0])
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_pin_order(path):
    edges = {"west": [], "east": [], "north": [], "south": []}
    for line in open(path):
        words = line.split("#")[0].split()
        for word in words[1:]:
            match = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", word)
            if match:
                first, last = int(match.group(2)), int(match.group(3))
                step = 1 if last >= first else -1
                edges[words[0]].extend(f"{match.group(1)}[{i}]" for i in range(first, last + step, step))
            else:
                edges[words[0]].append(word)
    return edges


def main():
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "sky130hd")
    sram_lef = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "sky130A", "libs.ref",
                            "sky130_sram_macros", "lef", MACRO_NAME + ".lef")
    parser = argparse.ArgumentParser(description="Hold a placed DEF to the floorplan and scan targets.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--floorplan", required=True, help="floorplan.json of flow/floorplan.py")
    parser.add_argument("--pins", required=True, help="pin-order file")
    parser.add_argument("--config", required=True, help="flow/config.mk")
    parser.add_argument("--netlist", required=True, help="synthesized netlist")
    parser.add_argument("--middle-channel", type=float, required=True, help="least middle channel in um")
    parser.add_argument("--cell-lef", default=os.path.join(platform, "lef", "sky130_fd_sc_hd_merged.lef"))
    parser.add_argument("--sram-lef", default=sram_lef)
    parser.add_argument("--pending", default=os.path.join(os.path.dirname(__file__), "..", "signoff", "pending"))
    args = parser.parse_args()

    try:
        report = Report(read_pending(args.pending))
    except OSError as error:
        print(f"FAIL inputs             cannot read the pending list: {error}")
        return 1
    try:
        masters = read_lef([args.cell_lef, args.sram_lef])
        layout = Layout(args.def_file)
        plan = json.load(open(args.floorplan))
        config = read_make_settings(args.config)
        pin_order = read_pin_order(args.pins)
        cell_area = read_cell_area(args.netlist, masters)
    except (OSError, KeyError, ValueError, IndexError, AttributeError) as error:
        report.item(False, "inputs", f"cannot read the inputs: {error}")
        return 1

    unknown = sorted({c["master"] for c in layout.components.values()} - set(masters))
    report.item(not unknown and len(layout.components) > 0, "masters",
                f"{len(layout.components)} components" + (f", unknown masters {unknown[:3]}" if unknown else ""))
    if unknown:
        return 1
    chains = [(i, "clk") for i in range(CORE_CLOCK_CHAINS)] + \
             [(CORE_CLOCK_CHAINS + i, "clk_ring") for i in range(RING_CLOCK_CHAINS)]
    for check in (lambda: check_outline(report, layout, plan, masters),
                  lambda: check_die_sizing(report, layout, plan, masters, cell_area, args.middle_channel),
                  lambda: check_keepouts(report, layout, plan, config),
                  lambda: check_pins(report, layout, pin_order),
                  lambda: check_macros(report, layout, plan, masters),
                  lambda: check_supply_vias(report, layout, masters),
                  lambda: check_scan(report, layout, masters, chains),
                  lambda: check_layers(report, layout, config)):
        try:
            check()
        except (KeyError, ValueError, IndexError, TypeError, AttributeError) as error:
            report.item(False, "check", f"stopped by {type(error).__name__}: {error}")
    print(f"{'FAIL' if report.failed else 'PASS'} floorplan: {report.failed} of the items failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
