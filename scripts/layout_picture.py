"""Draws placed instances by unit into a small PNG, from the boxes that layout_boxes.tcl writes."""
import sys
import struct
import zlib

import numpy

PALETTE = [(230, 25, 75), (60, 180, 75), (0, 130, 200), (245, 130, 48), (145, 30, 180),
           (70, 200, 200), (240, 50, 230), (170, 110, 40), (128, 0, 0), (0, 128, 128),
           (128, 128, 0), (0, 0, 128), (255, 200, 25), (100, 100, 100)]


def main(boxes_path, png_path, width_pixels):
    lines = [line.split() for line in open(boxes_path)]
    if not lines or lines[0][0] != "die":
        sys.exit("layout_picture: no die line in " + boxes_path)
    x0, y0, x1, y1, units = (int(value) for value in lines[0][1:6])
    scale = width_pixels / (x1 - x0)
    height_pixels = int((y1 - y0) * scale) + 1
    image = numpy.full((height_pixels, width_pixels, 3), 255, dtype=numpy.uint8)
    colours = {}
    drawn = 0
    for fields in lines[1:]:
        if len(fields) != 5:
            sys.exit("layout_picture: unparsed line: " + " ".join(fields))
        unit = fields[0]
        left, bottom, right, top = (int(value) for value in fields[1:])
        if unit == "macro":
            colour = (190, 190, 190)
        elif unit == "pin":
            colour = (0, 0, 0)
            left, bottom, right, top = left - 2 / scale, bottom - 2 / scale, right + 2 / scale, top + 2 / scale
        else:
            colour = colours.setdefault(unit, PALETTE[len(colours) % len(PALETTE)])
        column0 = max(0, int((left - x0) * scale))
        column1 = min(width_pixels, max(column0 + 1, int((right - x0) * scale)))
        row1 = height_pixels - max(0, int((bottom - y0) * scale))
        row0 = max(0, min(row1 - 1, height_pixels - int((top - y0) * scale)))
        image[row0:row1, column0:column1] = colour
        drawn += 1
    if drawn == 0:
        sys.exit("layout_picture: nothing placed")
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height_pixels))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width_pixels, height_pixels, 8, 2, 0, 0, 0)
    with open(png_path, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))
    for unit, colour in colours.items():
        print(f"{unit} rgb{colour}")


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2], int(sys.argv[3]) if len(sys.argv) > 3 else 640)
