#!/usr/bin/env python3
"""Draws a placed or routed DEF as a PNG, with chosen cells in colours of their own.

Every placed instance is drawn as its LEF outline: standard cells grey, macros and partitions dark blue,
and the instances whose names match a --mark pattern in that pattern's colour, drawn last and at least
--min-mark pixels wide so that single cells stay visible. The picture is a plain raster with no text;
the document that shows it gives the legend. Written with the Python standard library only.
"""

import argparse
import re
import struct
import sys
import zlib

from check_floorplan import Layout, read_lef_sizes

COLOURS = {
    "background": (255, 255, 255),
    "core": (236, 236, 236),
    "cell": (150, 150, 150),
    "macro": (40, 60, 120),
    "red": (220, 20, 20),
    "orange": (255, 140, 0),
    "green": (0, 160, 60),
    "magenta": (200, 0, 200),
}


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files with the sizes of every master")
    parser.add_argument("--png", required=True)
    parser.add_argument("--um-per-pixel", type=float, default=0.1)
    parser.add_argument("--mark", action="append", default=[], metavar="PATTERN=COLOUR",
                        help="instances whose names match PATTERN (a regular expression) in COLOUR")
    parser.add_argument("--min-mark", type=int, default=3, help="smallest width and height of a marked cell, pixels")
    args = parser.parse_args()

    layout = Layout(args.layout)
    sizes = read_lef_sizes(args.lef)
    marks = []
    for item in args.mark:
        pattern, _, colour = item.rpartition("=")
        if not pattern or colour not in COLOURS:
            parser.error(f"--mark {item}: want PATTERN=COLOUR with COLOUR one of {sorted(COLOURS)}")
        marks.append((re.compile(pattern), COLOURS[colour]))

    x0, y0, x1, y1 = layout.die
    scale = args.um_per_pixel
    width, height = int((x1 - x0) / scale) + 1, int((y1 - y0) / scale) + 1
    pixels = bytearray(COLOURS["background"] * (width * height))

    def fill(box, colour, minimum=0):
        left, bottom, right, top = ((value - origin) / scale for value, origin in zip(box, (x0, y0, x0, y0)))
        if right - left < minimum:
            middle = (left + right) / 2
            left, right = middle - minimum / 2, middle + minimum / 2
        if top - bottom < minimum:
            middle = (bottom + top) / 2
            bottom, top = middle - minimum / 2, middle + minimum / 2
        columns = range(max(0, int(left)), min(width, int(right) + 1))
        for row in range(max(0, int(bottom)), min(height, int(top) + 1)):
            start = ((height - 1 - row) * width) * 3
            line = bytes(colour) * len(columns)
            if columns:
                pixels[start + columns.start * 3:start + columns.stop * 3] = line

    for row in layout.rows:
        fill((row[0], row[1], row[2], row[1] + 0.27), COLOURS["core"])
    missing = set()
    marked = []
    for name, item in layout.components.items():
        if item["location"] is None:
            continue
        if item["master"] not in sizes:
            missing.add(item["master"])
            continue
        size_x, size_y = sizes[item["master"]]
        if item["orient"] in ("E", "W", "FE", "FW"):
            size_x, size_y = size_y, size_x
        box = (item["location"][0], item["location"][1], item["location"][0] + size_x, item["location"][1] + size_y)
        colour = next((colour for pattern, colour in marks if pattern.search(name)), None)
        if colour:
            marked.append((box, colour))
        elif size_x * size_y > 50.0:
            fill(box, COLOURS["macro"])
        else:
            fill(box, COLOURS["cell"])
    for box, colour in marked:
        fill(box, colour, args.min_mark)
    if missing:
        print(f"FAIL layout_picture: no LEF size for {sorted(missing)[:5]}")
        return 1
    write_png(args.png, width, height, pixels)
    print(f"layout_picture {args.png}: {width} x {height} pixels, {len(marked)} marked instances")
    return 0


if __name__ == "__main__":
    sys.exit(main())
