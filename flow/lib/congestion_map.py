#!/usr/bin/env python3
"""Map of the global route's overflow over the partitions' outlines, as a PNG."""
import re
import struct
import sys
import zlib


def read_sizes(lef_files):
    sizes = {}
    for name in lef_files:
        text = open(name).read()
        for macro, width, height in re.findall(r"^MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", text, re.S | re.M):
            sizes[macro] = (float(width), float(height))
    return sizes


def read_def(def_file, sizes):
    text = open(def_file).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    blocks = []
    for name, master, x, y, orient in re.findall(r"- (\S+) (\S+) \+ (?:FIXED|PLACED|FIRM) \( (\d+) (\d+) \) (\S+)", text):
        if master in sizes:
            width, height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            x0, y0 = float(x) / units, float(y) / units
            blocks.append((name, x0, y0, x0 + width, y0 + height))
    return die, blocks


def read_congestion(report):
    cells = []
    for capacity, usage, x1, y1, x2, y2 in re.findall(
            r"capacity:(\d+) usage:(\d+).*?bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", open(report).read(), re.S):
        cells.append((int(capacity), int(usage), float(x1), float(y1), float(x2), float(y2)))
    return cells


def write_png(name, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(name, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    report, def_file, out = sys.argv[1:4]
    sizes = read_sizes(sys.argv[4:])
    die, blocks = read_def(def_file, sizes)
    cells = read_congestion(report)
    scale = 2.0
    width, height = int(die[2] * scale) + 1, int(die[3] * scale) + 1
    pixels = bytearray([250, 250, 250] * width * height)

    def fill(x1, y1, x2, y2, color):
        for row in range(max(0, int(y1 * scale)), min(height, int(y2 * scale) + 1)):
            top = height - 1 - row
            for column in range(max(0, int(x1 * scale)), min(width, int(x2 * scale) + 1)):
                pixels[(top * width + column) * 3:(top * width + column) * 3 + 3] = bytes(color)

    for name, x1, y1, x2, y2 in blocks:
        fill(x1, y1, x2, y2, (200, 210, 225))
    worst = {}
    for capacity, usage, x1, y1, x2, y2 in cells:
        over = (usage - capacity) / max(capacity, 1)
        if over > worst.get((x1, y1), (0.0,))[0]:
            worst[(x1, y1)] = (over, x2, y2)
    for (x1, y1), (over, x2, y2) in worst.items():
        shade = min(1.0, over)
        fill(x1, y1, x2, y2, (255, int(220 * (1 - shade)), 0))
    for name, x1, y1, x2, y2 in blocks:
        fill(x1, y1, x2, y1 + 0.5, (60, 60, 60))
        fill(x1, y2 - 0.5, x2, y2, (60, 60, 60))
        fill(x1, y1, x1 + 0.5, y2, (60, 60, 60))
        fill(x2 - 0.5, y1, x2, y2, (60, 60, 60))
    write_png(out, width, height, pixels)
    print(f"{out}: {len(worst)} gcells over capacity, die {die[2]:.2f} x {die[3]:.2f} um")


if __name__ == "__main__":
    main()
