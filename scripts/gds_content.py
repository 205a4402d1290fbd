#!/usr/bin/env python3
"""Digest of a GDS file's content, blind to time stamps and to the order of elements in a cell.

The GDS merge writes the same shapes in a varying order, so two builds of one layout can differ
byte for byte. With two files the script exits 1 unless their contents are equal.
"""
import argparse
import hashlib
import struct
import sys

BGNLIB, BGNSTR, ENDSTR, ENDEL = 0x0102, 0x0502, 0x0700, 0x1100
ELEMENTS = {0x0800, 0x0900, 0x0A00, 0x0B00, 0x0C00, 0x2D00, 0x2E00}


def records(path):
    data = open(path, "rb").read()
    at = 0
    while at + 4 <= len(data):
        length, kind = struct.unpack(">HH", data[at:at + 4])
        if length < 4:
            break
        record = data[at:at + length]
        if kind in (BGNLIB, BGNSTR):
            record = record[:4] + bytes(length - 4)
        yield kind, record
        at += length


def digest(path):
    header, cells = [], []
    cell = element = None
    for kind, record in records(path):
        if kind == BGNSTR:
            cell = [record, []]
            cells.append(cell)
        elif cell is None:
            header.append(record)
        elif kind == ENDSTR:
            cell = None
        elif kind in ELEMENTS:
            element = [record]
        elif kind == ENDEL:
            element.append(record)
            cell[1].append(b"".join(element))
            element = None
        elif element is not None:
            element.append(record)
        else:
            cell[0] += record
    if not cells:
        sys.exit(f"{path}: no cell read")
    result = hashlib.sha256(b"".join(header))
    for name, elements in sorted((name, sorted(elements)) for name, elements in cells):
        result.update(name)
        for element in elements:
            result.update(element)
    return result.hexdigest(), len(cells)


parser = argparse.ArgumentParser()
parser.add_argument("gds", nargs="+")
arguments = parser.parse_args()
digests = []
for path in arguments.gds:
    value, count = digest(path)
    digests.append(value)
    print(f"{value}  {path} ({count} cells)")
if len(digests) == 2:
    same = digests[0] == digests[1]
    print("GDS CONTENT " + ("SAME" if same else "DIFFERS"))
    sys.exit(0 if same else 1)
