#!/usr/bin/env python3
"""Bump feed points for the top's supplies, as the [power] table of signoff/top.toml.

Each rail's bumps stand on a 40 um array over the die, VSS shifted by half a pitch in x and y
from VDD, and every pad that lies wholly on the die is used. The M9 straps of each rail run
through the bump centres to the die edge, so each bump lands on a strap of its net, except where
the PLL's halo cuts the straps. A 16 um pad feeds its strap at three points. VDDPLL is fed at the
west edge of each of its M8 strips.
Usage: bumps.py PDN.def [CONFIG.toml]; with a configuration, its [power] table is replaced.
"""

import re
import sys

MARKER = "# Bump feed points, written by flow/top/bumps.py from the power grid's DEF"
PITCH = 40.0
PAD = 16.0
POINTS = (-PAD * 3 / 8, 0.0, PAD * 3 / 8)


def straps(text, net, layer):
    """(x0, y0, x1, y1) of each straight special wire of a net on a layer, in um."""
    scale = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    body = re.search(r"^SPECIALNETS.*?^END SPECIALNETS", text, re.S | re.M).group(0)
    found = []
    for statement in body.split(";"):
        match = re.match(r"\s*-\s+(\S+)", statement)
        if not match or match.group(1) != net:
            continue
        pattern = rf"{layer}\s+(\d+)\s+\+\s+SHAPE\s+\w+\s+\(\s*(\d+)\s+(\d+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)"
        for width, x0, y0, x1, y1 in re.findall(pattern, statement):
            x0, y0 = int(x0), int(y0)
            x1 = x0 if x1 == "*" else int(x1)
            y1 = y0 if y1 == "*" else int(y1)
            half = int(width) / 2
            if x0 == x1:
                box = (x0 - half, min(y0, y1), x0 + half, max(y0, y1))
            else:
                box = (min(x0, x1), y0 - half, max(x0, x1), y0 + half)
            found.append(tuple(value / scale for value in box))
    return found


def bump_points(m9, shift):
    points = []
    for x0, y0, x1, y1 in sorted(m9):
        x = round((x0 + x1) / 2, 3)
        y = shift + PITCH / 2
        while y < y1:
            if y - PAD / 2 >= y0 and y + PAD / 2 <= y1:
                for offset in POINTS:
                    points.append(("M9", x, round(y + offset, 3)))
            y += PITCH
    return points


def main():
    with open(sys.argv[1]) as handle:
        text = handle.read()
    vdd = bump_points(straps(text, "VDD", "M9"), 0.0)
    vss = bump_points(straps(text, "VSS", "M9"), PITCH / 2)
    pll = [("M8", 0.5, round((y0 + y1) / 2, 3)) for x0, y0, x1, y1 in straps(text, "VDDPLL", "M8")]
    if not vdd or not vss or not pll:
        sys.exit("bumps: a supply has no strap to feed")
    lines = [
        MARKER,
        f"# {len(vdd) // 3} VDD and {len(vss) // 3} VSS bumps at a {PITCH:.0f} um pitch a rail, {PAD:.0f} um pads",
        "[power]",
        'mode = "func"',
    ]
    for net, points in (("VDD", vdd), ("VSS", vss), ("VDDPLL", pll)):
        rows = ", ".join(f'["{layer}", {x}, {y}]' for layer, x, y in points)
        lines.append(f"sources.{net} = [{rows}]")
    table = "\n".join(lines) + "\n"
    if len(sys.argv) < 3:
        print(table, end="")
        return
    with open(sys.argv[2]) as handle:
        config = handle.read()
    if MARKER not in config:
        sys.exit(f"bumps: {sys.argv[2]} has no line '{MARKER}' to replace from")
    with open(sys.argv[2], "w") as handle:
        handle.write(config[:config.index(MARKER)] + table)
    print(f"bumps: [power] of {sys.argv[2]} written, {len(vdd) // 3} VDD and {len(vss) // 3} VSS bumps")


if __name__ == "__main__":
    main()
