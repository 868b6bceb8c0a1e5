#!/usr/bin/env python3
"""The GDS digest ignores write times and nothing else"""

import os
import struct
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
SCRIPT = os.path.join(ROOT, "scripts", "gds_digest.py")


def record(kind, data_type, payload=b""):
    return struct.pack(">HBB", 4 + len(payload), kind, data_type) + payload


def library(written, shift=0):
    dates = struct.pack(">12h", *(written * 2))
    square = [0, 0, 100, 0, 100, 100, 0, 100, 0, 0]
    square = [value + shift if index == 2 else value for index, value in enumerate(square)]
    return b"".join([
        record(0x00, 0x02, struct.pack(">h", 600)),
        record(0x01, 0x02, dates),
        record(0x02, 0x06, b"TESTLIB\0"),
        record(0x03, 0x05, bytes.fromhex("3e4189374bc6a7f0") + bytes.fromhex("3944b82fa09b5a54")),
        record(0x05, 0x02, dates),
        record(0x06, 0x06, b"CELL"),
        record(0x08, 0x00),
        record(0x0D, 0x02, struct.pack(">h", 1)),
        record(0x0E, 0x02, struct.pack(">h", 0)),
        record(0x10, 0x03, struct.pack(">10i", *square)),
        record(0x11, 0x00),
        record(0x07, 0x00),
        record(0x04, 0x00),
    ])


def move_first_boundary(source, target):
    with open(source, "rb") as stream:
        data = bytearray(stream.read())

    # Shift the first XY record of a BOUNDARY by one unit in x, closing point included
    offset = 0
    in_boundary = False
    while offset + 4 <= len(data):
        length, kind = struct.unpack_from(">HB", data, offset)
        if length < 4:
            break
        if kind == 0x08:
            in_boundary = True
        elif kind == 0x10 and in_boundary:
            for point in range(offset + 4, offset + length, 8):
                struct.pack_into(">i", data, point, struct.unpack_from(">i", data, point)[0] + 1)
            with open(target, "wb") as stream:
                stream.write(data)
            return
        offset += length
    raise SystemExit(f"gds_digest_test: no BOUNDARY in {source}")


def run(*paths):
    result = subprocess.run([sys.executable, SCRIPT, *paths], capture_output=True, text=True)
    print("".join("  | " + line + "\n" for line in result.stdout.splitlines()), end="", flush=True)
    return result.returncode


def main():
    with tempfile.TemporaryDirectory() as folder:
        cases = {
            "base": library((2026, 12, 21, 10, 0, 0)),
            "rewritten": library((2026, 12, 22, 11, 30, 5)),
            "moved": library((2026, 12, 21, 10, 0, 0), shift=1),
            "cut": library((2026, 12, 21, 10, 0, 0))[:-4],
        }
        paths = {}
        for name, data in cases.items():
            paths[name] = os.path.join(folder, name + ".gds")
            with open(paths[name], "wb") as stream:
                stream.write(data)

        # Each case and the exit code it must give
        expected = [
            ("same shapes written at another time", ("base", "rewritten"), 0),
            ("one corner of the square moved by one unit", ("base", "moved"), 1),
            ("file cut before ENDLIB", ("cut",), 2),
        ]
        failures = 0
        for label, names, code in expected:
            print(f"gds_digest_test: {label}", flush=True)
            got = run(*(paths[name] for name in names))
            if got != code:
                print(f"gds_digest_test: MISS {label}: exit {got}, expected {code}")
                failures += 1

        # A layout of the project, when one is named, with one shape moved
        if len(sys.argv) > 1:
            layout = sys.argv[1]
            moved = os.path.join(folder, "layout_moved.gds")
            print(f"gds_digest_test: {layout} against a copy with its first boundary moved by one unit", flush=True)
            move_first_boundary(layout, moved)
            expected.append(("layout with one shape moved", (layout, moved), 1))
            got = run(layout, moved)
            if got != 1:
                print(f"gds_digest_test: MISS layout with one shape moved: exit {got}, expected 1")
                failures += 1

    if failures:
        print(f"gds_digest_test: FAIL, {failures} of {len(expected)} cases")
        return 1
    print(f"gds_digest_test: PASS, {len(expected)} cases")
    return 0


if __name__ == "__main__":
    sys.exit(main())
