#!/usr/bin/env python3
"""Draws the instance boxes from scripts/layout_boxes.tcl into a PNG."""
import struct
import sys
import zlib

COLOURS = {
    "macro": (90, 90, 160),
    "flop": (200, 80, 60),
    "logic": (120, 170, 110),
    "clock": (230, 180, 40),
}


def main(boxes_path, png_path, width=1200):
    with open(boxes_path) as handle:
        lines = [line.split() for line in handle if line.strip()]
    if not lines or lines[0][0] != "die":
        sys.exit("layout_picture: no die line in " + boxes_path)
    x0, y0, x1, y1 = map(int, lines[0][1:])
    scale = width / (x1 - x0)
    height = max(1, int((y1 - y0) * scale))
    pixels = [[(255, 255, 255)] * width for _ in range(height)]

    # Macros first, so cells over them stay visible
    order = sorted(lines[1:], key=lambda line: line[0] != "macro")
    for kind, *corners in order:
        if kind not in COLOURS:
            sys.exit("layout_picture: unknown kind " + kind)
        left, bottom, right, top = map(int, corners)
        column0 = int((left - x0) * scale)
        column1 = max(column0 + 1, int((right - x0) * scale))
        row0 = height - max(1, int((top - y0) * scale))
        row1 = max(row0 + 1, height - int((bottom - y0) * scale))
        for row in range(max(0, row0), min(height, row1)):
            line = pixels[row]
            for column in range(max(0, column0), min(width, column1)):
                line[column] = COLOURS[kind]

    # Die outline
    for column in range(width):
        pixels[0][column] = pixels[height - 1][column] = (0, 0, 0)
    for row in range(height):
        pixels[row][0] = pixels[row][width - 1] = (0, 0, 0)

    raw = b"".join(b"\x00" + bytes(value for pixel in line for value in pixel) for line in pixels)

    def chunk(tag, data):
        return struct.pack(">I", len(data)) + tag + data + struct.pack(">I", zlib.crc32(tag + data))

    png = b"\x89PNG\r\n\x1a\n"
    png += chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
    png += chunk(b"IDAT", zlib.compress(raw, 9))
    png += chunk(b"IEND", b"")
    with open(png_path, "wb") as handle:
        handle.write(png)
    print("layout_picture: wrote %s (%d x %d)" % (png_path, width, height))


if __name__ == "__main__":
    if len(sys.argv) not in (3, 4):
        sys.exit("usage: layout_picture.py BOXES PNG [WIDTH]")
    main(sys.argv[1], sys.argv[2], int(sys.argv[3]) if len(sys.argv) == 4 else 1200)
