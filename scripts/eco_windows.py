#!/usr/bin/env python3
"""DRC windows that an ECO changed, and which of them the sign-off draws covered

Compares the ECO's routed DEF with its start: cells added, removed, moved or
resized (fill included), and nets or special nets whose routing differs (the
old and the new wires both count). Each change is placed on the sign-off command's grid of
windows (at most 10 um, of equal size over the die), and the windows that the
DRC draws of the level covered (scripts/drc_windows.py) are set against them.
With --gds, the shapes in which the two GDS layouts differ, layer by layer,
are placed too, so that a change the DEF does not show is not missed.

With --top-gds, the changes are carried by the transformation of each instance
of the block in the top's GDS, placed on the top's grid, and set against the
top level's draws.

Fails when a changed window was not drawn, or when a layout or a draw cannot
be read.
"""

import argparse
import math
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import drc_windows  # noqa: E402

WINDOW_UM = drc_windows.WINDOW_UM
POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def read_def(path):
    """Return units, die box, components {name: (master, x, y, orient)} and nets {name: wires text}.

    Special nets are kept among the nets under the name 'special NAME'.
    """
    units = die = None
    components = {}
    nets = {}
    section = None
    current = None
    statement = []
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if section is None:
                if text.startswith("UNITS DISTANCE MICRONS"):
                    units = int(text.split()[3])
                elif text.startswith("DIEAREA"):
                    values = [int(v) for v in re.findall(r"-?\d+", text)]
                    die = values[:4]
                elif text.startswith("COMPONENTS "):
                    section = "components"
                elif text.startswith("NETS "):
                    section = "nets"
                elif text.startswith("SPECIALNETS "):
                    section = "special"
                continue
            if text.startswith("END COMPONENTS") or text.startswith("END NETS") or text.startswith("END SPECIALNETS"):
                current = None
                section = None
                continue
            if section == "components":
                statement.append(text)
                if text.endswith(";"):
                    words = " ".join(statement).split()
                    statement = []
                    name, master = words[1], words[2]
                    place = None
                    for index, word in enumerate(words):
                        if word in ("PLACED", "FIXED", "FIRM", "COVER") and words[index + 1] == "(":
                            place = (int(words[index + 2]), int(words[index + 3]), words[index + 5])
                    if place is None:
                        raise ValueError(f"{path}: component {name} has no place")
                    components[name] = (master,) + place
            else:
                if text.startswith("- "):
                    current = text.split()[1] if section == "nets" else "special " + text.split()[1]
                    nets[current] = []
                elif current is None:
                    raise ValueError(f"{path}: a net line before the first net: {text[:60]}")
                if any(key in text for key in ("ROUTED", "NEW ", "FIXED", "COVER", "RECT", "POLYGON")):
                    nets[current].append(text)
    if units is None or die is None:
        raise ValueError(f"{path}: no UNITS or DIEAREA")
    if not components or not nets:
        raise ValueError(f"{path}: no COMPONENTS or NETS section")
    return units, die, components, nets


def wire_boxes(lines, units):
    """Return the boxes (um) of the points and segments of a net's routing statements."""
    boxes = []
    for text in lines:
        last = None
        points = []
        for x, y in POINT.findall(text):
            px = last[0] if x == "*" else int(x)
            py = last[1] if y == "*" else int(y)
            last = (px, py)
            points.append(last)
        if not points and "RECT" not in text and "VIRTUAL" not in text:
            raise ValueError(f"a routing statement without points: {text[:60]}")
        xs = [p[0] / units for p in points]
        ys = [p[1] / units for p in points]
        if xs:
            boxes.append((min(xs), min(ys), max(xs), max(ys)))
    return boxes


