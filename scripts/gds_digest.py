#!/usr/bin/env python3
"""GDS digest without write times"""

import argparse
import hashlib
import struct
import sys

BGNLIB = 0x01
ENDLIB = 0x04
BGNSTR = 0x05
DATE_BYTES = 24


class GdsError(Exception):
    pass


def digest(path):
    with open(path, "rb") as stream:
        data = bytearray(stream.read())

    # Walk the records and zero the two dates of each library and structure header
    offset = 0
    records = 0
    headers = 0
    ended = False
    while offset < len(data):
        if offset + 4 > len(data):
            raise GdsError(f"{path}: record header cut short at byte {offset}")
        length, kind = struct.unpack_from(">HB", data, offset)
        if length < 4 or length % 2:
            raise GdsError(f"{path}: record of {length} bytes at byte {offset}")
        if offset + length > len(data):
            raise GdsError(f"{path}: record at byte {offset} runs past the end")
        if kind in (BGNLIB, BGNSTR):
            if length != 4 + DATE_BYTES:
                raise GdsError(f"{path}: header record of {length} bytes at byte {offset}")
            data[offset + 4:offset + 4 + DATE_BYTES] = bytes(DATE_BYTES)
            headers += 1
        records += 1
        offset += length
        if kind == ENDLIB:
            ended = True
            break

    # Stream writers pad the last block with zeros after ENDLIB
    if not ended:
        raise GdsError(f"{path}: no ENDLIB record")
    if any(data[offset:]):
        raise GdsError(f"{path}: data after ENDLIB")
    return hashlib.sha256(bytes(data[:offset])).hexdigest(), records, headers


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds", nargs="+", help="GDS files; with two or more, all must give one digest")
    args = parser.parse_args()

    digests = []
    for path in args.gds:
        try:
            value, records, headers = digest(path)
        except (OSError, GdsError) as error:
            print(f"gds_digest: ERROR {error}")
            return 2
        print(f"gds_digest: {value}  {path} ({records} records, {headers} dates zeroed)", flush=True)
        digests.append(value)

    if len(set(digests)) > 1:
        print(f"gds_digest: FAIL the {len(digests)} files differ beyond their write times")
        return 1
    if len(digests) > 1:
        print(f"gds_digest: PASS the {len(digests)} files are equal beyond their write times")
    return 0


if __name__ == "__main__":
    sys.exit(main())
