#!/usr/bin/env python3
# ============================================================================
# congestion_map.py : global-route demand map of the top as PNG
# ============================================================================

import csv
import re
import struct
import sys
import zlib

SCALE = 8
BIN_UM = 5.0


def colour(use):
    """Black for no demand, through blue and green to yellow at 75 %, red at 100 %."""
    if use <= 0.0:
        return (0, 0, 0)
    stops = [(0.0, (20, 20, 90)), (0.25, (30, 90, 200)), (0.5, (40, 170, 90)),
             (0.75, (230, 210, 40)), (1.0, (230, 30, 30))]
    use = min(use, 1.0)
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if use <= high:
            t = (use - low) / (high - low)
            return tuple(int(a + t * (b - a)) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def write_png(path, pixels, width, height):
    raw = b"".join(b"\x00" + bytes(v for rgb in row for v in rgb) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def main(map_csv, strip_report, png):
    cells = {}
    with open(map_csv) as source:
        for record in csv.DictReader(source):
            use = max(float(record["horizontal_use"]), float(record["vertical_use"]))
            cells[int(record["row"]), int(record["column"])] = use
    if not cells:
        sys.exit(f"{map_csv}: no bins")
    rows = 1 + max(r for r, _ in cells)
    columns = 1 + max(c for _, c in cells)

    with open(strip_report) as source:
        match = re.match(r"strip ([\d.]+) to ([\d.]+) um east, ([\d.]+) to ([\d.]+) um north", source.readline())
    if not match:
        sys.exit(f"{strip_report}: no strip outline on its first line")
    x1, x2, y1, y2 = (float(v) * SCALE / BIN_UM for v in match.groups())

    width, height = columns * SCALE, rows * SCALE
    pixels = [[(0, 0, 0)] * width for _ in range(height)]
    for (row, column), use in cells.items():
        rgb = colour(use)
        for dy in range(SCALE):
            line = pixels[height - 1 - (row * SCALE + dy)]
            for dx in range(SCALE):
                line[column * SCALE + dx] = rgb

    # Strip outline in white
    for x in range(int(x1), min(int(x2), width - 1) + 1):
        for y in (int(y1), min(int(y2), height - 1)):
            pixels[height - 1 - y][x] = (255, 255, 255)
    for y in range(int(y1), min(int(y2), height - 1) + 1):
        for x in (int(x1), min(int(x2), width - 1)):
            pixels[height - 1 - y][x] = (255, 255, 255)

    write_png(png, pixels, width, height)


if __name__ == "__main__":
    if len(sys.argv) != 4:
        sys.exit("usage: congestion_map.py MAP.csv STRIP.rpt OUT.png")
    main(*sys.argv[1:])
