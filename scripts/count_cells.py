#!/usr/bin/env python3
"""Placed cells of the slice, the top and the whole core"""

import argparse
import re
import sys

# Masters that are not logic: taps and fill, then the hard macros
TAP = re.compile(r"TAPCELL")
FILL = re.compile(r"FILLER|DECAP")
MEMORY = re.compile(r"fakeram")
PLL = re.compile(r"noosa_pll")


class DefError(Exception):
    pass


def read_components(path, slice_master):
    """Count a DEF's components by kind; raise DefError on anything unexpected."""
    counts = {"cells": 0, "taps": 0, "fill": 0, "memories": 0, "pll": 0, "slices": 0}
    design = None
    declared = None
    seen = 0
    try:
        handle = open(path)
    except OSError as error:
        raise DefError(f"cannot read {path}: {error.strerror}")
    with handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if declared is None:
                if words[0] == "DESIGN" and len(words) >= 2:
                    design = words[1]
                elif words[0] == "COMPONENTS":
                    if len(words) != 3 or not words[1].isdigit() or words[2] != ";":
                        raise DefError(f"{path}:{number}: unparsed COMPONENTS line: {line.strip()}")
                    declared = int(words[1])
                    print(f"count_cells: {path}: design {design}, {declared} components declared", flush=True)
                continue
            if words[0] == "END":
                if words[1:] != ["COMPONENTS"]:
                    raise DefError(f"{path}:{number}: unexpected {line.strip()} inside COMPONENTS")
                break
            if words[0] != "-":
                continue
            if len(words) < 3:
                raise DefError(f"{path}:{number}: unparsed component line: {line.strip()}")
            master = words[2]
            if master == slice_master:
                counts["slices"] += 1
            elif TAP.search(master):
                counts["taps"] += 1
            elif FILL.search(master):
                counts["fill"] += 1
            elif MEMORY.search(master):
                counts["memories"] += 1
            elif PLL.search(master):
                counts["pll"] += 1
            else:
                counts["cells"] += 1
            seen += 1
            if seen % 500000 == 0:
                print(f"count_cells: {path}: {seen} components read", flush=True)
        else:
            if declared is None:
                raise DefError(f"{path}: no COMPONENTS section")
            raise DefError(f"{path}: ends inside COMPONENTS after {seen} of {declared} components")
    if design is None:
        raise DefError(f"{path}: no DESIGN line")
    if seen != declared:
        raise DefError(f"{path}: {seen} components listed, {declared} declared")
    print(f"count_cells: {path}: {seen} components read", flush=True)
    return design, counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--slice-def", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--slices", type=int, default=8, help="slice instances the top must hold")
    args = parser.parse_args()

    try:
        slice_design, slice_counts = read_components(args.slice_def, None)
        top_design, top_counts = read_components(args.top_def, slice_design)
    except DefError as error:
        print(f"count_cells: FAIL {error}")
        return 1

    # The top must hold the expected slices, and the slice no macro of its own kind
    if top_counts["slices"] != args.slices:
        print(f"count_cells: FAIL {top_design} holds {top_counts['slices']} instances of {slice_design},"
              f" not {args.slices}")
        return 1
    if slice_counts["cells"] == 0 or top_counts["cells"] == 0:
        print("count_cells: FAIL a level has no standard cells")
        return 1

    # Whole core: every slice instance carries the slice's own placement
    slices = top_counts["slices"]
    core = {kind: top_counts[kind] + slices * slice_counts[kind]
            for kind in ("cells", "taps", "fill", "memories", "pll")}
    rows = [(f"{slice_design} (one slice)", slice_counts),
            (f"{top_design} (top level, slices as macros)", top_counts),
            (f"core ({slices} slices and the top)", core)]
    print(f"{'level':44} {'cells':>9} {'taps':>7} {'fill':>9} {'memories':>9} {'pll':>4}")
    for name, counts in rows:
        print(f"{name:44} {counts['cells']:>9,} {counts['taps']:>7,} {counts['fill']:>9,}"
              f" {counts['memories']:>9} {counts['pll']:>4}")
    print("count_cells: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
