#!/usr/bin/env python3
"""Congestion picture of a global route: usage over capacity on the worst of
M2 to M5 per gcell, with the SRAM outlines in white.

Usage: congestion_picture.py GCELLS.csv MACROS.csv OUT.png
Colours: blue under 70%, green to yellow to 100%, red to 120%, magenta above.
"""
import csv
import struct
import sys
import zlib

import numpy as np

SCALE = 6


def colour(ratio):
    stops = [(0.0, (0, 0, 80)), (0.7, (0, 90, 255)), (0.85, (0, 200, 0)),
             (1.0, (255, 230, 0)), (1.2, (255, 0, 0)), (1.5, (255, 0, 255))]
    for (r0, c0), (r1, c1) in zip(stops, stops[1:]):
        if ratio <= r1:
            t = max(0.0, (ratio - r0) / (r1 - r0))
            return tuple(int(a + t * (b - a)) for a, b in zip(c0, c1))
    return stops[-1][1]


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[y].astype(np.uint8).tobytes() for y in range(height))
    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def main(gcells_path, macros_path, png_path):
    with open(gcells_path) as handle:
        rows = list(csv.DictReader(handle))
    layers = sorted({key[:-4] for key in rows[0] if key.endswith("_use")})
    xs = sorted({int(float(r["x0"])) for r in rows})
    ys = sorted({int(r["y0"]) for r in rows})
    grid = np.zeros((len(ys), len(xs)))
    for r in rows:
        worst = max(float(r[l + "_use"]) / float(r[l + "_cap"]) if float(r[l + "_cap"]) else 0.0
                    for l in layers)
        grid[ys.index(int(r["y0"])), xs.index(int(r["x0"]))] = worst
    height, width = grid.shape
    image = np.zeros((height * SCALE, width * SCALE, 3))
    for j in range(height):
        for i in range(width):
            y = (height - 1 - j) * SCALE
            image[y:y + SCALE, i * SCALE:(i + 1) * SCALE] = colour(grid[j, i])
    x_max = max(int(r["x1"]) for r in rows)
    y_max = max(int(r["y1"]) for r in rows)
    with open(macros_path) as handle:
        for x0, y0, x1, y1 in (map(int, line.split(",")) for line in handle if line.strip()):
            px0, px1 = x0 * width * SCALE // x_max, min(x1 * width * SCALE // x_max, width * SCALE - 1)
            py0 = (y_max - y1) * height * SCALE // y_max
            py1 = min((y_max - y0) * height * SCALE // y_max, height * SCALE - 1)
            image[py0, px0:px1 + 1] = image[py1, px0:px1 + 1] = 255
            image[py0:py1 + 1, px0] = image[py0:py1 + 1, px1] = 255
    write_png(png_path, image)
    print(f"{png_path}: {width} x {height} gcells, {100 * (grid > 1.0).mean():.1f}% over capacity, "
          f"worst {100 * grid.max():.0f}%")


if __name__ == "__main__":
    main(*sys.argv[1:4])
