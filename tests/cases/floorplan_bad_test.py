#!/usr/bin/env python3
"""The floorplan check fails on a bad slice DEF"""

import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
BAD_DEF = os.path.join(ROOT, "tests", "cases", "floorplan_bad.def")

# Each flaw drawn into the bad DEF, and the words of the miss that it must cause
EXPECTED = [
    ("west bank drawn unmirrored", "MISS u_qm.g_pair[0].u_bank_first.u_ram orientation N"),
    ("east bank off the edge", "MISS u_qm.g_pair[1].u_bank_first.u_ram (fakeram_256x64) stands on the east edge"),
    ("link pin on the spine edge", "MISS link pins on the outer (north) edge: not rx_valid"),
    ("crossbar pin on the outer edge", "MISS spine pins on the spine (south) edge: not xo_valid"),
    ("clock pin off the middle", "MISS clk"),
    ("supply strap on M7", "MISS no supply wire above M6"),
    ("signal wire on M7", "MISS no signal wire above M6: xo_valid"),
    ("band blockage short of 40% and over a strap", "MISS M6 band"),
    ("plain flop left", "MISS every flop is a scan flop"),
    ("chain 1 empty", "MISS scan chain 1"),
    ("utilization far from 50%", "MISS utilization"),
    ("memories outside the rows of a narrow core", "MISS u_qm.g_pair[0].u_link.u_ram lies inside the core"),
]


def test_bad_def_fails():
    print(f"floorplan_bad_test: checking {BAD_DEF}", flush=True)
    result = subprocess.run([sys.executable, os.path.join(ROOT, "scripts", "check_floorplan.py"),
                             "--def", BAD_DEF, "--flow", os.path.join(ROOT, "flow", "slice")],
                            capture_output=True, text=True)
    print(result.stdout, flush=True)
    assert result.returncode == 1, f"exit {result.returncode}, expected 1"
    for flaw, words in EXPECTED:
        print(f"floorplan_bad_test: {flaw}: {'seen' if words in result.stdout else 'NOT SEEN'}", flush=True)
        assert words in result.stdout, f"{flaw}: no line with '{words}'"


if __name__ == "__main__":
    try:
        test_bad_def_fails()
    except AssertionError as error:
        print(f"floorplan_bad_test: {error}")
        print("0 passed, 1 failed")
        sys.exit(1)
    print("1 passed, 0 failed")
