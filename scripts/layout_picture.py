"""Small PNG of a placed level: macros, cell density and pins.

usage: python3 layout_picture.py BOXES OUT.png [WIDTH]
BOXES is the listing that scripts/layout_boxes.tcl writes.
"""
import struct
import sys
import zlib

import numpy

boxes_file, out = sys.argv[1], sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 800

boxes = {"die": [], "macro": [], "cell": [], "tap": [], "pin": []}
with open(boxes_file) as listing:
    for line in listing:
        kind, *numbers = line.split()
        boxes[kind].append([int(n) for n in numbers])

x0, y0, x1, y1 = boxes["die"][0]
scale = width / (x1 - x0)
height = max(1, round((y1 - y0) * scale))


def pixels(box):
    left = int((box[0] - x0) * scale)
    right = max(left + 1, int((box[2] - x0) * scale))
    bottom = int((box[1] - y0) * scale)
    top = max(bottom + 1, int((box[3] - y0) * scale))
    return slice(height - top, height - bottom), slice(left, right)


# cell area per pixel, as a share of the pixel
density = numpy.zeros((height, width))
for box in boxes["cell"]:
    centre_x = int(((box[0] + box[2]) / 2 - x0) * scale)
    centre_y = int(((box[1] + box[3]) / 2 - y0) * scale)
    if 0 <= centre_x < width and 0 <= centre_y < height:
        density[height - 1 - centre_y, centre_x] += (box[2] - box[0]) * (box[3] - box[1]) * scale * scale
density = numpy.clip(density / 0.7, 0.0, 1.0)

image = numpy.full((height, width, 3), 255.0)
for channel, value in enumerate((200, 90, 40)):
    image[:, :, channel] -= density * (255 - value)
for box in boxes["macro"]:
    rows, columns = pixels(box)
    image[rows, columns] = (150, 180, 225)
    image[rows, columns.start] = image[rows, columns.stop - 1] = (40, 70, 140)
    image[rows.start, columns] = image[rows.stop - 1, columns] = (40, 70, 140)
for box in boxes["pin"]:
    rows, columns = pixels(box)
    image[rows, columns] = (20, 140, 60)
image[0, :] = image[-1, :] = image[:, 0] = image[:, -1] = (0, 0, 0)

# PNG writer
raw = b"".join(b"\x00" + bytes(row) for row in image.astype(numpy.uint8).reshape(height, width * 3))


def chunk(tag, data):
    return struct.pack(">I", len(data)) + tag + data + struct.pack(">I", zlib.crc32(tag + data) & 0xFFFFFFFF)


with open(out, "wb") as png:
    png.write(b"\x89PNG\r\n\x1a\n")
    png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    png.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    png.write(chunk(b"IEND", b""))
