#!/usr/bin/env python3
"""Pins of a block's DEF by edge and layer"""

import argparse
import re
import statistics
import sys
from collections import defaultdict

PIN = re.compile(r"^\s*-\s+(\S+)\s+\+\s+NET\s+(\S+)(.*)$")
LAYER = re.compile(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
PLACED = re.compile(r"\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


class DefError(Exception):
    pass


def read_pins(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise DefError(f"cannot read {path}: {error.strerror}")
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    section = re.search(r"^PINS\s+(\d+)\s*;(.*?)^END PINS", text, re.S | re.M)
    if not units or not die or not section:
        raise DefError(f"{path}: no UNITS, DIEAREA or PINS section")
    dbu = int(units.group(1))
    die = [int(value) for value in die.groups()]

    pins = []
    for statement in section.group(2).split(";"):
        if not statement.strip():
            continue
        head = PIN.match(statement.strip().splitlines()[0])
        layers = LAYER.findall(statement)
        placed = PLACED.search(statement)
        if not head or not layers or not placed:
            raise DefError(f"{path}: unparsed pin: {statement.strip()[:80]}")
        use = re.search(r"\+\s+USE\s+(\S+)", statement)
        pins.append({"name": head.group(1), "use": use.group(1) if use else "SIGNAL",
                     "layer": layers[0][0], "x": int(placed.group(1)), "y": int(placed.group(2)),
                     "shapes": layers})
    if len(pins) != int(section.group(1)):
        raise DefError(f"{path}: {len(pins)} pins read, {section.group(1)} declared")
    return dbu, die, pins


def edge_of(pin, die, tolerance):
    x0, y0, x1, y1 = die
    for edge, distance in (("west", pin["x"] - x0), ("east", x1 - pin["x"]),
                           ("south", pin["y"] - y0), ("north", y1 - pin["y"])):
        if distance <= tolerance:
            return edge
    return None


def group_name(name):
    """Bus index and link number folded away: link3_rx_data[7] -> link<n>_rx_data."""
    name = re.sub(r"\[\d+\]$", "", name)
    return re.sub(r"^link\d+_", "link<n>_", name)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    args = parser.parse_args()

    print(f"pin_table: reading {args.def_path}", flush=True)
    try:
        dbu, die, pins = read_pins(args.def_path)
    except DefError as error:
        print(f"pin_table: FAIL {error}")
        return 1
    print(f"pin_table: {len(pins)} pins, die {(die[2] - die[0]) / dbu:.3f} x {(die[3] - die[1]) / dbu:.3f} um",
          flush=True)

    # Sort the signal pins onto the edges; supply pins are listed apart
    groups = defaultdict(list)
    supplies = []
    for pin in pins:
        if pin["use"] in ("POWER", "GROUND"):
            supplies.append(pin)
            continue
        edge = edge_of(pin, die, tolerance=dbu)
        if edge is None:
            print(f"pin_table: FAIL {pin['name']} at ({pin['x'] / dbu:.3f}, {pin['y'] / dbu:.3f}) is on no edge")
            return 1
        groups[(edge, pin["layer"])].append(pin)

    for (edge, layer), members in sorted(groups.items()):
        along = "x" if edge in ("north", "south") else "y"
        positions = sorted(pin[along] / dbu for pin in members)
        steps = [b - a for a, b in zip(positions, positions[1:]) if b > a]
        pitch = f"pitch min {min(steps):.3f} um, median {statistics.median(steps):.3f} um" if steps else "single pin"
        print(f"{edge} {layer}: {len(members)} pins from {positions[0]:.3f} to {positions[-1]:.3f} um, {pitch}")

        # Runs of pins separated by more than 5 um
        runs = [[positions[0], positions[0], 1]]
        for position in positions[1:]:
            if position - runs[-1][1] > 5.0:
                runs.append([position, position, 0])
            runs[-1][1] = position
            runs[-1][2] += 1
        print("  runs " + ", ".join(f"{low:.3f} to {high:.3f} ({count})" for low, high, count in runs))
        names = defaultdict(int)
        links = set()
        for pin in members:
            names[group_name(pin["name"])] += 1
            link = re.match(r"link(\d+)_", pin["name"])
            if link:
                links.add(int(link.group(1)))
        if links:
            print(f"  links {', '.join(str(link) for link in sorted(links))}")
        print("  " + ", ".join(f"{name} {count}" for name, count in sorted(names.items())))

    # Supply pins carry one shape per strap end, each placed relative to the pin's origin
    for pin in supplies:
        edges = defaultdict(int)
        for layer, x0, y0, x1, y1 in pin["shapes"]:
            centre = {"x": pin["x"] + (int(x0) + int(x1)) / 2, "y": pin["y"] + (int(y0) + int(y1)) / 2}
            edges[(edge_of(centre, die, tolerance=dbu) or "inside", layer)] += 1
        shapes = ", ".join(f"{count} on {layer} at the {edge} edge" if edge != "inside"
                           else f"{count} on {layer} inside the die" for (edge, layer), count in sorted(edges.items()))
        print(f"supply {pin['name']}: {shapes}")
    print("pin_table: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
