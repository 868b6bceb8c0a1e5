#!/usr/bin/env python3
"""PLL keep-out check.

Reads a placed or routed DEF and the LEF files that size its cells, and counts what lies
in the PLL's halo: standard cells, signal wires and vias below M6 (other than the nets of
the PLL's own pins), and core supply straps over the PLL or its halo. The PLL's own supply
wires, which continue its M8 pins, are allowed. Exits 0 when all three counts are zero,
1 when any is not, and 2 when the check cannot run.

Usage: check_keepout.py DEF LEF... [--pll-cell noosa_pll] [--halo 10] [--core-nets VDD,VSS]
"""

import argparse
import re
import sys

LOWEST_ALLOWED = 6


class CheckError(Exception):
    pass


def read_lefs(paths):
    """Sizes, classes and supply pin shapes of the LEF macros."""
    macros = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", text, re.S | re.M):
            name, body = match.group(1), match.group(2)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+(\w+)", body)
            if not size:
                raise CheckError(f"{path}: macro {name} has no SIZE")
            pins = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
                boxes = []
                layer = None
                for line in pin.group(2).splitlines():
                    words = line.split()
                    if words[:1] == ["LAYER"]:
                        layer = words[1]
                    elif words[:1] == ["RECT"]:
                        boxes.append((layer, *map(float, words[1:5])))
                pins[pin.group(1)] = boxes
            macros[name] = {
                "size": (float(size.group(1)), float(size.group(2))),
                "class": kind.group(1) if kind else "CORE",
                "pins": pins,
            }
    return macros


def sections(text):
    """The DEF's statements by section, split at ';'."""
    found = {}
    for name in ("COMPONENTS", "SPECIALNETS", "NETS"):
        match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}", text, re.S | re.M)
        found[name] = match.group(1).split(";") if match else []
    return found


def placed_box(x, y, orient, width, height):
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlaps(a, b):
    if a[0] == a[2] and a[1] == a[3]:
        return b[0] < a[0] < b[2] and b[1] < a[1] < b[3]
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def metal_number(layer):
    match = re.fullmatch(r"M(\d+)", layer or "")
    return int(match.group(1)) if match else None


def via_lowest_metal(name):
    match = re.match(r"(?i)via(\d)", name)
    return int(match.group(1)) if match else None


def wire_shapes(statement, special, scale):
    """(layer, box) of every wire and via in a routing statement."""
    tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
    shapes = []
    index = 0
    layer = None
    width = 0.0
    last = None
    while index < len(tokens):
        token = tokens[index]
        if token in ("ROUTED", "FIXED", "COVER", "NEW", "SHIELD"):
            index += 1
            if token == "SHIELD":
                index += 1
            layer = tokens[index]
            index += 1
            width = 0.05
            if special and index < len(tokens) and re.fullmatch(r"\d+", tokens[index]):
                width = int(tokens[index]) / scale
                index += 1
            last = None
            continue
        if token == "RECT":
            numbers = []
            index += 1
            if tokens[index] != "(":
                layer = tokens[index]
                index += 1
            while len(numbers) < 4 and index < len(tokens):
                if re.fullmatch(r"-?\d+", tokens[index]):
                    numbers.append(int(tokens[index]) / scale)
                index += 1
            if len(numbers) < 4:
                raise CheckError(f"unparsed RECT in: {statement.strip()[:80]}")
            if not special and last is not None:
                numbers = [last[0] + numbers[0], last[1] + numbers[1], last[0] + numbers[2], last[1] + numbers[3]]
            shapes.append((layer, tuple(numbers)))
            continue
        if token == "(":
            values = []
            index += 1
            while tokens[index] != ")":
                values.append(tokens[index])
                index += 1
            index += 1
            if layer is None:
                continue
            if len(values) < 2 or (last is None and "*" in values[:2]):
                raise CheckError(f"unparsed point in: {statement.strip()[:80]}")
            x = last[0] if values[0] == "*" else int(values[0]) / scale
            y = last[1] if values[1] == "*" else int(values[1]) / scale
            point = (x, y)
            if last is not None and layer is not None:
                extend = 0.0 if special else width / 2
                half = width / 2
                x0, x1 = sorted((last[0], x))
                y0, y1 = sorted((last[1], y))
                if x0 == x1:
                    shapes.append((layer, (x0 - half, y0 - extend, x1 + half, y1 + extend)))
                else:
                    shapes.append((layer, (x0 - extend, y0 - half, x1 + extend, y1 + half)))
            last = point
            continue
        if last is not None and re.match(r"(?i)via", token):
            shapes.append((f"via:{token}", (last[0], last[1], last[0], last[1])))
        index += 1
    return shapes


