import re
import struct
import sys
import zlib

# ARGUMENTS
if len(sys.argv) != 4:
    sys.exit("usage: congestion_map.py OUTLINE CONGESTION_REPORT IMAGE")
outline_path, report_path, image_path = sys.argv[1:]

# OUTLINE AND MARKERS
die = None
banks = []
with open(outline_path) as stream:
    for line in stream:
        words = line.split()
        box = [float(word) for word in words[1:5]]
        if words[0] == "die":
            die = box
        elif words[0] == "bank":
            banks.append(box)
if die is None:
    sys.exit(f"{outline_path} gives no die")

markers = []
pattern = re.compile(r"bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)")
with open(report_path) as stream:
    for line in stream:
        match = pattern.search(line)
        if match:
            markers.append([float(value) for value in match.groups()])

# RASTER
# Four pixels a micron, north up: banks green, overflowed gcells red on grey rows.
scale = 4.0
width = int((die[2] - die[0]) * scale) + 1
height = int((die[3] - die[1]) * scale) + 1
pixels = [[(40, 40, 40)] * width for _ in range(height)]


def fill(box, colour):
    left = max(0, int((box[0] - die[0]) * scale))
    right = min(width - 1, int((box[2] - die[0]) * scale))
    bottom = max(0, int((box[1] - die[1]) * scale))
    top = min(height - 1, int((box[3] - die[1]) * scale))
    for y in range(bottom, top + 1):
        row = pixels[height - 1 - y]
        for x in range(left, right + 1):
            row[x] = colour


for box in banks:
    fill(box, (90, 160, 90))
for box in markers:
    fill(box, (230, 40, 40))

# PNG
raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in pixels)


def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)


with open(image_path, "wb") as stream:
    stream.write(b"\x89PNG\r\n\x1a\n")
    stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    stream.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    stream.write(chunk(b"IEND", b""))
print(f"congestion map: {len(markers)} overflowed gcells, {len(banks)} banks, {width} x {height} pixels")
