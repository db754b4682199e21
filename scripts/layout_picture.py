#!/usr/bin/env python3
"""Renders the boxes written by layout_picture.tcl into a PNG, one colour per group."""
import struct
import sys
import zlib

COLOURS = [
    (90, 90, 96),      # other cells
    (230, 80, 60),
    (250, 170, 40),
    (240, 230, 70),
    (90, 200, 90),
    (60, 190, 220),
    (80, 110, 240),
    (190, 90, 230),
    (240, 120, 190),
    (160, 220, 160),
]
BLOCK = (45, 60, 85)
BLOCK_EDGE = (150, 170, 200)
NET = (255, 255, 255)


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", header))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    boxes_path, png_path, size = sys.argv[1], sys.argv[2], int(sys.argv[3])
    with open(boxes_path) as handle:
        lines = handle.read().split("\n")
    _, x0, y0, x1, y1 = lines[0].split()
    x0, y0, x1, y1 = int(x0), int(y0), int(x1), int(y1)
    scale = size / max(x1 - x0, y1 - y0)
    width = max(1, round((x1 - x0) * scale))
    height = max(1, round((y1 - y0) * scale))
    pixels = bytearray(width * height * 3)

    def fill(left, bottom, right, top, colour):
        a = max(0, int((left - x0) * scale))
        b = min(width, max(a + 1, int((right - x0) * scale)))
        # Image rows run from the top of the die downwards.
        c = max(0, int((y1 - top) * scale))
        d = min(height, max(c + 1, int((y1 - bottom) * scale)))
        for row in range(c, d):
            start = (row * width + a) * 3
            pixels[start:start + (b - a) * 3] = bytes(colour) * (b - a)

    blocks = []
    cells = []
    nets = []
    for line in lines[1:]:
        if not line:
            continue
        group, left, bottom, right, top = line.split()
        box = (int(left), int(bottom), int(right), int(top))
        if group == "block":
            blocks.append(box)
        elif group == "net":
            nets.append(box)
        else:
            cells.append((int(group), box))

    for box in blocks:
        fill(*box, BLOCK_EDGE)
        inset = 1.5 / scale
        fill(box[0] + inset, box[1] + inset, box[2] - inset, box[3] - inset, BLOCK)
    for group, box in sorted(cells, key=lambda item: item[0]):
        fill(*box, COLOURS[group % len(COLOURS)])
    for box in nets:
        fill(*box, NET)

    write_png(png_path, width, height, pixels)


if __name__ == "__main__":
    main()
