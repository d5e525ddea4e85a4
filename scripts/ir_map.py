#!/usr/bin/env python3
"""Draws the static IR drop of a sign-off run as a PNG map, VDD on the left and VSS on the right."""

import argparse
import csv
import struct
import sys
import zlib

# Colour ramp from no drop (dark blue) to the limit (red); over the limit is white
RAMP = [(0.0, (20, 30, 110)), (0.25, (30, 120, 200)), (0.5, (60, 190, 90)),
        (0.75, (240, 210, 40)), (1.0, (220, 30, 30))]
EMPTY = (0, 0, 0)
OVER = (255, 255, 255)


def colour(fraction):
    if fraction > 1.0:
        return OVER
    for (low, low_rgb), (high, high_rgb) in zip(RAMP, RAMP[1:]):
        if fraction <= high:
            mix = (fraction - low) / (high - low)
            return tuple(round(a + (b - a) * mix) for a, b in zip(low_rgb, high_rgb))
    return RAMP[-1][1]


def read_drops(path, net, supply):
    drops = []
    with open(path, newline="") as handle:
        rows = csv.DictReader(handle)
        needed = {"X location", "Y location", "Voltage"}
        if not rows.fieldnames or not needed <= set(rows.fieldnames):
            raise ValueError("%s lacks the columns %s" % (path, sorted(needed)))
        for row in rows:
            voltage = float(row["Voltage"])
            drop = supply - voltage if net == "VDD" else voltage
            drops.append((float(row["X location"]), float(row["Y location"]), 100.0 * drop / supply))
    if not drops:
        raise ValueError("%s holds no voltages" % path)
    return drops


def grid(drops, width, height, scale):
    columns, rows = int(width * scale) + 1, int(height * scale) + 1
    cells = [[None] * columns for _ in range(rows)]
    for x, y, drop in drops:
        column = min(columns - 1, max(0, int(x * scale)))
        row = min(rows - 1, max(0, rows - 1 - int(y * scale)))
        if cells[row][column] is None or drop > cells[row][column]:
            cells[row][column] = drop
    return cells


def write_png(path, pixels):
    height, width = len(pixels), len(pixels[0])
    raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in pixels)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--ir-dir", required=True, help="the ir folder of a sign-off run")
    parser.add_argument("--supply", type=float, required=True, help="supply in volts")
    parser.add_argument("--limit", type=float, required=True, help="drop in percent shown as red")
    parser.add_argument("--width", type=float, required=True, help="die width in um")
    parser.add_argument("--height", type=float, required=True, help="die height in um")
    parser.add_argument("--pixels", type=int, default=400, help="width of each map in pixels")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    scale = args.pixels / args.width
    maps = []
    for net in ("VDD", "VSS"):
        drops = read_drops("%s/%s.voltage.csv" % (args.ir_dir, net), net, args.supply)
        worst = max(drops, key=lambda item: item[2])
        print("%s: worst %.2f%% at (%.1f, %.1f), %d terminals" % (net, worst[2], worst[0], worst[1], len(drops)))
        cells = grid(drops, args.width, args.height, scale)
        maps.append([[EMPTY if value is None else colour(value / args.limit) for value in row] for row in cells])
    gap = [(255, 255, 255)] * 4
    pixels = [left + gap + right for left, right in zip(*maps)]
    write_png(args.out, pixels)
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError) as error:
        print("ir_map: %s" % error)
        sys.exit(1)