def main():
    parser = argparse.ArgumentParser(description="PLL keep-out check")
    parser.add_argument("def_file")
    parser.add_argument("lefs", nargs="+")
    parser.add_argument("--pll-cell", default="noosa_pll")
    parser.add_argument("--halo", type=float, default=10.0)
    parser.add_argument("--core-nets", default="VDD,VSS")
    args = parser.parse_args()

    try:
        macros = read_lefs(args.lefs)
        with open(args.def_file) as handle:
            text = handle.read()
        units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
        if not units:
            raise CheckError("no UNITS in the DEF")
        scale = float(units.group(1))
        parts = sections(text)
        if not parts["COMPONENTS"]:
            raise CheckError("no COMPONENTS in the DEF")

        # Place the PLL and its halo
        cells = []
        pll = None
        for statement in parts["COMPONENTS"]:
            match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)",
                              statement, re.S)
            if not match:
                continue
            name, master, x, y, orient = match.groups()
            if master not in macros:
                raise CheckError(f"no LEF for {master} ({name})")
            width, height = macros[master]["size"]
            box = placed_box(int(x) / scale, int(y) / scale, orient, width, height)
            if master == args.pll_cell:
                if pll is not None:
                    raise CheckError(f"more than one {args.pll_cell}")
                pll = (name, box, orient)
            elif macros[master]["class"] == "CORE":
                cells.append((name, master, box))
        if pll is None:
            raise CheckError(f"no placed {args.pll_cell} in the DEF")
        pll_name, pll_box, pll_orient = pll
        if pll_orient != "N":
            raise CheckError(f"{pll_name} is placed {pll_orient}; the check knows only N")
        halo_box = (pll_box[0] - args.halo, pll_box[1] - args.halo, pll_box[2] + args.halo, pll_box[3] + args.halo)
        print(f"keepout: {pll_name} at {pll_box}, halo {halo_box}")

        # Standard cells in the halo
        in_halo = [(name, master) for name, master, box in cells if overlaps(box, halo_box)]
        print(f"keepout: {len(cells)} standard cells read, {len(in_halo)} in the halo")
        for name, master in in_halo[:10]:
            print(f"keepout:   cell {name} ({master})")

        # The PLL's own supply strips: its M8 pins, carried on at the same height
        core_nets = set(args.core_nets.split(","))
        own_strips = []
        for boxes in macros[args.pll_cell]["pins"].values():
            for layer, x0, y0, x1, y1 in boxes:
                if layer == "M8":
                    own_strips.append((pll_box[1] + y0, pll_box[1] + y1))

        # Core straps over the PLL or its halo
        straps = 0
        shapes_read = 0
        for statement in parts["SPECIALNETS"]:
            match = re.match(r"\s*-\s+(\S+)", statement)
            if not match or match.group(1) not in core_nets:
                continue
            for layer, box in wire_shapes(statement, True, scale):
                shapes_read += 1
                if not overlaps(box, halo_box):
                    continue
                if layer == "M8" and any(y0 - 1e-6 <= box[1] and box[3] <= y1 + 1e-6 for y0, y1 in own_strips):
                    continue
                straps += 1
                if straps <= 10:
                    print(f"keepout:   strap of {match.group(1)} on {layer} at {box}")
        if not shapes_read:
            raise CheckError(f"no wires of {args.core_nets} in SPECIALNETS")
        print(f"keepout: {shapes_read} supply shapes read, {straps} core straps over the PLL or its halo")

        # Signal wires and vias below M6 in the halo, but for the nets of the PLL's pins
        wires = 0
        routed = 0
        for statement in parts["NETS"]:
            match = re.match(r"\s*-\s+(\S+)", statement)
            if not match:
                continue
            own = re.search(rf"\(\s*{re.escape(pll_name)}\s+\S+\s*\)", statement) is not None
            for layer, box in wire_shapes(statement, False, scale):
                routed += 1
                if layer.startswith("via:"):
                    lowest = via_lowest_metal(layer[4:])
                    below = lowest is None or lowest + 1 < LOWEST_ALLOWED
                else:
                    number = metal_number(layer)
                    below = number is None or number < LOWEST_ALLOWED
                if overlaps(box, halo_box) and below and not own:
                    wires += 1
                    if wires <= 10:
                        print(f"keepout:   signal {match.group(1)} on {layer} at {box}")
        print(f"keepout: {routed} signal wire shapes read, {wires} below M6 in the halo")
    except (CheckError, OSError, IndexError, ValueError) as error:
        print(f"keepout: cannot check: {error}")
        return 2

    failed = bool(in_halo or straps or wires)
    print(f"keepout: {'FAIL' if failed else 'PASS'}: {len(in_halo)} cells, {wires} signal wires, {straps} straps")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
