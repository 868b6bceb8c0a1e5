#!/usr/bin/env python3
"""The pin table fails on a pin that is on no edge"""

import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
BAD_DEF = os.path.join(ROOT, "tests", "cases", "pin_table_off_edge.def")


def test_off_edge_pin_fails():
    print(f"pin_table_bad_test: checking {BAD_DEF}", flush=True)
    result = subprocess.run([sys.executable, os.path.join(ROOT, "scripts", "pin_table.py"), "--def", BAD_DEF],
                            capture_output=True, text=True)
    print(result.stdout, end="", flush=True)
    assert result.returncode == 1, f"exit {result.returncode}, expected 1"
    assert "pin_table: FAIL link0_up" in result.stdout, "no failure naming link0_up"
    print("pin_table_bad_test: link0_up in the middle of the die: failed as it must", flush=True)


if __name__ == "__main__":
    try:
        test_off_edge_pin_fails()
    except AssertionError as error:
        print(f"pin_table_bad_test: {error}")
        print("0 passed, 1 failed")
        sys.exit(1)
    print("1 passed, 0 failed")
