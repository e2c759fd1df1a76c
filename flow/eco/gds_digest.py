#!/usr/bin/env python3
import hashlib
import struct
import sys

# SHA-256 of a GDS stream with the dates of its library and structures
# zeroed, since the writer stamps the time of each run into them.
DATED = {0x0102, 0x0502}

path = sys.argv[1]
digest = hashlib.sha256()
with open(path, "rb") as handle:
    data = handle.read()
offset = 0
records = 0
while offset < len(data):
    if offset + 4 > len(data):
        sys.exit(f"gds_digest: {path} ends inside a record header at byte {offset}")
    length, kind = struct.unpack_from(">HH", data, offset)
    if length < 4 or offset + length > len(data):
        sys.exit(f"gds_digest: {path} has a record of length {length} at byte {offset}")
    record = data[offset:offset + length]
    if kind in DATED:
        record = record[:4] + bytes(length - 4)
    digest.update(record)
    offset += length
    records += 1
    if kind == 0x0400:
        break
if records == 0 or kind != 0x0400:
    sys.exit(f"gds_digest: {path} has no end of library")
print(f"{digest.hexdigest()}  {path.rsplit('/', 1)[-1]}")
