#!/usr/bin/env python3
"""Digests of finished layouts, to show that a rebuild gives a release's databases byte for byte.

A DEF is digested as it stands. A GDS carries the time at which it was written in its library and structure headers
(BGNLIB and BGNSTR), so those twelve date words are left out of its digest, and every other byte counts.

Usage:
  tests/layout_digest.py write NAME=FILE ...     print a digest line for each file
  tests/layout_digest.py check DIGESTS NAME=FILE ...
                                                 compare each file with its line in DIGESTS; exit 1 on any difference
"""
import hashlib
import struct
import sys

DATED = {0x0102, 0x0502}     # BGNLIB and BGNSTR: record type 0x01 or 0x05, data type 0x02 (two-byte integers)


def fail(text):
    print(f"MISS  {text}")
    print("CHECK FAIL")
    sys.exit(1)


def gds_digest(path):
    digest = hashlib.sha256()
    records = dated = 0
    with open(path, "rb") as source:
        while True:
            header = source.read(4)
            if not header:
                break
            if len(header) < 4:
                fail(f"{path}: a record header is cut off")
            length, kind = struct.unpack(">HH", header)
            if length < 4:
                fail(f"{path}: a record of length {length}")
            body = source.read(length - 4)
            if len(body) != length - 4:
                fail(f"{path}: a record is cut off")
            digest.update(header)
            if kind in DATED:
                if len(body) != 24:
                    fail(f"{path}: a dated header of {len(body)} bytes, not 24")
                dated += 1
            else:
                digest.update(body)
            records += 1
            if kind == 0x0400:         # ENDLIB
                break
    if not records or not dated:
        fail(f"{path}: no GDS library header")
    return digest.hexdigest(), f"{records} records, dates left out of {dated}"


def def_digest(path):
    with open(path, "rb") as source:
        data = source.read()
    if b"DESIGN " not in data or not data.rstrip().endswith(b"END DESIGN"):
        fail(f"{path}: not a whole DEF")
    return hashlib.sha256(data).hexdigest(), f"{len(data)} bytes"


def digest(path):
    try:
        if path.endswith(".gds"):
            return gds_digest(path)
        if path.endswith(".def"):
            return def_digest(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    fail(f"{path}: neither .def nor .gds")


def pairs(arguments):
    result = []
    for argument in arguments:
        name, _, path = argument.partition("=")
        if not name or not path:
            fail(f"'{argument}' is not NAME=FILE")
        result.append((name, path))
    if not result:
        fail("no files given")
    return result


if len(sys.argv) < 3 or sys.argv[1] not in ("write", "check"):
    fail(__doc__.strip().splitlines()[-4].strip())
if sys.argv[1] == "write":
    for name, path in pairs(sys.argv[2:]):
        value, about = digest(path)
        print(f"{name} {value}  # {about}")
    sys.exit(0)

expected = {}
try:
    with open(sys.argv[2]) as source:
        for line in source:
            words = line.split("#")[0].split()
            if len(words) == 2:
                expected[words[0]] = words[1]
            elif words:
                fail(f"{sys.argv[2]}: unread line '{line.strip()}'")
except OSError as error:
    fail(f"cannot read {sys.argv[2]}: {error}")
misses = 0
for name, path in pairs(sys.argv[3:]):
    value, about = digest(path)
    if name not in expected:
        print(f"MISS  {name}: no digest in {sys.argv[2]}")
        misses += 1
    elif value != expected[name]:
        print(f"MISS  {name}: {path} differs from {sys.argv[2]} ({about})")
        misses += 1
    else:
        print(f"ok    {name}: {path} as in {sys.argv[2]} ({about})")
print(f"CHECK {'FAIL, %d misses' % misses if misses else 'PASS'}")
sys.exit(1 if misses else 0)
