# ============================================================================
# heatmap.py: congestion map from an OpenROAD heat map dump
# ============================================================================

import csv
import struct
import sys
import zlib

import numpy

# Run as: python3 flow/heatmap.py DUMP.csv PICTURE.png
# The dump has one row a routing cell: x0, y0, x1, y1 and its usage in percent.
rows = list(csv.reader(open(sys.argv[1])))[1:]
x0 = sorted({float(row[0]) for row in rows})
y0 = sorted({float(row[1]) for row in rows})
column = {x: index for index, x in enumerate(x0)}
line = {y: index for index, y in enumerate(y0)}
values = numpy.zeros((len(y0), len(x0)))
for row in rows:
    values[line[float(row[1])], column[float(row[0])]] = float(row[4])

# Mean usage of 4 x 4 cells, blue through green to red over 0 to 100%,
# north up, 8 pixels a block
block = 4
rows_kept = values.shape[0] // block * block
columns_kept = values.shape[1] // block * block
blocks = values[:rows_kept, :columns_kept].reshape(rows_kept // block, block, columns_kept // block, block)
level = numpy.clip(blocks.mean(axis=(1, 3)) / 100.0, 0.0, 1.0)[::-1]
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
print(f"{sys.argv[2]}: {len(x0)} x {len(y0)} tiles, peak {values.max():.0f}%, "
      f"{(values > 100).sum()} over 100%, {(values > 90).sum()} over 90%")
