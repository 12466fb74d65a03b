#!/usr/bin/env python3
"""Congestion map picture and totals from scripts/congestion_map.tcl's CSV (Design review, R9).

The CSV has x_um, y_um and, per signal layer, LAYER_usage and LAYER_capacity in tracks (routed
usage and the tracks left for routing), one row per global-routing cell. The PNG has two
pixels per cell, north up, coloured by the cell's usage over all layers, as the router's total
row counts it: grey below 50 %, yellow to red up to 100 %, magenta where a layer is over
capacity, dark blue where no layer has a track left (macros).
With --router-log, the per-layer totals of the map are held to the last "Final congestion
report" of that global-route log, and a layer more than 1 point apart fails (exit 1). A file
without rows, a row that does not parse, or a log without that report also fails.

usage: congestion_image.py CONGESTION_CSV OUT_PNG [--router-log LOG]
"""
import argparse
import csv
import re
import struct
import sys
import zlib

# Points by which a layer's map total may differ from the router's, since the map reads the
# final database and the router's report is its first full route, before repair reroutes nets.
TOLERANCE_POINTS = 1.0
SCALE = 2


def fail(message):
    sys.stderr.write(f"congestion_image: {message}\n")
    sys.exit(1)


def colour(percent):
    if percent is None:
        return (20, 30, 90)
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


def read_map(path):
    with open(path) as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        names = header[2:] if header else []
        layers = [name[: -len("_usage")] for name in names[0::2]]
        if (not header or header[:2] != ["x_um", "y_um"] or not layers or len(names) != 2 * len(layers)
                or names != [f"{layer}_{kind}" for layer in layers for kind in ("usage", "capacity")]):
            fail("the header is not x_um,y_um,LAYER_usage,LAYER_capacity,...")
        cells = []
        for number, row in enumerate(reader, start=2):
            try:
                x, y = float(row[0]), float(row[1])
                values = [int(value) for value in row[2:]]
            except (ValueError, IndexError):
                fail(f"line {number} does not parse: {row}")
            if len(values) != len(names):
                fail(f"line {number} has {len(values)} values, the header {len(names)}")
            if min(values) < 0:
                fail(f"line {number} has a negative value: {row}")
            cells.append((x, y, list(zip(values[0::2], values[1::2]))))
    if not cells:
        fail("no cells")
    return layers, cells


def router_totals(path):
    """Usage in percent per layer from the last final congestion report of the log."""
    with open(path) as handle:
        text = handle.read()
    start = text.rfind("Final congestion report:")
    if start < 0:
        fail(f"{path} has no final congestion report")
    totals = {}
    for line in text[start:].splitlines()[3:]:
        if line.startswith("----"):
            break
        match = re.match(r"(\S+)\s+(\d+)\s+(\d+)\s+([\d.]+)%", line)
        if not match:
            fail(f"{path}: congestion report line does not parse: {line}")
        totals[match.group(1)] = float(match.group(4))
    if not totals:
        fail(f"{path}: the congestion report has no layer lines")
    return totals


def main():
    parser = argparse.ArgumentParser(description="Congestion map picture and totals")
    parser.add_argument("csv_file")
    parser.add_argument("png_file")
    parser.add_argument("--router-log")
    arguments = parser.parse_args()
    layers, cells = read_map(arguments.csv_file)

    # picture
    xs = sorted({cell[0] for cell in cells})
    ys = sorted({cell[1] for cell in cells})
    column = {x: i for i, x in enumerate(xs)}
    line = {y: len(ys) - 1 - j for j, y in enumerate(ys)}
    rows = [[(0, 0, 0)] * len(xs) for _ in ys]
    for x, y, pairs in cells:
        usage = sum(pair[0] for pair in pairs)
        capacity = sum(pair[1] for pair in pairs)
        if any(used > free for used, free in pairs):
            share = 101.0
        else:
            share = 100.0 * usage / capacity if capacity else None
        rows[line[y]][column[x]] = colour(share)
    scaled = [[pixel for pixel in row for _ in range(SCALE)] for row in rows for _ in range(SCALE)]
    write_png(arguments.png_file, SCALE * len(xs), SCALE * len(ys), scaled)

    # totals
    print(f"global-routing cells: {len(cells)} ({len(xs)} x {len(ys)})")
    shares = {}
    for index, layer in enumerate(layers):
        usage = sum(cell[2][index][0] for cell in cells)
        capacity = sum(cell[2][index][1] for cell in cells)
        open_cells = [cell[2][index] for cell in cells if cell[2][index][1]]
        over_90 = sum(100 * u > 90 * c for u, c in open_cells)
        over = sum(u > c for u, c in (cell[2][index] for cell in cells))
        shares[layer] = 100.0 * usage / capacity if capacity else 0.0
        print(f"{layer}: usage {usage} of {capacity} tracks, {shares[layer]:.2f} %; "
              f"cells with capacity {len(open_cells)}, over 90 % {over_90}, over capacity {over}")

    # agreement with the router
    if arguments.router_log:
        router = router_totals(arguments.router_log)
        misses = []
        for layer in layers:
            if layer not in router:
                misses.append(f"{layer} is not in the router's report")
                continue
            difference = shares[layer] - router[layer]
            print(f"{layer}: map {shares[layer]:.2f} %, router {router[layer]:.2f} %, "
                  f"difference {difference:+.2f} points")
            if abs(difference) > TOLERANCE_POINTS:
                misses.append(f"{layer} differs from the router by {difference:+.2f} points")
        for layer, share in router.items():
            if layer not in layers and share > 0:
                misses.append(f"{layer} carries {share:.2f} % in the router's report but is not in the map")
        if misses:
            fail("FAIL " + "; ".join(misses))
        print(f"congestion map: every layer within {TOLERANCE_POINTS} point of the router's report")


if __name__ == "__main__":
    main()
