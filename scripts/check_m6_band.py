#!/usr/bin/env python3
"""Free M6 tracks over the slice"""

import argparse
import os
import re
import sys

LAYER = "M6"
FREE_SHARE = 1.0 / 3.0
SLICE_CELL = "noosa_slice"


class CheckError(Exception):
    pass


def tech_layer(path, layer):
    """Width, spacing and pitch of a routing layer, and the M6 boxes of each via, in um."""
    with open(path) as handle:
        text = handle.read()
    match = re.search(rf"^LAYER\s+{layer}\s*$(.*?)^END\s+{layer}\s*$", text, re.S | re.M)
    if not match:
        raise CheckError(f"{path}: no layer {layer}")
    body = match.group(1)
    values = {}
    for key in ("WIDTH", "SPACING", "PITCH", "DIRECTION"):
        found = re.search(rf"^\s*{key}\s+(\S+)", body, re.M)
        if not found:
            raise CheckError(f"{path}: layer {layer} has no {key}")
        values[key] = found.group(1)
    vias = {}
    for via in re.finditer(r"^VIA\s+(\S+).*?$(.*?)^END\s+\1\s*$", text, re.S | re.M):
        vias[via.group(1)] = layer_boxes(via.group(2), layer)
    return float(values["WIDTH"]), float(values["SPACING"]), float(values["PITCH"]), values["DIRECTION"], vias


def layer_boxes(body, layer):
    """RECTs of one layer in a LEF PORT, OBS or VIA body."""
    boxes = []
    current = None
    for line in body.splitlines():
        words = line.replace(";", " ").split()
        if words[:1] == ["LAYER"]:
            current = words[1]
        elif words[:1] == ["RECT"] and current == layer:
            numbers = [word for word in words[1:] if word != "MASK"]
            if numbers and re.fullmatch(r"\d+", numbers[0]) and len(numbers) == 5:
                numbers = numbers[1:]
            if len(numbers) != 4:
                raise CheckError(f"unparsed RECT: {line.strip()}")
            boxes.append(tuple(float(number) for number in numbers))
        elif words[:1] in (["POLYGON"], ["PATH"]) and current == layer:
            raise CheckError(f"a {words[0]} on {layer}: not handled")
    return boxes


def abstract_shapes(path, layer):
    """Pin and obstruction boxes of the slice's abstract on the layer, and its size."""
    with open(path) as handle:
        text = handle.read()
    match = re.search(rf"^MACRO\s+{SLICE_CELL}\s*$(.*?)^END\s+{SLICE_CELL}\s*$", text, re.S | re.M)
    if not match:
        raise CheckError(f"{path}: no macro {SLICE_CELL}")
    body = match.group(1)
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
    if not size:
        raise CheckError(f"{path}: {SLICE_CELL} has no SIZE")
    shapes = []
    for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
        shapes += [("pin " + pin.group(1), box) for box in layer_boxes(pin.group(2), layer)]
    obstruction = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.S | re.M)
    if obstruction:
        shapes += [("obstruction", box) for box in layer_boxes(obstruction.group(1), layer)]
    return (float(size.group(1)), float(size.group(2))), shapes


def def_statements(text, section):
    match = re.search(rf"^{section}\s+\d+\s*;(.*?)^END\s+{section}", text, re.S | re.M)
    return match.group(1).split(";") if match else None


def routing_shapes(statement, layer, width, vias, scale, special):
    """Boxes on the layer of one net's routing: wires, patches and via pads."""
    tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
    try:
        start = next(index for index, token in enumerate(tokens) if token in ("ROUTED", "FIXED", "COVER"))
    except StopIteration:
        return []
    shapes = []
    current = None
    wire_width = width
    last = None
    index = start
    while index < len(tokens):
        token = tokens[index]
        if token in ("ROUTED", "FIXED", "COVER", "NEW"):
            current = tokens[index + 1]
            index += 2
            wire_width = width
            if special and re.fullmatch(r"\d+", tokens[index]):
                wire_width = int(tokens[index]) / scale
                index += 1
            last = None
            continue
        if token == "+":
            keyword = tokens[index + 1]
            if keyword in ("SHAPE", "MASK", "STYLE"):
                index += 3
                continue
            if keyword in ("ROUTED", "FIXED", "COVER"):
                index += 1
                continue
            break
        if token in ("TAPER", "VIRTUAL"):
            index += 1
            continue
        if token in ("TAPERRULE", "MASK", "STYLE"):
            index += 2
            continue
        if token == "RECT":
            numbers = tokens[index + 2:index + 6]
            if tokens[index + 1] != "(" or tokens[index + 6] != ")" or last is None:
                raise CheckError(f"unparsed RECT in: {statement.strip()[:100]}")
            if current == layer:
                dx0, dy0, dx1, dy1 = (int(number) / scale for number in numbers)
                shapes.append((last[0] + dx0, last[1] + dy0, last[0] + dx1, last[1] + dy1))
            index += 7
            continue
        if token == "(":
            end = tokens.index(")", index)
            values = tokens[index + 1:end]
            index = end + 1
            if len(values) not in (2, 3) or (last is None and "*" in values[:2]):
                raise CheckError(f"unparsed point in: {statement.strip()[:100]}")
            x = last[0] if values[0] == "*" else int(values[0]) / scale
            y = last[1] if values[1] == "*" else int(values[1]) / scale
            if last is not None and current == layer:
                half = wire_width / 2
                extend = 0.0 if special else half
                x0, x1 = sorted((last[0], x))
                y0, y1 = sorted((last[1], y))
                if x0 == x1:
                    shapes.append((x0 - half, y0 - extend, x1 + half, y1 + extend))
                else:
                    shapes.append((x0 - extend, y0 - half, x1 + extend, y1 + half))
            last = (x, y)
            continue
        if last is not None and re.fullmatch(r"[A-Za-z]\w*", token):
            if token not in vias:
                if special:
                    index += 1
                    continue
                raise CheckError(f"via {token} not in the technology LEF")
            for dx0, dy0, dx1, dy1 in vias[token]:
                shapes.append((last[0] + dx0, last[1] + dy0, last[0] + dx1, last[1] + dy1))
            index += 1
            continue
        raise CheckError(f"unparsed word {token} in: {statement.strip()[:100]}")
    return shapes


