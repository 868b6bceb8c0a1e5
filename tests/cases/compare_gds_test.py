#!/usr/bin/env python3
"""The GDS comparison passes a changed block and fails any other change"""

import os
import struct
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
SCRIPT = os.path.join(ROOT, "scripts", "compare_gds.py")


def record(kind, data_type, payload=b""):
    return struct.pack(">HBB", 4 + len(payload), kind, data_type) + payload


def name(text):
    data = text.encode()
    return data + b"\0" * (len(data) % 2)


def structure(cell, shift=0, places=()):
    dates = struct.pack(">12h", *([2026, 12, 22, 3, 0, 0] * 2))
    square = [0, 0, 100 + shift, 0, 100 + shift, 100, 0, 100, 0, 0]
    body = [record(0x05, 0x02, dates), record(0x06, 0x06, name(cell)),
            record(0x08, 0x00), record(0x0D, 0x02, struct.pack(">h", 1)),
            record(0x0E, 0x02, struct.pack(">h", 0)), record(0x10, 0x03, struct.pack(">10i", *square)),
            record(0x11, 0x00)]
    for placed in places:
        body += [record(0x0A, 0x00), record(0x12, 0x06, name(placed)),
                 record(0x10, 0x03, struct.pack(">2i", 0, 0)), record(0x11, 0x00)]
    return b"".join(body + [record(0x07, 0x00)])


def library(path, top_shift=0, block_shift=0, cell_shift=0):
    dates = struct.pack(">12h", *([2026, 12, 22, 3, 0, 0] * 2))
    data = b"".join([
        record(0x00, 0x02, struct.pack(">h", 600)), record(0x01, 0x02, dates),
        record(0x02, 0x06, name("TESTLIB")),
        record(0x03, 0x05, bytes.fromhex("3e4189374bc6a7f0") + bytes.fromhex("3944b82fa09b5a54")),
        structure("CELL", cell_shift), structure("BLOCK", block_shift, ["CELL"]),
        structure("TOP", top_shift, ["BLOCK", "CELL"]), record(0x04, 0x00)])
    with open(path, "wb") as stream:
        stream.write(data)


def run(folder, new):
    command = [sys.executable, SCRIPT, "--released", os.path.join(folder, "released.gds"),
               "--new", os.path.join(folder, new), "--block-cell", "BLOCK"]
    result = subprocess.run(command, capture_output=True, text=True)
    print("".join("  | " + line + "\n" for line in result.stdout.splitlines()), end="", flush=True)
    return result.returncode


def main():
    failures = 0
    with tempfile.TemporaryDirectory() as folder:
        library(os.path.join(folder, "released.gds"))
        library(os.path.join(folder, "block_changed.gds"), block_shift=1)
        library(os.path.join(folder, "top_changed.gds"), top_shift=1)
        library(os.path.join(folder, "cell_changed.gds"), cell_shift=1)

        # A changed block passes; a moved top shape or a changed cell that the top places fails
        for new, expected in (("block_changed.gds", 0), ("top_changed.gds", 1), ("cell_changed.gds", 1)):
            print(f"compare_gds_test: {new}, expecting exit {expected}", flush=True)
            status = run(folder, new)
            if status != expected:
                print(f"compare_gds_test: FAIL, {new} gave exit {status}")
                failures += 1
    if failures:
        return 1
    print("compare_gds_test: PASS, the comparison failed on both planted changes outside the block")
    return 0


if __name__ == "__main__":
    sys.exit(main())
