#!/usr/bin/env python3
"""DRC window coverage over several draws"""

import argparse
import json
import math
import re
import sys
from pathlib import Path

import klayout.db as db

WINDOW_UM = 10.0


def window_index(gds):
    """Return the window's column and row: the place of the grid that most layers cover."""
    # A window holds its shapes clipped to a small halo around it, but for supply straps, which
    # run past it. The die is split into columns and rows of at most 10 um, of equal size, and
    # the window is the place whose centre lies inside the most layers' extents.
    layout = db.Layout()
    layout.read(str(gds))
    top = layout.top_cell()
    die = top.dbbox()
    boxes = []
    for layer in layout.layer_indexes():
        box = top.dbbox_per_layer(layer)
        if not box.empty() and box != die:
            boxes.append(box)
    if not boxes:
        raise ValueError(f"{gds}: the window holds no shapes")
    columns = math.ceil(round(die.width() / WINDOW_UM, 6))
    rows = math.ceil(round(die.height() / WINDOW_UM, 6))
    width = die.width() / columns
    height = die.height() / rows
    votes = {}
    for box in boxes:
        first_column = max(0, int((box.left - die.left) / width))
        last_column = min(columns - 1, int((box.right - die.left) / width))
        first_row = max(0, int((box.bottom - die.bottom) / height))
        last_row = min(rows - 1, int((box.top - die.bottom) / height))
        for column in range(first_column, last_column + 1):
            for row in range(first_row, last_row + 1):
                centre = db.DPoint(die.left + (column + 0.5) * width, die.bottom + (row + 0.5) * height)
                if box.contains(centre):
                    votes[(column, row)] = votes.get((column, row), 0) + 1
    ranked = sorted(votes.items(), key=lambda item: -item[1])
    if ranked and (len(ranked) == 1 or ranked[1][1] < ranked[0][1]):
        column, row = ranked[0][0]
        return column, row, columns * rows, False

    # Place a sparse window, such as one over the PLL's halo, by its small shapes alone
    small = db.DBox()
    for box in boxes:
        if box.width() < 1.5 * width and box.height() < 1.5 * height:
            small += box
    if small.empty():
        raise ValueError(f"{gds}: the window cannot be placed on the grid")
    column = min(columns - 1, int((small.center().x - die.left) / width))
    row = min(rows - 1, int((small.center().y - die.bottom) / height))
    return column, row, columns * rows, True


def draw_of(folder):
    """Return the draw's verdict, windows run, windows of the die and the window indices."""
    report = json.loads((folder / "report.json").read_text())
    drc = report["checks"].get("drc")
    if drc is None:
        raise ValueError(f"{folder}: the report has no drc check")
    ran = total = None
    for note in drc.get("notes", []):
        match = re.search(r"ran on (\d+) of the die's (\d+) windows", note)
        if match:
            ran, total = int(match.group(1)), int(match.group(2))
    if ran is None:
        raise ValueError(f"{folder}: no window count in the drc notes")
    windows = sorted((folder / "drc").glob("window*.gds"))
    if len(windows) != ran:
        raise ValueError(f"{folder}: {len(windows)} window layouts for {ran} windows run")
    indices = set()
    sparse = 0
    for gds in windows:
        column, row, grid, approximate = window_index(gds)
        if grid != total:
            raise ValueError(f"{gds}: a grid of {grid} windows, not the {total} of the report")
        indices.add((column, row))
        sparse += approximate
    if sparse or len(indices) != ran:
        print(f"drc_windows: {folder.name}: {sparse} sparse windows placed by their small shapes; "
              f"{ran} windows fall on {len(indices)} places, so the counts below are a lower bound")
    return drc["status"], ran, total, indices


def main():
    parser = argparse.ArgumentParser(description="Count the DRC windows covered by the sign-off draws.")
    parser.add_argument("signoff", help="folder of the sign-off runs (build/signoff)")
    parser.add_argument("--levels", nargs="+", default=["slice", "top"],
                        help="sign-off configurations whose draws are counted")
    arguments = parser.parse_args()
    root = Path(arguments.signoff)

    failed = False
    for level in arguments.levels:
        folders = [root / level] + sorted(root.glob(f"drc_{level}_seed*"))
        covered = set()
        total = None
        for folder in folders:
            try:
                status, ran, die_windows, indices = draw_of(folder)
            except (OSError, ValueError, KeyError) as error:
                print(f"drc_windows: {level}: {error}")
                failed = True
                continue
            if total is not None and die_windows != total:
                print(f"drc_windows: {level}: {folder} counts {die_windows} windows, not {total}")
                failed = True
            total = die_windows
            new = len(indices - covered)
            covered |= indices
            print(f"drc_windows: {level}: {folder.name}: drc {status}, {ran} windows, {new} not in an earlier draw")
            if status != "pass":
                failed = True
        if total:
            print(f"drc_windows: {level}: {len(covered)} of {total} windows covered "
                  f"({100.0 * len(covered) / total:.1f}%) by {len(folders)} draws")
    if failed:
        print("drc_windows: FAIL")
        return 1
    print("drc_windows: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
