#!/usr/bin/env python3
# ============================================================================
# check_tm2_spacing.py  Wide TopMetal2 line spacing on the final GDS
# ============================================================================

import argparse
import sys

import klayout.db as db

# TopMetal2 drawing, pin and fill purposes of the kit
TOPMETAL2 = [(134, 0), (134, 2), (134, 22)]

# The specification's rule
MIN_WIDTH_UM = 5.0
MIN_SPACE_UM = 5.0
MIN_RUN_UM   = 50.0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--top", default="drtx_chip")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        print(f"Error: {args.gds} has no cell {args.top}")
        return 1
    dbu = layout.dbu

    # ========================================================================
    # TopMetal2 of the whole chip
    # ========================================================================

    metal = db.Region()
    for layer, datatype in TOPMETAL2:
        index = layout.find_layer(layer, datatype)
        if index is not None:
            metal.insert(db.Region(top.begin_shapes_rec(index)))
    metal.merge()
    if metal.is_empty():
        print(f"Error: {args.gds} holds no TopMetal2")
        return 1

    # A line is wide where a square of just over 5 um fits inside it, so the
    # 5 um straps and the fill do not count as wide.
    half = int(round(MIN_WIDTH_UM / 2 / dbu)) + 1
    wide = metal.sized(-half).sized(half) & metal
    narrow = metal - wide

    # ========================================================================
    # Spacing
    # ========================================================================

    space = int(round(MIN_SPACE_UM / dbu))
    run = int(round(MIN_RUN_UM / dbu)) + 1
    never_zero = db.Region.NeverIncludeZeroDistance
    between_wide = wide.space_check(space, False, db.Region.Projection, None, run, None,
                                    zero_distance_mode=never_zero)
    wide_to_narrow = wide.separation_check(narrow, space, False, db.Region.Projection, None, run,
                                           None, zero_distance_mode=never_zero)
    faults = list(between_wide.each()) + list(wide_to_narrow.each())

    # ========================================================================
    # Report
    # ========================================================================

    with open(args.report, "w") as report:
        report.write(f"TopMetal2 lines wider than {MIN_WIDTH_UM} um, {MIN_SPACE_UM} um apart "
                     f"over runs of more than {MIN_RUN_UM} um\n")
        report.write(f"Wide line area {wide.area() * dbu * dbu:.0f} um2 "
                     f"in {wide.count()} shapes\n")
        report.write(f"Violations {len(faults)}\n")
        for pair in faults:
            box = pair.bbox()
            report.write(f"  space {pair.distance() * dbu:7.3f} um at "
                         f"({box.left * dbu:.2f} {box.bottom * dbu:.2f}) "
                         f"({box.right * dbu:.2f} {box.top * dbu:.2f})\n")

    with open(args.report) as report:
        sys.stdout.write(report.read())
    if faults:
        print("TopMetal2 spacing check FAILED")
        return 1
    print("TopMetal2 spacing check passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
