#!/usr/bin/env python3
"""Congestion map picture and totals from scripts/congestion_map.tcl's CSV (Design review, R9).

The CSV has x_um, y_um and, per signal layer, LAYER_usage and LAYER_capacity in tracks (routed
usage and the tracks left for routing), one row per global-routing cell. The PNG has two
pixels per cell, north up, coloured by the cell's usage over all layers, as the router's total
row counts it: grey below 50 %, yellow to red up to 100 %, magenta where a layer is over
capacity, dark blue where no layer has a track left (macros).
With --router-log, the per-layer totals of the map are held to the router's totals of the
written guides: the "Final congestion report" that follows the line "congestion: router totals
of the written guides" in that global-route log. A layer more than 0.1 point apart fails (exit
1). A file without rows, a row that does not parse, a log without that line or report, and a
route change logged after the report also fail.

usage: congestion_image.py CONGESTION_CSV OUT_PNG [--router-log LOG]
"""
import argparse
import csv
import re
import struct
import sys
import zlib

# Points by which a layer's map total may differ from the router's totals of the same guides. On
# a rerun of the release-1.1 global-route stage (guides byte-equal to the release's) they differed
# by 0.01 point at most, on met1 and met2; met3 and met4 usage agreed to the track. The stage's
# first report is no such total: the antenna repair and the incremental routes after it took met4
# from 8.61 % to 7.56 % on that route.
TOLERANCE_POINTS = 0.1

# The global-route stage prints this line just before its last report, from an incremental route
# that changes no net, so that the report counts the guides that the stage writes.
ROUTER_TOTALS_LINE = "congestion: router totals of the written guides"

# Messages of a route change: reroute, diodes, jumpers, resized cells and buffers
ROUTE_CHANGE = re.compile(r"\[INFO (GRT-0009|GRT-0015|GRT-0302|RSZ-0038|RSZ-0039)\]")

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
    """Resource, demand and usage in percent per layer from the router's totals of the written guides."""
    with open(path) as handle:
        lines = handle.read().splitlines()
    marks = [number for number, line in enumerate(lines) if line.strip() == ROUTER_TOTALS_LINE]
    if not marks:
        fail(f"{path} has no line '{ROUTER_TOTALS_LINE}', so no report counts the written guides")
    following = lines[marks[-1]:]
    starts = [number for number, line in enumerate(following) if "Final congestion report:" in line]
    if not starts:
        fail(f"{path} has no final congestion report after '{ROUTER_TOTALS_LINE}'")
    totals = {}
    end = None
    for number in range(starts[0] + 3, len(following)):
        line = following[number]
        if line.startswith("----"):
            end = number
            break
        match = re.match(r"(\S+)\s+(\d+)\s+(\d+)\s+([\d.]+)%", line)
        if not match:
            fail(f"{path}: congestion report line does not parse: {line}")
        totals[match.group(1)] = (int(match.group(2)), int(match.group(3)), float(match.group(4)))
    if end is None:
        fail(f"{path}: the congestion report has no closing line")
    if not totals:
        fail(f"{path}: the congestion report has no layer lines")
    changes = [line for line in following[end:] if ROUTE_CHANGE.search(line)]
    if changes:
        fail(f"{path}: {len(changes)} route changes follow the router's totals, first: {changes[0]}")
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
    usage_of = {}
    capacity_of = {}
    for index, layer in enumerate(layers):
        usage = sum(cell[2][index][0] for cell in cells)
        capacity = sum(cell[2][index][1] for cell in cells)
        open_cells = [cell[2][index] for cell in cells if cell[2][index][1]]
        over_90 = sum(100 * u > 90 * c for u, c in open_cells)
        over = sum(u > c for u, c in (cell[2][index] for cell in cells))
        usage_of[layer], capacity_of[layer] = usage, capacity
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
            resource, demand, share = router[layer]
            # rounded as printed, so that no -0.00 shows
            difference = round(shares[layer] - share, 2) + 0.0
            print(f"{layer}: map {usage_of[layer]} of {capacity_of[layer]} tracks, {shares[layer]:.2f} %; "
                  f"router {demand} of {resource}, {share:.2f} %; difference {difference:+.2f} points")
            if abs(difference) > TOLERANCE_POINTS:
                misses.append(f"{layer} differs from the router by {difference:+.2f} points")
        for layer, (_, _, share) in router.items():
            if layer not in layers and share > 0:
                misses.append(f"{layer} carries {share:.2f} % in the router's report but is not in the map")
        if misses:
            fail("FAIL " + "; ".join(misses))
        print(f"congestion map: every layer within {TOLERANCE_POINTS} point of the router's totals "
              f"of the written guides")


if __name__ == "__main__":
    main()
