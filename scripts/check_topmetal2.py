#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_topmetal2.py  TopMetal2 use and wide-line spacing in a GDS
# -----------------------------------------------------------------------------

import argparse
import sys

import klayout.db as db

# =============================================================================
# Rule values
# =============================================================================

TOPMETAL2_LAYERS = [(134, 0), (134, 2), (134, 22)]   # drawing, pin, fill
WIDE_LINE_UM     = 5.0                               # a line wider than this
SPACING_UM       = 5.0                               # needs this much space
PARALLEL_UM      = 50.0                              # when the run is longer


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--top", default=None)
    parser.add_argument("--allow-shapes", action="store_true",
                        help="only judge spacing; without it any TopMetal2 shape fails")
    args = parser.parse_args()

    layout = db.Layout()
    try:
        layout.read(args.gds)
    except Exception as error:
        print(f"FAIL read: {error}")
        return 1
    top = layout.cell(args.top) if args.top else layout.top_cell()
    if top is None:
        print("FAIL read: no top cell")
        return 1
    to_dbu = 1.0 / layout.dbu

    # TopMetal2 shapes, flattened
    metal = db.Region()
    for layer, datatype in TOPMETAL2_LAYERS:
        index = layout.find_layer(layer, datatype)
        if index is not None:
            metal += db.Region(top.begin_shapes_rec(index))
    metal.merge()
    shapes = metal.count()

    # Wide lines and their neighbours along a long parallel run
    half_wide = int(round(WIDE_LINE_UM * to_dbu / 2))
    wide = metal.sized(-half_wide).sized(half_wide) & metal
    narrow = metal - wide
    violations = wide.separation_check(
        narrow, int(round(SPACING_UM * to_dbu)), False, db.Metrics.Projection,
        None, int(round(PARALLEL_UM * to_dbu)), None)
    space = wide.space_check(
        int(round(SPACING_UM * to_dbu)), False, db.Metrics.Projection,
        None, int(round(PARALLEL_UM * to_dbu)), None)
    count = violations.count() + space.count()

    print(f"topmetal2_shapes {shapes}")
    print(f"wide_line_spacing_violations {count}")
    failed = False
    if shapes and not args.allow_shapes:
        print("FAIL shapes: TopMetal2 belongs to the chip")
        failed = True
    if count:
        for edge_pair in list(violations.each())[:10] + list(space.each())[:10]:
            box = edge_pair.bbox()
            print(f"FAIL spacing at ({box.left / to_dbu:.2f}, {box.bottom / to_dbu:.2f})")
        failed = True
    print("FAIL" if failed else "PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
