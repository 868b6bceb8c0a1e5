#!/usr/bin/env python3
"""SLVT share check"""

import argparse
import re
import sys

LIMIT_PCT = 32.0
SLICES = 8
SLICE_CELL = "noosa_slice"
# Physical-only cells carry no logic and stay out of the count
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
STANDARD_CELL = re.compile(r"^(\w+?)_ASAP7_75t_(SL|L|R)$")


class CheckError(Exception):
    pass


def read_components(path):
    """Master and placement status of every component of a DEF."""
    components = []
    with open(path) as handle:
        inside = False
        declared = None
        statement = ""
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not inside:
                if words[:1] == ["COMPONENTS"]:
                    inside = True
                    declared = int(words[1])
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                break
            statement += " " + line.strip()
            if not statement.rstrip().endswith(";"):
                continue
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*);\s*$", statement)
            if not match:
                raise CheckError(f"{path}:{number}: unparsed component: {statement.strip()[:80]}")
            components.append((match.group(1), match.group(2), match.group(3)))
            statement = ""
        else:
            raise CheckError(f"{path}: no COMPONENTS section, or no END COMPONENTS")
    if declared != len(components):
        raise CheckError(f"{path}: COMPONENTS declares {declared}, read {len(components)}")
    return components


def count_flavours(components):
    """Cells by flavour, with physical cells and macros apart."""
    counts = {"SL": 0, "L": 0, "R": 0, "physical": 0, "physical_SL": 0, "macros": {}}
    for name, master, rest in components:
        match = STANDARD_CELL.match(master)
        if not match:
            counts["macros"][master] = counts["macros"].get(master, 0) + 1
            continue
        if master.startswith(PHYSICAL):
            counts["physical"] += 1
            if match.group(2) == "SL":
                counts["physical_SL"] += 1
            continue
        counts[match.group(2)] += 1
    return counts


def share(slvt, total):
    return 100.0 * slvt / total if total else float("nan")


def line(level, counts, copies=1):
    cells = counts["SL"] + counts["L"] + counts["R"]
    return (f"{level:<22} {copies * cells:>8} {copies * counts['SL']:>7} {copies * counts['L']:>7} "
            f"{copies * counts['R']:>5} {share(counts['SL'], cells):>7.2f}%")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--slice-def", required=True, help="slice DEF (placed or routed)")
    parser.add_argument("--top-def", required=True, help="top DEF (placed or routed)")
    parser.add_argument("--limit", type=float, default=LIMIT_PCT, help="largest SLVT share, percent")
    parser.add_argument("--slices", type=int, default=SLICES, help="slice instances the top must hold")
    args = parser.parse_args()

    try:
        print(f"check_vt_mix: reading {args.slice_def}", flush=True)
        slice_counts = count_flavours(read_components(args.slice_def))
        print(f"check_vt_mix: reading {args.top_def}", flush=True)
        top_counts = count_flavours(read_components(args.top_def))
    except (CheckError, OSError, ValueError) as error:
        print(f"check_vt_mix: cannot check: {error}")
        return 2

    copies = top_counts["macros"].get(SLICE_CELL, 0)
    misses = []
    if copies != args.slices:
        misses.append(f"the top holds {copies} {SLICE_CELL} instances, not {args.slices}")
    for level, counts in (("slice", slice_counts), ("top", top_counts)):
        if counts["SL"] + counts["L"] + counts["R"] == 0:
            misses.append(f"no standard cells read at the {level}")
    if slice_counts["macros"].get(SLICE_CELL):
        misses.append(f"the slice DEF holds {SLICE_CELL} itself: is it the top's?")

    # Share at each level and overall
    slice_cells = slice_counts["SL"] + slice_counts["L"] + slice_counts["R"]
    top_cells = top_counts["SL"] + top_counts["L"] + top_counts["R"]
    total_cells = copies * slice_cells + top_cells
    total_slvt = copies * slice_counts["SL"] + top_counts["SL"]
    shares = {
        "slice": share(slice_counts["SL"], slice_cells),
        "top": share(top_counts["SL"], top_cells),
        "overall": share(total_slvt, total_cells),
    }

    print("check_vt_mix: cells without taps, fill and decap; macros apart")
    print(f"{'level':<22} {'cells':>8} {'SLVT':>7} {'LVT':>7} {'RVT':>5} {'SLVT':>8}")
    print(line("slice (one)", slice_counts))
    print(line(f"slices ({copies} copies)", slice_counts, copies))
    print(line("top, own cells", top_counts))
    print(f"{'overall':<22} {total_cells:>8} {total_slvt:>7} {'':>7} {'':>5} {shares['overall']:>7.2f}%")
    for level, counts in (("slice", slice_counts), ("top", top_counts)):
        macros = ", ".join(f"{count} {master}" for master, count in sorted(counts["macros"].items()))
        print(f"check_vt_mix: {level} also holds {counts['physical']} taps, fill and decap "
              f"({counts['physical_SL']} SLVT) and macros: {macros or 'none'}")

    for level, value in shares.items():
        if not value <= args.limit:
            misses.append(f"SLVT share {value:.2f}% at {level} over {args.limit:.0f}%")
    for miss in misses:
        print(f"check_vt_mix: MISS {miss}")
    verdict = "FAIL" if misses else "PASS"
    print(f"check_vt_mix: {verdict}: SLVT slice {shares['slice']:.2f}%, top {shares['top']:.2f}%, "
          f"overall {shares['overall']:.2f}% (limit {args.limit:.0f}%)")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
