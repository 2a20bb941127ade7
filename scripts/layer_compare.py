#!/usr/bin/env python3
# ============================================================================
# layer_compare.py   Drawn layers of a revision against its base
# ============================================================================
"""Compares the given GDS layers of a revision with its base, datatype by
datatype, by a tiled XOR, and prints the changed area and the number of
changed tiles of each. Exits 1 when a kept layer differs, and 2 when an
input cannot be read or a kept layer is missing from both."""

import argparse
import sys

import klayout.db as kdb

from density import InputError, read_layout

TILE   = 100.0
LABELS = (5,)
CUT    = 44

# The cuts above li1 and each metal share its GDS layer number, on datatype
# 44, so mcon is 67/44 and via is 68/44.
CONDUCTORS = ("li1", "met1", "met2", "met3", "met4", "met5")
CUTS       = ("mcon", "via", "via2", "via3", "via4")
LAYERS = {name: (67 + offset, False) for offset, name in enumerate(CONDUCTORS)}
LAYERS.update({name: (67 + offset, True) for offset, name in enumerate(CUTS)})


class TileAreas(kdb.TileOutputReceiver):
    def __init__(self):
        self.area = 0.0
        self.tiles = 0
        self.box = None

    def put(self, ix, iy, tile, obj, dbu, clip):
        area = float(obj) * dbu * dbu
        if area > 0:
            self.area += area
            self.tiles += 1
            centre = tile.center()
            if self.box is None:
                self.box = (centre.x, centre.y)


def datatypes(layout, number, cut):
    found = set()
    for info in layout.layer_infos():
        if info.layer == number and info.datatype not in LABELS and (info.datatype == CUT) == cut:
            found.add(info.datatype)
    return found


def xor_area(base, base_top, revision, revision_top, number, datatype, threads):
    processor = kdb.TilingProcessor()
    processor.tile_size(TILE, TILE)
    processor.threads = threads
    processor.dbu = base.dbu
    for name, layout, top in (("base", base, base_top), ("revision", revision, revision_top)):
        index = layout.find_layer(number, datatype)
        if index is None:
            index = layout.layer(number, datatype)
        processor.input(name, layout, top.cell_index(), index)
    areas = TileAreas()
    processor.output("changed", areas)
    processor.queue("var changed = (base ^ revision); _output(changed, changed.area(_tile.bbox))")
    processor.execute("layer compare")
    return areas


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base")
    parser.add_argument("revision")
    parser.add_argument("--keep", nargs="+", required=True, choices=sorted(LAYERS))
    parser.add_argument("--show", nargs="*", default=[], choices=sorted(LAYERS))
    parser.add_argument("--threads", type=int, default=8)
    arguments = parser.parse_args()

    try:
        base, base_top = read_layout(arguments.base)
        revision, revision_top = read_layout(arguments.revision)
    except InputError as error:
        print(f"FAIL {error}")
        return 2
    if abs(base.dbu - revision.dbu) > 1e-12:
        print(f"FAIL database units differ: {base.dbu} and {revision.dbu}")
        return 2

    changed_kept = 0
    print(f"{'layer':<6} {'datatype':>8} {'kept':>5} {'changed um2':>12} {'tiles':>6}")
    for name in arguments.keep + [name for name in arguments.show if name not in arguments.keep]:
        number, cut = LAYERS[name]
        found = datatypes(base, number, cut) | datatypes(revision, number, cut)
        kept = name in arguments.keep
        if kept and not found:
            print(f"FAIL {name} ({number}) is in neither layout")
            return 2
        for datatype in sorted(found):
            areas = xor_area(base, base_top, revision, revision_top, number, datatype, arguments.threads)
            print(f"{name:<6} {datatype:>8} {'yes' if kept else 'no':>5} {areas.area:>12.3f} {areas.tiles:>6}")
            if kept and areas.tiles:
                changed_kept += 1
    if changed_kept:
        print(f"FAIL {changed_kept} kept layer datatypes differ")
        return 1
    print("PASS every kept layer is unchanged")
    return 0


if __name__ == "__main__":
    sys.exit(main())