def gds_differences(start, final):
    """Return the boxes (um) of the shapes in which two GDS layouts of one block differ, layer by layer."""
    import klayout.db as db
    layouts = []
    for path in (start, final):
        layout = db.Layout()
        layout.read(str(path))
        layouts.append(layout)
    (first, second) = layouts
    if first.top_cell().dbbox() != second.top_cell().dbbox():
        raise ValueError("the two GDS layouts have different extents")
    layers = set()
    for layout in layouts:
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            layers.add((info.layer, info.datatype))
    boxes = []
    for layer, datatype in sorted(layers):
        regions = []
        for layout in layouts:
            index = layout.find_layer(layer, datatype)
            region = db.Region()
            if index is not None:
                region = db.Region(layout.top_cell().begin_shapes_rec(index))
            regions.append(region)
        for polygon in (regions[0] ^ regions[1]).each():
            box = polygon.bbox().to_dtype(first.dbu)
            boxes.append(((box.left, box.bottom, box.right, box.top), f"GDS layer {layer}/{datatype}"))
    return boxes, first.top_cell().dbbox()


def gds_instances(path, master):
    """Return the top's die box (um) and the transformations of its instances of master."""
    import klayout.db as db
    layout = db.Layout()
    layout.read(str(path))
    top = layout.top_cell()
    block = layout.cell(master)
    if block is None:
        raise ValueError(f"{path}: no cell {master}")
    transforms = [(f"the instance at ({inst.dcplx_trans.disp.x:.3f}, {inst.dcplx_trans.disp.y:.3f})", inst.dcplx_trans)
                  for inst in top.each_inst() if inst.cell_index == block.cell_index()]
    if not transforms:
        raise ValueError(f"{path}: no instance of {master} in the top cell")
    return top.dbbox(), transforms


def draws_covered(root, level):
    """Return the windows that a level's draws ran, the number of draws read and whether each read and passed."""
    folders = [root / level] + sorted(root.glob(f"drc_{level}_seed*"))
    covered = set()
    good = True
    read = 0
    for folder in folders:
        try:
            status, ran, total, indices = drc_windows.draw_of(folder)
        except (OSError, ValueError, KeyError) as error:
            print(f"eco_windows: {error}")
            good = False
            continue
        read += 1
        if status != "pass":
            print(f"eco_windows: {folder.name}: drc {status}")
            good = False
        covered |= indices
    # Only the draws that were read count, so a draw still running or left unfinished adds none
    return covered, read, good


def windows_of(box, die):
    """Return the grid places (column, row) that a box (um) touches, on the grid of a die (um)."""
    left, bottom, right, top = die
    columns = math.ceil(round((right - left) / WINDOW_UM, 6))
    rows = math.ceil(round((top - bottom) / WINDOW_UM, 6))
    width = (right - left) / columns
    height = (top - bottom) / rows
    x0, y0, x1, y1 = box
    first_column = max(0, min(columns - 1, int((x0 - left) / width)))
    last_column = max(0, min(columns - 1, int((x1 - left) / width)))
    first_row = max(0, min(rows - 1, int((y0 - bottom) / height)))
    last_row = max(0, min(rows - 1, int((y1 - bottom) / height)))
    return {(c, r) for c in range(first_column, last_column + 1) for r in range(first_row, last_row + 1)}


