#!/usr/bin/env python3
"""Write a small two-structure GDS for the base check's cases, good or with one fault."""

import argparse
import struct
from pathlib import Path

FAULTS = ["none", "moved_shape", "lost_layer", "added_layer", "moved_reference", "cut_off"]


def record(kind, datatype, payload=b""):
    return struct.pack(">HBB", 4 + len(payload), kind, datatype) + payload


def shorts(*values):
    return struct.pack(f">{len(values)}h", *values)


def longs(*values):
    return struct.pack(f">{len(values)}i", *values)


def text(value):
    data = value.encode()
    return data + b"\0" * (len(data) % 2)


def real8(value):
    # GDS excess-64 base-16 real
    if value == 0:
        return bytes(8)
    exponent = 64
    mantissa = abs(value)
    while mantissa >= 1:
        mantissa /= 16
        exponent += 1
    while mantissa < 1 / 16:
        mantissa *= 16
        exponent -= 1
    sign = 0x80 if value < 0 else 0
    return bytes([sign | exponent]) + int(mantissa * (1 << 56)).to_bytes(7, "big")


def boundary(layer, datatype, x0, y0, x1, y1):
    return (record(0x08, 0x00) + record(0x0D, 0x02, shorts(layer)) + record(0x0E, 0x02, shorts(datatype))
            + record(0x10, 0x03, longs(x0, y0, x1, y0, x1, y1, x0, y1, x0, y0)) + record(0x11, 0x00))


def label(layer, texttype, x, y, value):
    return (record(0x0C, 0x00) + record(0x0D, 0x02, shorts(layer)) + record(0x16, 0x02, shorts(texttype))
            + record(0x10, 0x03, longs(x, y)) + record(0x19, 0x06, text(value)) + record(0x11, 0x00))


def reference(name, x, y):
    return record(0x0A, 0x00) + record(0x12, 0x06, text(name)) + record(0x10, 0x03, longs(x, y)) + record(0x11, 0x00)


def build(date, fault):
    stamp = shorts(*date, *date)

    # one cell: a Metal1 rail and a Metal2 pin with its label
    cell = [boundary(8, 0, 0, 0, 2000, 200), boundary(10, 0, 400, 0, 600, 1800), label(10, 25, 500, 900, "A")]
    if fault == "lost_layer":
        cell = cell[:1]

    # the top: two instances, a Metal2 strap and a TopMetal1 pad
    strap = (1000, 0, 1200, 6000) if fault != "moved_shape" else (1000, 0, 1200, 6010)
    top = [reference("cell", 0, 0), reference("cell", 0, 4000 if fault != "moved_reference" else 4200),
           boundary(10, 0, *strap), boundary(126, 0, 0, 7000, 3000, 9000)]
    if fault == "added_layer":
        top.append(boundary(30, 0, 0, 0, 100, 100))

    stream = record(0x00, 0x02, shorts(600)) + record(0x01, 0x02, stamp) + record(0x02, 0x06, text("base"))
    stream += record(0x03, 0x05, real8(0.001) + real8(1e-9))
    for name, elements in (("cell", cell), ("top", top)):
        stream += record(0x05, 0x02, stamp) + record(0x06, 0x06, text(name))
        stream += b"".join(elements) + record(0x07, 0x00)
    stream += record(0x04, 0x00)
    if fault == "cut_off":
        stream = stream[:len(stream) // 2]
    return stream


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--output", required=True)
    parser.add_argument("--fault", choices=FAULTS, default="none")
    parser.add_argument("--date", default="2000,1,1,0,0,0", help="year,month,day,hour,minute,second")
    args = parser.parse_args()
    date = [int(part) for part in args.date.split(",")]
    Path(args.output).write_bytes(build(date, args.fault))


if __name__ == "__main__":
    main()
