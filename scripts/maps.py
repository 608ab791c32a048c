"""Draws the heat maps that scripts/maps.tcl writes as CSV tables.

usage: python3 scripts/maps.py MAPS_DIR

Writes density.png and congestion.png beside the tables, each with the die
and the macros outlined in white, and prints one summary line for each map.
The colour runs from dark blue at 0% through green and yellow to red at 100%;
bins over 100% are magenta, and density bins with no free area grey. A table that is missing, empty or has a line
that does not parse stops the script with an error.
"""
import csv
import os
import struct
import sys
import zlib

SCALE = 4  # pixels a micron
STOPS = [(0.0, (20, 20, 90)), (0.25, (30, 90, 220)), (0.5, (40, 180, 80)),
         (0.75, (240, 220, 40)), (1.0, (220, 40, 30))]


def colour(value):
    if value < 0.0:
        return (110, 110, 110)
    if value > 100.0:
        return (230, 0, 230)
    v = max(0.0, value / 100.0)
    for (a, ca), (b, cb) in zip(STOPS, STOPS[1:]):
        if v <= b:
            t = (v - a) / (b - a)
            return tuple(int(ca[i] + t * (cb[i] - ca[i])) for i in range(3))
    return STOPS[-1][1]


def read_table(path, header):
    with open(path, newline="") as handle:
        rows = list(csv.reader(handle))
    if not rows or [h.strip() for h in rows[0]] != header:
        sys.exit(f"maps: {path} has no header {header}")
    body = []
    for number, row in enumerate(rows[1:], 2):
        try:
            body.append([row[0]] + [float(v) for v in row[1:]] if header[0] == "name"
                        else [float(v) for v in row])
        except (ValueError, IndexError):
            sys.exit(f"maps: {path} line {number} does not parse: {row}")
    if not body:
        sys.exit(f"maps: {path} has no data")
    return body


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(v for p in pixels[y * width:(y + 1) * width] for v in p)
                   for y in range(height))

    def chunk(kind, data):
        block = kind + data
        return struct.pack(">I", len(data)) + block + struct.pack(">I", zlib.crc32(block) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def draw(directory, name, outline):
    table = read_table(os.path.join(directory, name + ".csv"), ["x0", "y0", "x1", "y1", "value (%)"])
    die = outline[0]
    width = int(round((die[3] - die[1]) * SCALE))
    height = int(round((die[4] - die[2]) * SCALE))
    pixels = [(0, 0, 0)] * (width * height)

    def put_box(x0, y0, x1, y1, rgb):
        px0 = max(0, int(x0 * SCALE)); px1 = min(width, max(px0 + 1, int(round(x1 * SCALE))))
        py0 = max(0, int(y0 * SCALE)); py1 = min(height, max(py0 + 1, int(round(y1 * SCALE))))
        for py in range(py0, py1):
            row = (height - 1 - py) * width
            for px in range(px0, px1):
                pixels[row + px] = rgb

    for x0, y0, x1, y1, value in table:
        put_box(x0, y0, x1, y1, colour(value))
    for _, x0, y0, x1, y1 in outline:
        for edge in ((x0, y0, x1, y0 + 0.25), (x0, y1 - 0.25, x1, y1), (x0, y0, x0 + 0.25, y1),
                     (x1 - 0.25, y0, x1, y1)):
            put_box(*edge, (255, 255, 255))
    write_png(os.path.join(directory, name + ".png"), width, height, pixels)

    table = [row for row in table if row[4] >= 0.0]
    values = [row[4] for row in table]
    area = sum((r[2] - r[0]) * (r[3] - r[1]) for r in table)
    def share(limit):
        return 100.0 * sum((r[2] - r[0]) * (r[3] - r[1]) for r in table if r[4] > limit) / area
    print(f"maps: {name}: {len(table)} bins, highest {max(values):.1f}%, "
          f"area over 60% {share(60):.1f}%, over 80% {share(80):.1f}%, over 100% {share(100):.1f}%")


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    directory = sys.argv[1]
    outline = read_table(os.path.join(directory, "outline.csv"), ["name", "x0", "y0", "x1", "y1"])
    if outline[0][0] != "die":
        sys.exit("maps: outline.csv does not start with the die")
    for name in ("density", "congestion"):
        draw(directory, name, outline)


if __name__ == "__main__":
    main()