def pin_shapes(statement, layer, scale):
    """Boxes of a DEF pin on the layer, placed."""
    tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
    shapes = []
    boxes = []
    for index, token in enumerate(tokens):
        if token == "LAYER" and tokens[index + 1] == layer:
            numbers = [int(word) for word in tokens[index + 2:index + 12] if re.fullmatch(r"-?\d+", word)][:4]
            if len(numbers) != 4:
                raise CheckError(f"unparsed pin shape in: {statement.strip()[:100]}")
            boxes.append(numbers)
        if token in ("PLACED", "FIXED", "FIRM", "COVER") and tokens[index + 1] == "(":
            x, y, orient = int(tokens[index + 2]), int(tokens[index + 3]), tokens[index + 5]
            if orient != "N" and boxes:
                raise CheckError(f"pin placed {orient}: only N is handled")
            shapes += [((x + x0) / scale, (y + y0) / scale, (x + x1) / scale, (y + y1) / scale)
                       for x0, y0, x1, y1 in boxes]
            boxes = []
    if boxes:
        raise CheckError(f"pin shape without a place in: {statement.strip()[:100]}")
    return shapes


def def_shapes(text, layer, width, vias, scale):
    """Wires, pins and the slice's routing blockages on the layer."""
    shapes = []
    for section, special in (("SPECIALNETS", True), ("NETS", False)):
        statements = def_statements(text, section)
        if statements is None:
            raise CheckError(f"no {section} in the DEF")
        for statement in statements:
            match = re.match(r"\s*-\s+(\S+)", statement)
            if not match:
                if statement.strip():
                    raise CheckError(f"unparsed {section} statement: {statement.strip()[:80]}")
                continue
            kind = "supply" if special else "signal"
            shapes += [(f"{kind} {match.group(1)}", box)
                       for box in routing_shapes(statement, layer, width, vias, scale, special)]
    for statement in def_statements(text, "PINS") or []:
        match = re.match(r"\s*-\s+(\S+)", statement)
        if match:
            shapes += [(f"pin {match.group(1)}", box) for box in pin_shapes(statement, layer, scale)]
    blockages = []
    for statement in def_statements(text, "BLOCKAGES") or []:
        match = re.search(rf"LAYER\s+{layer}\b.*?RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                          statement, re.S)
        if match:
            blockages.append(tuple(int(value) / scale for value in match.groups()))
    return shapes, blockages


def macro_shapes(text, lef_paths, layer, scale):
    """Pins and obstructions of the memories on the layer, placed; orientations N, FN, S and FS."""
    bodies = {}
    for path in lef_paths:
        with open(path) as handle:
            for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", handle.read(), re.S | re.M):
                bodies[match.group(1)] = match.group(2)
    shapes = []
    for statement in def_statements(text, "COMPONENTS") or []:
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)",
                          statement, re.S)
        if not match or match.group(2) not in bodies:
            continue
        name, master, x, y, orient = match.groups()
        body = bodies[master]
        size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
        width, height = float(size.group(1)), float(size.group(2))
        boxes = layer_boxes(body, layer)
        if boxes and orient not in ("N", "FN", "S", "FS"):
            raise CheckError(f"{name} placed {orient}: not handled")
        x, y = int(x) / scale, int(y) / scale
        for x0, y0, x1, y1 in boxes:
            if orient in ("FN", "S"):
                x0, x1 = width - x1, width - x0
            if orient in ("S", "FS"):
                y0, y1 = height - y1, height - y0
            shapes.append((f"macro {name}", (x + x0, y + y0, x + x1, y + y1)))
    return shapes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed slice DEF (outline and track grid)")
    parser.add_argument("--lef", help="slice abstract LEF; when it is missing the DEF's shapes are counted")
    parser.add_argument("--tech-lef", required=True, help="technology LEF")
    parser.add_argument("--macro-lef", nargs="*", default=[], help="memory LEFs, for the DEF count")
    parser.add_argument("--share", type=float, default=FREE_SHARE, help="least share of free tracks")
    args = parser.parse_args()

    try:
        width, spacing, pitch, direction, vias = tech_layer(args.tech_lef, LAYER)
        if direction != "HORIZONTAL":
            raise CheckError(f"{LAYER} runs {direction}; the count knows horizontal tracks only")
        print(f"check_m6_band: {LAYER} width {width} um, spacing {spacing} um, pitch {pitch} um", flush=True)

        # Track grid and outline of the slice
        print(f"check_m6_band: reading {args.def_file}", flush=True)
        with open(args.def_file) as handle:
            text = handle.read()
        units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
        die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
        grids = re.findall(rf"^TRACKS\s+Y\s+(-?\d+)\s+DO\s+(\d+)\s+STEP\s+(\d+)\s+LAYER\s+{LAYER}\s*;", text, re.M)
        if not units or not die or len(grids) != 1:
            raise CheckError(f"the DEF needs UNITS, DIEAREA and one TRACKS Y grid on {LAYER} ({len(grids)} found)")
        scale = float(units.group(1))
        die_x0, die_y0, die_x1, die_y1 = (int(value) / scale for value in die.groups())
        start, count, step = (int(value) for value in grids[0])
        tracks = [(start + index * step) / scale for index in range(count)]
        tracks = [y for y in tracks if die_y0 <= y <= die_y1]

        # Shapes from the abstract, or else from the layout
        if args.lef and os.path.exists(args.lef):
            source = f"abstract {args.lef}"
            (lef_width, lef_height), shapes = abstract_shapes(args.lef, LAYER)
            if abs(lef_width - (die_x1 - die_x0)) > 0.001 or abs(lef_height - (die_y1 - die_y0)) > 0.001:
                raise CheckError(f"abstract {lef_width} x {lef_height} um differs from the DEF's die")
            blockages = []
        else:
            source = f"layout {args.def_file}"
            if args.lef:
                print(f"check_m6_band: no abstract at {args.lef}; counting the DEF's wires, pins and memories")
            shapes, blockages = def_shapes(text, LAYER, width, vias, scale)
            shapes += macro_shapes(text, args.macro_lef, LAYER, scale)
        print(f"check_m6_band: {len(shapes)} {LAYER} shapes from the {source}", flush=True)
    except (CheckError, OSError, ValueError, IndexError) as error:
        print(f"check_m6_band: cannot check: {error}")
        return 2

    # A track is taken when a wire of least width on it would come nearer than the spacing to a shape
    reach = width / 2 + spacing
    kinds = {}
    taken = set()
    for kind, (x0, y0, x1, y1) in shapes:
        kind = kind.split()[0]
        for index, y in enumerate(tracks):
            if y0 - reach + 1e-6 < y < y1 + reach - 1e-6:
                if index not in taken:
                    kinds[kind] = kinds.get(kind, 0) + 1
                taken.add(index)
    free = len(tracks) - len(taken)
    print(f"check_m6_band: {len(tracks)} {LAYER} tracks over the slice, {len(taken)} taken "
          f"({', '.join(f'{count} first by {kind}' for kind, count in sorted(kinds.items())) or 'none'})")

    # Free runs of tracks from the spine edge (south in the slice's own frame)
    runs = []
    for index, y in enumerate(tracks):
        if index in taken:
            continue
        if runs and runs[-1][1] == index - 1:
            runs[-1][1] = index
        else:
            runs.append([index, index])
    widest = max(runs, key=lambda run: run[1] - run[0], default=None)
    if widest:
        print(f"check_m6_band: widest free run {widest[1] - widest[0] + 1} tracks, "
              f"y {tracks[widest[0]]:.3f} to {tracks[widest[1]]:.3f} um")
    if blockages:
        band = max((box[3] for box in blockages if box[1] <= die_y0 + 0.001), default=None)
        highest = max(box[3] for box in blockages)
        print(f"check_m6_band: the slice's own {LAYER} routing blockages ({len(blockages)}) reach up to "
              f"{highest:.3f} um; they keep its router out of the band and are not counted as shapes")
        if band is None:
            print(f"check_m6_band: note: no blockage starts at the spine edge")

    share = free / len(tracks) if tracks else 0.0
    verdict = "PASS" if tracks and share >= args.share else "FAIL"
    print(f"check_m6_band: {verdict}: {free} of {len(tracks)} {LAYER} tracks free ({100 * share:.1f}%, "
          f"at least {100 * args.share:.1f}%), from the {source}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
