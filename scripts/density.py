#!/usr/bin/env python3
# ============================================================================
# density.py   Layer density of a GDS over stepped windows
# ============================================================================
"""Prints the density of diffusion, poly and li1 to met5 over 700 um windows
stepped by 70 um, and the whole-die density, for the windows over the spine
apart from those over the macros; exits 1 when a window is out of its
limits or the input cannot be read. For the windows over the spine it also
gives the share of the window under the macros and each layer's density
over the rest of the window, which decide nothing."""

import argparse
import sys

import klayout.db as kdb

TILE   = 70.0
WINDOW = 10

# Window limits of the kit's Magic density check (FOM, LI, MET1 to MET5
# Density). Its POLY Density has no bound and is only measured here. The
# kit's KLayout deck names the metal window rules m1.pd.1 to m4.pd.1 and
# leaves them uncoded, and its rules li1.pd.1d to m5.pd.1d bound only the
# whole die.
#
# Metals count every datatype but labels, blockages and cuts, diffusion its
# drawn diffusion and taps, as the kit's check does.
SKIPPED_DATATYPES = (5, 10, 44)
FILL_DATATYPE     = 28
BOUNDARY          = (235, 4)

#   layer   GDS  datatypes  fill  lowest  highest
LAYERS = [
    ("diff", 65, (20, 44),  23,   0.33,   0.57),
    ("poly", 66, (20,),     28,   None,   None),
    ("li1",  67, None,      56,   0.35,   0.60),
    ("met1", 68, None,      36,   0.35,   0.60),
    ("met2", 69, None,      41,   0.35,   0.60),
    ("met3", 70, None,      34,   0.35,   0.60),
    ("met4", 71, None,      51,   0.35,   0.60),
    ("met5", 72, None,      59,   0.45,   0.76),
]


class InputError(Exception):
    pass


class TileAreas(kdb.TileOutputReceiver):
    def __init__(self, areas):
        self.areas = areas

    def put(self, ix, iy, tile, obj, dbu, clip):
        self.areas[(ix, iy)] = float(obj) * dbu * dbu


