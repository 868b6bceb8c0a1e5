#!/usr/bin/env python3
"""Slice utilization and channel check"""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import core_outline, read_def, read_lef_sizes  # noqa: E402

TARGET_PCT = 50.0
# The outline is sized once from the placed area; the clock tree, hold buffers and repair
# then add a few percent of cells, so the routed slice is held within two points of the target.
TOLERANCE_POINTS = 2.0
CHANNEL_LIMIT_UM = 12.0
SLICE_CELL = "noosa_slice"
ROWS = 2
SLICES_PER_ROW = 4
PHYSICAL = ("FILLER", "DECAP")


def platform_lefs():
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    return [os.path.join(platform, name) for name in (
        "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
        "asap7sc7p5t_28_R_1x_220121a.lef", "fakeram_256x64.lef", "fakeram7_256x32.lef")]


def lef_macro_size(path, name):
    sizes, _ = read_lef_sizes([path])
    if name not in sizes:
        raise ValueError(f"{path} has no macro {name}")
    return sizes[name]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--slice-def", required=True, help="slice DEF (placed or routed)")
    parser.add_argument("--top-def", required=True, help="top DEF with the slices placed")
    parser.add_argument("--slice-lef", help="slice view that the top was laid out with (sizes compared)")
    parser.add_argument("--lef", nargs="*", help="cell and memory LEF files (default: the platform's)")
    parser.add_argument("--target", type=float, default=TARGET_PCT)
    parser.add_argument("--tolerance", type=float, default=TOLERANCE_POINTS)
    parser.add_argument("--channel-limit", type=float, default=CHANNEL_LIMIT_UM)
    args = parser.parse_args()
    misses = []

    def report(ok, what):
        print(f"check_outline: {'ok  ' if ok else 'MISS'} {what}", flush=True)
        if not ok:
            misses.append(what)

    try:
        # Read the slice and the sizes of its cells
        print(f"check_outline: reading {args.slice_def}", flush=True)
        sizes, _ = read_lef_sizes(args.lef or platform_lefs())
        design = read_def(args.slice_def)
        if "die" not in design or not design["rows"] or not design["components"]:
            raise ValueError(f"{args.slice_def}: no die, rows or components")
        dbu = design["dbu"]

        # Add up cells, taps and macros over the core
        x0, y0, x1, y1 = core_outline(design, sizes)
        core = (x1 - x0) * (y1 - y0) / dbu / dbu
        cells = macros = 0.0
        counted = skipped = 0
        unknown = set()
        for name, (master, x, y, orient) in design["components"].items():
            if master not in sizes:
                unknown.add(master)
                continue
            if master.startswith(PHYSICAL):
                skipped += 1
                continue
            if x is None:
                raise ValueError(f"{name} ({master}) is not placed")
            area = sizes[master][0] * sizes[master][1]
            if master.startswith(("fakeram", "noosa_")):
                macros += area
            else:
                cells += area
            counted += 1
        if unknown:
            raise ValueError(f"no LEF size for {', '.join(sorted(unknown))}")
        utilization = 100.0 * (cells + macros) / core
        print(f"check_outline: slice core {(x1 - x0) / dbu:.3f} x {(y1 - y0) / dbu:.3f} um = {core:.1f} um2; "
              f"{counted} cells and macros ({cells:.1f} + {macros:.1f} um2), {skipped} fill and decap left out")
        report(abs(utilization - args.target) <= args.tolerance,
               f"slice utilization {utilization:.2f}% (target {args.target:.0f}% +/- {args.tolerance:.0f} points)")

        # Place the slices in the top
        die_x0, die_y0, die_x1, die_y1 = design["die"]
        width = (die_x1 - die_x0) / dbu
        height = (die_y1 - die_y0) / dbu
        print(f"check_outline: slice outline {width:.3f} x {height:.3f} um; reading {args.top_def}", flush=True)
        if args.slice_lef:
            lef_width, lef_height = lef_macro_size(args.slice_lef, SLICE_CELL)
            report(abs(lef_width - width) < 0.001 and abs(lef_height - height) < 0.001,
                   f"the top's slice view {lef_width:.3f} x {lef_height:.3f} um matches the slice outline")
        top = read_def(args.top_def)
        top_dbu = top["dbu"]
        slices = sorted((y, x, name, orient) for name, (master, x, y, orient) in top["components"].items()
                        if master == SLICE_CELL)
        if any(x is None for y, x, name, orient in slices):
            raise ValueError("a slice instance is not placed in the top")
        report(len(slices) == ROWS * SLICES_PER_ROW, f"{len(slices)} slice instances in the top")

        # Measure the channel between neighbours in each row
        rows = {}
        for y, x, name, orient in slices:
            rows.setdefault(y, []).append((x, name, orient))
        report(len(rows) == ROWS and all(len(row) == SLICES_PER_ROW for row in rows.values()),
               f"slices stand in {len(rows)} rows of {sorted(len(row) for row in rows.values())}")
        print(f"{'row y (um)':>10}  {'west':<10} {'east':<10} {'channel (um)':>12}")
        widest = None
        for y in sorted(rows):
            row = sorted(rows[y])
            for (west_x, west, _), (east_x, east, _) in zip(row, row[1:]):
                channel = (east_x - west_x) / top_dbu - width
                widest = channel if widest is None else max(widest, channel)
                print(f"{y / top_dbu:>10.3f}  {west:<10} {east:<10} {channel:>12.3f}")
                report(0.0 <= channel <= args.channel_limit,
                       f"channel {west} to {east} {channel:.3f} um (0 to {args.channel_limit:.0f} um)")
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f"check_outline: cannot check: {error}")
        return 2

    verdict = "FAIL" if misses else "PASS"
    print(f"check_outline: {verdict}: utilization {utilization:.2f}%, widest channel "
          f"{widest if widest is not None else float('nan'):.3f} um, {len(misses)} misses")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
