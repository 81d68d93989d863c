#!/usr/bin/env python3
# ============================================================================
# gds_digest.py
# SHA-256 of release files, GDS also without timestamps
# ============================================================================

import argparse
import hashlib
import struct
import sys

# Record types whose payload is a pair of creation and access times
TIMESTAMPED = {0x0102: "BGNLIB", 0x0502: "BGNSTR"}


def plain_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# The stream writer stamps the library and every structure with the time of
# the run, so two builds of one layout differ there alone. This digest
# hashes every record with those twelve time fields set to zero.
def layout_digest(path):
    digest = hashlib.sha256()
    stamped = 0
    with open(path, "rb") as source:
        data = source.read()
    position = 0
    while position < len(data):
        if position + 4 > len(data):
            raise SystemExit(f"gds_digest: {path}: record header cut at byte {position}")
        length, kind = struct.unpack(">HH", data[position:position + 4])
        if length < 4 or position + length > len(data):
            if length == 0 and not data[position:].strip(b"\0"):
                break
            raise SystemExit(f"gds_digest: {path}: bad record length {length} at byte {position}")
        record = data[position:position + length]
        if kind in TIMESTAMPED:
            if length != 28:
                raise SystemExit(f"gds_digest: {path}: {TIMESTAMPED[kind]} of {length} bytes at byte {position}")
            record = record[:4] + bytes(24)
            stamped += 1
        digest.update(record)
        position += length
        if kind == 0x0400:
            break
    if stamped == 0:
        raise SystemExit(f"gds_digest: {path}: no BGNLIB or BGNSTR record")
    return digest.hexdigest(), stamped


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("files", nargs="+")
    arguments = parser.parse_args()
    for path in arguments.files:
        line = f"{plain_digest(path)}  {path}"
        if path.endswith(".gds"):
            layout, stamped = layout_digest(path)
            line += f"\n{layout}  {path} (layout only, {stamped} time stamps zeroed)"
        print(line)
    return 0


if __name__ == "__main__":
    sys.exit(main())