def read_layout(path):
    layout = kdb.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise InputError(f"cannot read {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise InputError(f"{path}: {len(tops)} top cells, expected one")
    return layout, tops[0]


def die_box(layout, top):
    index = layout.find_layer(*BOUNDARY)
    box = kdb.Box()
    if index is not None:
        for shape in top.shapes(index).each():
            box += shape.bbox()
    if box.empty():
        raise InputError("no die boundary (235/4) in the top cell")
    return box.to_dtype(layout.dbu)


def layer_indexes(layout, number, datatypes, fill):
    indexes = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer == number:
            if (datatypes is None and info.datatype not in SKIPPED_DATATYPES) or info.datatype in (datatypes or ()):
                indexes.append(index)
        elif (info.layer, info.datatype) == (fill, FILL_DATATYPE):
            indexes.append(index)
    return indexes


def placements(layout, top, macro):
    """Box of every placement of the macro, in database units."""
    cell = layout.cell(macro)
    if cell is None:
        raise InputError(f"no macro {macro} in the layout")
    return [cell.bbox().transformed(trans) for inst in top.each_inst()
            if inst.cell_index == cell.cell_index() for trans in inst.cell_inst.each_cplx_trans()]


def spine(layout, top, macro, die):
    """The widest gap between the macro columns, in um from the die's left."""
    spans = sorted((box.left * layout.dbu, box.right * layout.dbu) for box in placements(layout, top, macro))
    if len(spans) < 2:
        raise InputError(f"{len(spans)} placements of {macro}, no spine between them")
    columns = [list(spans[0])]
    for left, right in spans[1:]:
        if left <= columns[-1][1]:
            columns[-1][1] = max(columns[-1][1], right)
        else:
            columns.append([left, right])
    gaps = [(columns[n + 1][0] - columns[n][1], columns[n][1], columns[n + 1][0]) for n in range(len(columns) - 1)]
    if not gaps:
        raise InputError(f"the placements of {macro} form one column, no spine between them")
    _, left, right = max(gaps)
    return left - die.left, right - die.left


def tile_grid(die):
    """Columns and rows of tiles over the die, and the box of each tile."""
    columns = int(-(-round(die.width() * 1000) // round(TILE * 1000)))
    rows = int(-(-round(die.height() * 1000) // round(TILE * 1000)))
    if columns < WINDOW or rows < WINDOW:
        raise InputError(f"die of {die.width():.2f} x {die.height():.2f} um is smaller than one window")

    def tile_box(ix, iy):
        return kdb.DBox(die.left + ix * TILE, die.bottom + iy * TILE,
                        min(die.left + (ix + 1) * TILE, die.right), min(die.bottom + (iy + 1) * TILE, die.top))
    return columns, rows, tile_box


def tile_areas(layout, top, die, threads, footprints):
    """Shape area of every layer in each tile, and with macro footprints
    given, the shape area outside them and the footprints' own area."""
    processor = kdb.TilingProcessor()
    processor.dbu = layout.dbu
    processor.frame = die
    processor.tile_origin(die.left, die.bottom)
    processor.tile_size(TILE, TILE)
    processor.threads = threads

    areas, outside, macro = {}, {}, {}
    if footprints is not None:
        # The processor holds no reference to a region input, so the caller
        # must keep it alive until execute returns, or the run crashes.
        processor.input("footprints", footprints)
        processor.output("footprint_area", TileAreas(macro))
        processor.queue("_output(footprint_area, (footprints & _tile).area)")

    for name, number, datatypes, fill, _, _ in LAYERS:
        indexes = layer_indexes(layout, number, datatypes, fill)
        if not indexes:
            raise InputError(f"no shapes on {name}")
        inputs = []
        for position, index in enumerate(indexes):
            processor.input(f"{name}_{position}", top.begin_shapes_rec(index))
            inputs.append(f"{name}_{position}")
        areas[name] = {}
        processor.output(f"{name}_area", TileAreas(areas[name]))
        if footprints is None:
            processor.queue(f"_output({name}_area, (({' + '.join(inputs)}) & _tile).area)")
            continue
        outside[name] = {}
        processor.output(f"{name}_outside", TileAreas(outside[name]))
        processor.queue(f"var shapes = ({' + '.join(inputs)}) & _tile; _output({name}_area, shapes.area); "
                        f"_output({name}_outside, (shapes - footprints).area)")

    processor.execute("density")
    return areas, outside, macro


def table_row(name, group, whole, values, lowest, highest, tile_box):
    """A line of the table, and the windows out of the limits."""
    low = min(values, key=values.get)
    high = max(values, key=values.get)
    if lowest is None:
        out, worst = [], low
        limits, count = f"{'none':>11}", f"{'-':>4}"
    else:
        out = [window for window, value in values.items() if not lowest <= value <= highest]
        worst = low if values[low] - lowest < highest - values[high] else high
        limits, count = f"{lowest:5.0%}-{highest:<4.0%}", f"{len(out):4d}"
    corner = tile_box(*worst)
    return (f"{name:<6} {group:<7} {whole:6.1%} {values[low]:7.1%} {values[high]:8.1%} {limits}  {count}  "
            f"({corner.left:.0f}, {corner.bottom:.0f})"), out


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--macro", help="macro cell whose columns flank the spine")
    parser.add_argument("--windows", help="write every window's density here")
    args = parser.parse_args()

    try:
        layout, top = read_layout(args.gds)
        die = die_box(layout, top)
        between = spine(layout, top, args.macro, die) if args.macro else None
        footprints = kdb.Region(placements(layout, top, args.macro)) if args.macro else None
        areas, outside, macro = tile_areas(layout, top, die, args.threads, footprints)
    except InputError as error:
        print(f"FAIL input: {error}")
        return 1

    try:
        columns, rows, tile_box = tile_grid(die)
    except InputError as error:
        print(f"FAIL input: {error}")
        return 1

    tile_area = {(ix, iy): tile_box(ix, iy).area() for ix in range(columns) for iy in range(rows)}
    windows = [(x, y) for x in range(columns - WINDOW + 1) for y in range(rows - WINDOW + 1)]

    # A window belongs to the spine when its centre lies between the columns
    def kind(window):
        if between is None:
            return "all"
        x, y = window
        centre = (tile_box(x, y).left + tile_box(x + WINDOW - 1, y).right) / 2 - die.left
        return "spine" if between[0] < centre < between[1] else "macros"

    kinds = {window: kind(window) for window in windows}
    groups = [group for group in ("all", "spine", "macros") if group in kinds.values()]
    records = []
    failed = False

    def cells(window):
        x, y = window
        return [(ix, iy) for ix in range(x, x + WINDOW) for iy in range(y, y + WINDOW)]

    print(f"die {die.width():.2f} x {die.height():.2f} um, {len(windows)} windows of "
          f"{WINDOW * TILE:.0f} um stepped by {TILE:.0f} um")
    if between:
        spine_count = sum(1 for value in kinds.values() if value == "spine")
        print(f"spine {between[0]:.2f} to {between[1]:.2f} um: {spine_count} windows centred over it, "
              f"{len(windows) - spine_count} over the macros")

    # Macro share of the spine windows
    spine_windows = [window for window in windows if kinds[window] == "spine"]
    share, open_area = {}, {}
    if spine_windows and len(macro) != len(tile_area):
        print(f"FAIL {args.macro}: {len(macro)} of {len(tile_area)} tiles measured")
        failed = True
        spine_windows = []
    for window in spine_windows:
        area = sum(tile_area[cell] for cell in cells(window))
        covered = sum(macro[cell] for cell in cells(window))
        share[window] = covered / area
        open_area[window] = area - covered

    header = (f"{'layer':<6} {'windows':<7} {'die':>6} {'lowest':>7} {'highest':>8} {'limits':>11}  "
              f"{'out':>4}  worst window (um)")
    print(header)
    beside = {}
    for name, _, _, _, lowest, highest in LAYERS:
        if len(areas[name]) != len(tile_area):
            print(f"FAIL {name}: {len(areas[name])} of {len(tile_area)} tiles measured")
            failed = True
            continue
        beside[name] = {window: sum(outside[name][cell] for cell in cells(window)) / open_area[window]
                        for window in spine_windows if open_area[window] > 0}
        densities = {}
        for window in windows:
            window_cells = cells(window)
            densities[window] = (sum(areas[name][cell] for cell in window_cells)
                                 / sum(tile_area[cell] for cell in window_cells))
            records.append((name, kinds[window], *window, densities[window], share.get(window),
                            beside[name].get(window)))
        whole = sum(areas[name].values()) / die.area()
        for group in groups:
            values = {window: value for window, value in densities.items() if kinds[window] == group}
            line, out = table_row(name, group, whole, values, lowest, highest, tile_box)
            print(line)
            failed = failed or bool(out)

    # Spine windows without the macros, reported only
    if share:
        print(f"spine windows outside the {args.macro} footprints, not judged: "
              f"footprints {min(share.values()):.1%} to {max(share.values()):.1%} of each window")
        print(header)
        open_die = die.area() - sum(macro.values())
        for name, _, _, _, lowest, highest in LAYERS:
            if beside.get(name):
                whole = sum(outside[name].values()) / open_die
                print(table_row(name, "outside", whole, beside[name], lowest, highest, tile_box)[0])

    if args.windows:
        def figure(value):
            return "-" if value is None else f"{value:.4f}"
        with open(args.windows, "w") as stream:
            stream.write("layer\twindows\tx_um\ty_um\tdensity\tmacro_share\toutside_density\n")
            for name, group, x, y, value, covered, remainder in records:
                box = tile_box(x, y)
                stream.write(f"{name}\t{group}\t{box.left:.2f}\t{box.bottom:.2f}\t{value:.4f}\t"
                             f"{figure(covered)}\t{figure(remainder)}\n")

    print("FAIL density" if failed else "PASS density")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
