#!/usr/bin/env python3
# ============================================================================
# fill_check.py   Metal fill against the kit's width, space and area rules
# ============================================================================
"""Checks the fill of li1 to met4 in a GDS against the drawn metal and
against itself, with the kit's width, spacing, wide spacing and area rules,
and prints the markers of each check; exits 1 on any marker or when the
input cannot be read."""

import argparse
import math
import sys
import time

import klayout.db as kdb

from density import InputError, read_layout
from fill_bound import FILL_DATATYPE, LAYERS, LI1_BLOCKERS, WIDE, indexes_of

# The border holds the 3 um wide-metal selection and the widest spacing
# with room to spare
TILE   = 100.0
BORDER = 10.0
ITEMS  = ("short", "to_metal", "spacing", "width", "area")


class Markers(kdb.TileOutputReceiver):
    """Keeps the markers that overlap the tile that delivers them.

    The inputs reach each tile unclipped, so a marker near a tile edge comes
    from two or more tiles. It is kept by every tile it overlaps, and a
    marker of zero width or height by the tile that holds its line. Equal
    markers from several tiles count once."""

    def __init__(self):
        self.tiles = 0
        self.boxes = {}

    def put(self, ix, iy, tile, obj, dbu, clip):
        self.tiles += 1
        for marker in obj.each():
            box = marker.bbox()
            if within(box.left, box.right, tile.left, tile.right) and \
               within(box.bottom, box.top, tile.bottom, tile.top):
                self.boxes[marker] = box.to_dtype(dbu)


def within(low, high, start, end):
    if low == high:
        return start <= low < end
    return max(low, start) < min(high, end)


def frame_of(top):
    box = top.dbbox()
    if box.empty():
        raise InputError("the top cell is empty")
    return box.enlarged(1.0, 1.0)


def layer_script(name, drawn, fill, width, space, wide_space, area, devices):
    """Tile script of every check on one layer."""
    half = WIDE // 2

    # Distances are Euclidian, the checks' default. The area selection takes
    # polygons under the rule, so fill of exactly the rule's area passes.
    steps = [
        f"var drawn = {drawn}.merged",
        f"var fill = {fill}.merged",
        f"_output({name}_short, fill.interacting(drawn))",
        f"var near = fill.separation_check(drawn, {space})",
    ]

    # Fill keeps the wide spacing from a wire's parts wider than 3 um, and so
    # from what leaves them, as far as that spacing
    if wide_space:
        steps.append(f"near = near + fill.separation_check(drawn.sized(-{half}).sized({half}), {wide_space})")

    steps += [
        f"_output({name}_to_metal, near)",
        f"_output({name}_spacing, fill.space_check({space}))",
        f"_output({name}_width, fill.width_check({width}))",
        f"_output({name}_area, fill.with_area(0, {area}, false))",
    ]
    if devices:
        steps.append(f"_output({name}_off_device, fill & {devices})")
    return "; ".join(steps)


def inputs(processor, top, prefix, indexes):
    """Feeds each layer to the processor and returns the sum of their names."""
    if not indexes:
        processor.input(prefix, kdb.Region())
        return prefix
    names = []
    for position, index in enumerate(indexes):
        names.append(f"{prefix}_{position}")
        processor.input(names[-1], top.begin_shapes_rec(index))
    return f"({' + '.join(names)})"


def check(layout, top, threads):
    frame = frame_of(top)
    columns = math.ceil(frame.width() / TILE)
    rows = math.ceil(frame.height() / TILE)
    processor = kdb.TilingProcessor()
    processor.dbu = layout.dbu
    processor.frame = frame
    processor.tile_origin(frame.left, frame.bottom)
    processor.tile_size(TILE, TILE)
    processor.tiles(columns, rows)
    processor.tile_border(BORDER, BORDER)
    processor.threads = threads

    notes = []
    results = {}

    # Device layers under li1
    blockers = []
    for number, datatype in LI1_BLOCKERS:
        blockers += indexes_of(layout, number, (datatype,))
    if not blockers:
        raise InputError("no diffusion, tap or poly for the li1 fill to keep off")
    devices = inputs(processor, top, "devices", blockers)

    for name, number, fill, width, space, wide_space, area in LAYERS:
        drawn = indexes_of(layout, number)
        if not drawn:
            raise InputError(f"no shapes on {name} ({number}/*)")
        filled = indexes_of(layout, fill, (FILL_DATATYPE,))
        if not filled:
            notes.append(f"note: no fill on {name} ({fill}/{FILL_DATATYPE}), checked as empty")

        items = ITEMS + (("off_device",) if name == "li1" else ())
        for item in items:
            results[(name, item)] = Markers()
            processor.output(f"{name}_{item}", results[(name, item)])
        processor.queue(layer_script(name, inputs(processor, top, f"{name}_drawn", drawn),
                                     inputs(processor, top, f"{name}_fill", filled),
                                     width, space, wide_space, area, devices if name == "li1" else None))

    processor.execute("fill check")
    return columns * rows, results, notes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--report", help="write the box of every marker here")
    args = parser.parse_args()

    started = time.monotonic()
    try:
        layout, top = read_layout(args.gds)
        tiles, results, notes = check(layout, top, args.threads)
    except InputError as error:
        print(f"FAIL input: {error}")
        return 1
    elapsed = time.monotonic() - started

    failed = False
    for line in notes:
        print(line)
    for (name, item), markers in results.items():
        if markers.tiles != tiles:
            print(f"{name:<6} {item:<12} FAIL {markers.tiles} of {tiles} tiles checked")
            failed = True
            continue
        print(f"{name:<6} {item:<12} {len(markers.boxes):6d}")
        failed = failed or bool(markers.boxes)
    print(f"note: {tiles} tiles of {TILE:.0f} um on {args.threads} threads in {elapsed:.0f} s")

    if args.report:
        with open(args.report, "w") as stream:
            stream.write("layer\titem\tleft_um\tbottom_um\tright_um\ttop_um\n")
            for (name, item), markers in results.items():
                for box in markers.boxes.values():
                    stream.write(f"{name}\t{item}\t{box.left:.3f}\t{box.bottom:.3f}\t{box.right:.3f}\t{box.top:.3f}\n")

    print("FAIL fill" if failed else "PASS fill")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
