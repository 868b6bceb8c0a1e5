#!/usr/bin/env python3
"""Compare two GDS layouts structure by structure"""

import argparse
import hashlib
import struct
import sys

BGNLIB = 0x01
BGNSTR = 0x05
STRNAME = 0x06
ENDSTR = 0x07
SNAME = 0x12


def records(path):
    with open(path, "rb") as stream:
        data = stream.read()
    at = 0
    while at + 4 <= len(data):
        length, kind = struct.unpack(">HB", data[at:at + 3])
        if length < 4 or at + length > len(data):
            raise ValueError(f"{path}: bad record at byte {at}")
        yield kind, data[at:at + length]
        at += length
        if kind == 0x04:
            return
    raise ValueError(f"{path}: no end of library")


def structures(path):
    """Each structure's checksum without its time stamps, and the structures it places"""
    found = {}
    name = None
    digest = None
    placed = set()
    whole = hashlib.sha256()
    for kind, record in records(path):
        # Leave out the time stamps of the library and structure headers
        if kind in (BGNLIB, BGNSTR):
            whole.update(record[:4])
            digest = hashlib.sha256() if kind == BGNSTR else None
            placed = set()
            continue
        whole.update(record)
        if digest is None:
            continue
        if kind == STRNAME:
            name = record[4:].rstrip(b"\0").decode()
        if kind == SNAME:
            placed.add(record[4:].rstrip(b"\0").decode())
        digest.update(record)
        if kind == ENDSTR:
            found[name] = (digest.hexdigest(), placed)
            digest = None
    return found, whole.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--released", required=True, help="GDS of the released top")
    parser.add_argument("--new", required=True, help="GDS of the new top")
    parser.add_argument("--block-cell", required=True, help="top structure of the changed block")
    args = parser.parse_args()

    released, released_sum = structures(args.released)
    new, new_sum = structures(args.new)
    print(f"compare: {args.released}: {len(released)} structures, sha256 without time stamps {released_sum}")
    print(f"compare: {args.new}: {len(new)} structures, sha256 without time stamps {new_sum}")
    if args.block_cell not in new:
        print(f"compare: FAIL, {args.new} has no structure {args.block_cell}")
        return 1

    # Find what the block places, and what the rest of the layout places without the block
    def reachable(starts, stop):
        seen = set()
        stack = [name for name in starts if name != stop]
        while stack:
            name = stack.pop()
            if name in seen or name not in new:
                continue
            seen.add(name)
            stack.extend(child for child in new[name][1] if child != stop)
        return seen

    placed = {child for _, children in new.values() for child in children}
    tops = [name for name in new if name not in placed]
    outside = reachable(tops, args.block_cell)
    inside = reachable([args.block_cell], None)

    # Only the block and what it alone places may differ or be new
    allowed = inside - outside
    failures = []
    changed = []
    for name in sorted(set(released) | set(new)):
        if name not in new:
            failures.append(f"{name} removed")
        elif name not in released:
            (changed if name in allowed else failures).append(f"{name} added")
        elif released[name][0] != new[name][0]:
            (changed if name in allowed else failures).append(f"{name} differs")
    same = len(set(released) & set(new)) - sum(1 for item in changed + failures if item.endswith("differs"))
    print(f"compare: {same} structures equal, {len(changed)} of the block changed: {', '.join(changed) or 'none'}")
    for failure in failures:
        print(f"compare: outside the block: {failure}")
    if failures:
        print(f"compare: FAIL, {len(failures)} structures outside {args.block_cell} changed")
        return 1
    print(f"compare: PASS, only {args.block_cell} and its own structures changed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
