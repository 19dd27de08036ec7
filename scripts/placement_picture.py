# A picture of a placement, one pixel for each cell at 2 um a pixel, coloured by class (see
# colours below). Reads the cell list that scripts/placement_picture.tcl writes.
import struct
import sys
import zlib

import numpy

cells_file, png_file = sys.argv[1], sys.argv[2]
scale = 2000.0
colours = {
    "memory": (120, 120, 120),
    "loop": (220, 40, 40),
    "acs": (250, 150, 150),
    "correlator": (60, 110, 220),
    "input": (0, 190, 210),
    "bmu": (150, 60, 200),
    "llr": (0, 140, 120),
    "output": (120, 200, 80),
    "passthru": (200, 180, 0),
    "control": (140, 90, 40),
    "wrapper": (40, 60, 120),
    "other": (170, 170, 210),
    "spare": (20, 170, 20),
    "clock": (240, 160, 0),
}

lines = open(cells_file).read().split("\n")
_, die_x, die_y = lines[0].split()
width = int(int(die_x) / scale) + 1
height = int(int(die_y) / scale) + 1
image = numpy.full((height, width, 3), 255, numpy.uint8)
for line in lines[1:]:
    if not line:
        continue
    kind, x0, y0, x1, y1 = line.split()
    x0, y0, x1, y1 = (int(value) / scale for value in (x0, y0, x1, y1))
    if kind == "memory":
        image[height - int(y1) - 1 : height - int(y0), int(x0) : int(x1) + 1] = colours[kind]
    else:
        image[height - int((y0 + y1) / 2) - 1, min(width - 1, int((x0 + x1) / 2))] = colours[kind]

rows = b"".join(b"\x00" + image[row].tobytes() for row in range(height))


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
with open(png_file, "wb") as out:
    out.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))
