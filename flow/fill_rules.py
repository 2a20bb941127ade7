#!/usr/bin/env python3
# ============================================================================
# fill_rules.py   Metal fill rules of che
# ============================================================================

import argparse
import json
import sys

# ----------------------------------------------------------------------------
# Fill shapes by layer
# ----------------------------------------------------------------------------
# li1 and met1 to met4 get bars on their routing tracks from track_fill.tcl.
# On met5 the bars fill the 8.8 um between two grid straps, so that a window
# of straps and fill lands near 60%.
#
#   layer   GDS  direction  open shapes (um)                  keep-out  fine shapes (um)  keep-out  space
LAYERS = [
    ("met5", 59, "H", [(20.0, 7.0), (10.0, 5.0), (5.0, 3.0)], 1.6,      [],               None,     1.6),
]

FILL_DATATYPE = 28

# The rules format asks for it; fill_margins.tcl keeps 1 um from the die edge
OUTLINE_SPACE = 1.0


def tier(shapes, fill_space, keep_out):
    return {
        "datatype":          FILL_DATATYPE,
        "width":             [width for width, _ in shapes],
        "height":            [height for _, height in shapes],
        "space_to_fill":     fill_space,
        "space_to_non_fill": keep_out,
    }


def rules():
    layers = {}
    for name, number, direction, shapes, keep_out, fine, fine_keep_out, space in LAYERS:
        layer = {
            "layer":            number,
            "datatype":         FILL_DATATYPE,
            "name":             name,
            "dir":              direction,
            "space_to_outline": OUTLINE_SPACE,
            "non-opc":          tier(shapes, space, keep_out),
        }

        # The fill stage takes the fine tier as its OPC fill, placed after
        # the first tier.
        if fine:
            layer["opc"] = dict(tier(fine, space, fine_keep_out), halo=fine_keep_out)
        layers[name] = layer
    return {"layers": layers}


def main():
    parser = argparse.ArgumentParser(description="Write the metal fill rules.")
    parser.add_argument("output")
    args = parser.parse_args()

    try:
        with open(args.output, "w") as stream:
            json.dump(rules(), stream, indent=2)
            stream.write("\n")
    except OSError as error:
        sys.exit(f"fill_rules.py: cannot write {args.output}: {error.strerror}")


if __name__ == "__main__":
    main()
