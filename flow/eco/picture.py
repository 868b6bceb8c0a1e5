#!/usr/bin/env python3
"""ECO slice picture: the cells that the ECO added and removed over the released slice"""

import argparse
import re
import subprocess
import tempfile

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")


def components(path):
    """Name, master and lower left corner of every placed component, and the die"""
    found = {}
    die = None
    with open(path) as stream:
        for line in stream:
            if line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = numbers[2], numbers[3]
            match = COMPONENT.match(line)
            if match:
                name, master, x, y = match.groups()
                found[name] = (master, int(x), int(y))
    return found, die


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--released", required=True, help="DEF of the released slice")
    parser.add_argument("--eco", required=True, help="DEF of the ECO slice")
    parser.add_argument("--png", required=True)
    parser.add_argument("--scale", type=float, default=0.008, help="pixels per DEF unit")
    args = parser.parse_args()

    released, die = components(args.released)
    eco, _ = components(args.eco)
    added = [name for name in eco if name not in released and "FILLER" not in name]
    removed = [name for name in released if name not in eco and not name.startswith("FILLER")]
    print(f"picture: {len(added)} cells added, {len(removed)} removed, die {die[0]} x {die[1]}")

    # Paint a raster in DEF units scaled to pixels, y up
    width, height = int(die[0] * args.scale), int(die[1] * args.scale)
    pixels = bytearray(b"\xff" * (width * height * 3))
    colours = {"cell": (215, 215, 215), "memory": (120, 120, 120), "removed": (30, 60, 230),
               "added": (230, 20, 20)}

    def paint(x, y, w, h, colour, outline=False):
        x0, x1 = int(x * args.scale), max(int((x + w) * args.scale), int(x * args.scale) + 2)
        y0, y1 = int(y * args.scale), max(int((y + h) * args.scale), int(y * args.scale) + 2)
        for row in range(max(y0, 0), min(y1, height)):
            for column in range(max(x0, 0), min(x1, width)):
                if outline and x0 + 1 < column < x1 - 2 and y0 + 1 < row < y1 - 2:
                    continue
                at = ((height - 1 - row) * width + column) * 3
                pixels[at:at + 3] = bytes(colours[colour])

    # Memories as outlines, other cells as small grey marks, then the ECO's cells on top
    for name, (master, x, y) in eco.items():
        if master.startswith("fakeram"):
            w, h = (16720, 42000) if "256x64" in master else (8360, 42000)
            paint(x, y, w, h, "memory", outline=True)
        elif not master.startswith(("FILLER", "TAPCELL")):
            paint(x, y, 200, 270, "cell")
    for name in removed:
        _, x, y = released[name]
        paint(x, y, 500, 500, "removed")
    for name in added:
        _, x, y = eco[name]
        paint(x, y, 500, 500, "added")

    # Write a portable pixmap and let ImageMagick turn it into a PNG
    with tempfile.NamedTemporaryFile(suffix=".ppm") as raster:
        raster.write(f"P6 {width} {height} 255\n".encode() + bytes(pixels))
        raster.flush()
        subprocess.run(["convert", raster.name, args.png], check=True)
    print(f"picture: wrote {args.png}")


if __name__ == "__main__":
    main()
