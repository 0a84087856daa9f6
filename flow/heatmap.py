# ============================================================================
# heatmap.py: congestion map from an OpenROAD heat map dump
# ============================================================================

import csv
import struct
import sys
import zlib

import numpy

# Run as: python3 flow/heatmap.py DUMP.csv PICTURE.png
rows = list(csv.DictReader(open(sys.argv[1])))
x0 = sorted({float(row["x0"]) for row in rows})
y0 = sorted({float(row["y0"]) for row in rows})
values = numpy.zeros((len(y0), len(x0)))
for row in rows:
    values[y0.index(float(row["y0"])), x0.index(float(row["x0"]))] = float(row["value"])

# Blue through green to red over 0 to 100% usage, north up, 8 pixels a tile
level = numpy.clip(values / 100.0, 0.0, 1.0)[::-1]
red = numpy.clip(2 * level - 1, 0, 1)
green = 1 - numpy.abs(2 * level - 1)
blue = numpy.clip(1 - 2 * level, 0, 1)
image = (numpy.stack([red, green, blue], axis=2) * 255).astype(numpy.uint8)
image = image.repeat(8, axis=0).repeat(8, axis=1)

height, width, _ = image.shape
raw = b"".join(b"\x00" + image[line].tobytes() for line in range(height))


def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)


with open(sys.argv[2], "wb") as picture:
    picture.write(b"\x89PNG\r\n\x1a\n")
    picture.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    picture.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    picture.write(chunk(b"IEND", b""))
print(f"{sys.argv[2]}: {len(x0)} x {len(y0)} tiles, peak {values.max():.0f}%")