def main():
    parser = argparse.ArgumentParser(description="Check that the DRC draws covered every window an ECO changed.")
    parser.add_argument("start", help="the ECO's start DEF")
    parser.add_argument("final", help="the ECO's routed DEF")
    parser.add_argument("signoff", help="folder of the sign-off runs (build/signoff)")
    parser.add_argument("--level", required=True, help="sign-off configuration whose draws are counted")
    parser.add_argument("--cell-um", type=float, default=2.0,
                        help="reach of a cell from its origin, in um (the widest changed cell is narrower)")
    parser.add_argument("--gds", nargs=2, metavar=("START", "FINAL"), help="the block's start and final GDS")
    parser.add_argument("--top-gds", help="the top's GDS, whose instances of the block carry the changes")
    parser.add_argument("--master", default="noosa_slice", help="the block's cell name in the top")
    parser.add_argument("--top-level", help="sign-off configuration of the top whose draws are counted")
    arguments = parser.parse_args()
    if arguments.top_gds and not arguments.top_level:
        parser.error("--top-gds needs --top-level")

    try:
        units, die, start_cells, start_nets = read_def(arguments.start)
        final_units, final_die, final_cells, final_nets = read_def(arguments.final)
    except (OSError, ValueError, IndexError) as error:
        print(f"eco_windows: FAIL: {error}")
        return 1
    if final_units != units or final_die != die:
        print("eco_windows: FAIL: the two DEFs differ in units or die")
        return 1
    die_um = tuple(value / units for value in die)

    # Boxes in um of every change, with what changed there
    boxes = []
    reach = arguments.cell_um
    cells = nets = 0
    for name in set(start_cells) | set(final_cells):
        before = start_cells.get(name)
        after = final_cells.get(name)
        if before == after:
            continue
        cells += 1
        for entry in (before, after):
            if entry is not None:
                x, y = entry[1] / units, entry[2] / units
                boxes.append(((x - reach, y - reach, x + reach, y + reach), "cell"))
    for name in set(start_nets) | set(final_nets):
        before = start_nets.get(name, [])
        after = final_nets.get(name, [])
        if before == after:
            continue
        nets += 1
        try:
            boxes += [(box, "wire") for box in wire_boxes(before, units) + wire_boxes(after, units)]
        except ValueError as error:
            print(f"eco_windows: FAIL: net {name}: {error}")
            return 1
    print(f"eco_windows: DEF: {cells} cells and {nets} nets changed")
    failed = False
    if not boxes:
        print("eco_windows: FAIL: no change found between the two DEFs")
        failed = True

    if arguments.gds:
        try:
            gds_boxes, gds_die = gds_differences(*arguments.gds)
        except (OSError, ValueError, RuntimeError) as error:
            print(f"eco_windows: FAIL: {error}")
            return 1
        if tuple(round(v, 3) for v in (gds_die.left, gds_die.bottom, gds_die.right, gds_die.top)) != \
                tuple(round(v, 3) for v in die_um):
            print("eco_windows: FAIL: the GDS and the DEF have different dies")
            return 1
        def_places = set()
        for box, _ in boxes:
            def_places |= windows_of(box, die_um)
        gds_places = set()
        for box, _ in gds_boxes:
            gds_places |= windows_of(box, die_um)
        print(f"eco_windows: GDS: {len(gds_boxes)} differing shapes in {len(gds_places)} windows, "
              f"{len(gds_places - def_places)} of them outside the DEF's changes")
        boxes += gds_boxes

    def judge(level, changed, covered, draws, where):
        missing = sorted(set(changed) - covered)
        print(f"eco_windows: {level}: changes{where} in {len(changed)} windows; "
              f"{len(changed) - len(missing)} of them drawn by {draws} draws")
        for place in missing:
            reasons = sorted(changed[place], key=lambda reason: (reason.startswith("GDS"), reason))
            print(f"eco_windows: {level}: window column {place[0]} row {place[1]} "
                  f"({', '.join(reasons[:3])}{', ...' if len(reasons) > 3 else ''}) was changed and not drawn")
        return bool(missing)

    root = Path(arguments.signoff)
    changed = {}
    for box, reason in boxes:
        for place in windows_of(box, die_um):
            changed.setdefault(place, set()).add(reason)
    covered, draws, good = draws_covered(root, arguments.level)
    failed |= not good
    failed |= judge(arguments.level, changed, covered, draws, "")

    if arguments.top_gds:
        try:
            top_die, transforms = gds_instances(arguments.top_gds, arguments.master)
        except (OSError, ValueError, RuntimeError) as error:
            print(f"eco_windows: FAIL: {error}")
            return 1
        import klayout.db as db
        top_die_um = (top_die.left, top_die.bottom, top_die.right, top_die.top)
        top_changed = {}
        for name, transform in transforms:
            for box, reason in boxes:
                placed = transform * db.DBox(*box)
                for place in windows_of((placed.left, placed.bottom, placed.right, placed.top), top_die_um):
                    top_changed.setdefault(place, set()).add(f"{reason} of {name}")
        covered, draws, good = draws_covered(root, arguments.top_level)
        failed |= not good
        failed |= judge(arguments.top_level, top_changed, covered, draws,
                        f" in each of {len(transforms)} instances")

    if failed:
        print("eco_windows: FAIL")
        return 1
    print("eco_windows: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
