#!/usr/bin/env python3
"""The cell count fails on a missing or cut-off DEF"""

import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
CASES = os.path.join(ROOT, "tests", "cases")
SLICE_DEF = os.path.join(CASES, "count_cells_slice.def")

# Each bad top DEF, with its slice count, and the words of the failure it must cause
EXPECTED = [
    ("top DEF cut off inside COMPONENTS", os.path.join(CASES, "count_cells_truncated.def"), 1,
     "ends inside COMPONENTS after 3 of 4 components"),
    ("top DEF missing", os.path.join(CASES, "count_cells_missing.def"), 1, "cannot read"),
]


def count(top_def, slices):
    result = subprocess.run([sys.executable, os.path.join(ROOT, "scripts", "count_cells.py"),
                             "--slice-def", SLICE_DEF, "--top-def", top_def, "--slices", str(slices)],
                            capture_output=True, text=True)
    print(result.stdout, end="", flush=True)
    return result


def test_bad_defs_fail():
    for flaw, top_def, slices, words in EXPECTED:
        print(f"count_cells_bad_test: {flaw}", flush=True)
        result = count(top_def, slices)
        assert result.returncode == 1, f"{flaw}: exit {result.returncode}, expected 1"
        assert "count_cells: FAIL" in result.stdout and words in result.stdout, f"{flaw}: no failure with '{words}'"
        print(f"count_cells_bad_test: {flaw}: failed as it must", flush=True)


if __name__ == "__main__":
    try:
        test_bad_defs_fail()
    except AssertionError as error:
        print(f"count_cells_bad_test: {error}")
        print("0 passed, 1 failed")
        sys.exit(1)
    print("1 passed, 0 failed")
