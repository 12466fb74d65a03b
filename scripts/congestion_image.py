#!/usr/bin/env python3
"""Congestion map picture and summary from the global router's grid.

Reads the CSV that flow/global_route.tcl writes (x_um, y_um and the usage of each
routing layer in percent of capacity, one row per global-routing cell) and writes:
- a PNG, one pixel per cell, north up: grey below 50 %, then yellow to red up to 100 %,
  magenta over capacity (worst layer of the cell);
- a summary on standard output: cells, and per layer the cells over 90 % and over 100 %.
A file without rows, a row that does not parse, or no layer column is an error (exit 1).
Python standard library only.

usage: congestion_image.py CONGESTION_CSV OUT_PNG
"""
import csv
import struct
import sys
import zlib


def fail(message):
    sys.stderr.write(f"congestion_image: {message}\n")
    sys.exit(1)


def colour(percent):
    if percent > 100:
        return (255, 0, 255)
    if percent < 50:
        level = 40 + int(percent * 2)
        return (level, level, level)
    # 50 % yellow to 100 % red
    share = (percent - 50) / 50.0
    return (255, int(255 * (1 - share)), 0)


def write_png(path, width, height, rows):
    raw = b"".join(b"\x00" + bytes(v for pixel in row for v in pixel) for row in rows)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    if len(sys.argv) != 3:
        fail("usage: congestion_image.py CONGESTION_CSV OUT_PNG")
    with open(sys.argv[1]) as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if not header or header[:2] != ["x_um", "y_um"] or len(header) < 3:
            fail("the header is not x_um,y_um,LAYER...")
        layers = header[2:]
        cells = []
        for number, row in enumerate(reader, start=2):
            try:
                x, y = float(row[0]), float(row[1])
                usage = [int(value) for value in row[2:]]
            except (ValueError, IndexError):
                fail(f"line {number} does not parse: {row}")
            if len(usage) != len(layers):
                fail(f"line {number} has {len(usage)} layers, the header {len(layers)}")
            cells.append((x, y, usage))
    if not cells:
        fail("no cells")

    xs = sorted({cell[0] for cell in cells})
    ys = sorted({cell[1] for cell in cells})
    column = {x: i for i, x in enumerate(xs)}
    line = {y: len(ys) - 1 - j for j, y in enumerate(ys)}
    rows = [[(0, 0, 0)] * len(xs) for _ in ys]
    for x, y, usage in cells:
        rows[line[y]][column[x]] = colour(max(usage))
    write_png(sys.argv[2], len(xs), len(ys), rows)

    print(f"global-routing cells: {len(cells)} ({len(xs)} x {len(ys)})")
    for index, layer in enumerate(layers):
        values = [cell[2][index] for cell in cells]
        print(f"{layer}: peak {max(values)} %, cells over 90 %: {sum(v > 90 for v in values)}, "
              f"over 100 %: {sum(v > 100 for v in values)}")


if __name__ == "__main__":
    main()
