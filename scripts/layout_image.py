# Layout picture

import struct
import sys
import zlib

shapes, image = sys.argv[1], sys.argv[2]
width = 1600

# Colours by unit, first match wins
units = [
    ("gen_lane[0]", (70, 130, 230)),
    ("gen_lane[1]", (60, 190, 200)),
    ("gen_lane[2]", (90, 200, 120)),
    ("gen_lane[3]", (170, 210, 80)),
    ("gen_builder", (230, 150, 60)),
    ("u_xbar", (240, 200, 70)),
    ("u_pass", (240, 110, 110)),
    ("u_report", (200, 110, 210)),
    ("u_hint", (150, 110, 230)),
    ("u_ahb", (230, 90, 160)),
    ("u_cfg", (200, 80, 130)),
]
other = (120, 120, 120)

# Read the shapes
rows = [line.split() for line in open(shapes)]
die = [int(value) for value in rows[0][1:5]]
scale = width / (die[2] - die[0])
height = int((die[3] - die[1]) * scale) + 1
pixels = [[(16, 16, 24)] * width for _ in range(height)]


def box(fields):
    lx, ly, ux, uy = (int(value) for value in fields[1:5])
    x0 = max(0, int((lx - die[0]) * scale))
    x1 = min(width - 1, max(x0, int((ux - die[0]) * scale)))
    y0 = max(0, int((die[3] - uy) * scale))
    y1 = min(height - 1, max(y0, int((die[3] - ly) * scale)))
    return x0, y0, x1, y1


def fill(area, colour):
    x0, y0, x1, y1 = area
    for y in range(y0, y1 + 1):
        row = pixels[y]
        for x in range(x0, x1 + 1):
            row[x] = colour


# Draw cells, then halos and macros, then pins
for fields in rows[1:]:
    if fields[0] == "cell":
        name = fields[5]
        colour = next((value for prefix, value in units if name.startswith(prefix)), other)
        if "TAPCELL" in name or name.startswith("PHY_"):
            continue
        fill(box(fields), colour)
halo = next((int(fields[1]) for fields in rows if fields[0] == "halo"), 0)
for fields in rows[1:]:
    if fields[0] == "macro":
        lx, ly, ux, uy = (int(value) for value in fields[1:5])
        fill(box(["halo", lx - halo, ly - halo, ux + halo, uy + halo]), (110, 40, 40))
for fields in rows[1:]:
    if fields[0] == "macro":
        x0, y0, x1, y1 = box(fields)
        fill((x0, y0, x1, y1), (200, 200, 200))
        fill((x0 + 2, y0 + 2, x1 - 2, y1 - 2), (90, 90, 100))
        # Mark the pin edge
        if fields[6] == "west":
            fill((x0, y0, x0 + 3, y1), (255, 230, 0))
        else:
            fill((x1 - 3, y0, x1, y1), (255, 230, 0))
for fields in rows[1:]:
    if fields[0] == "pin":
        x0, y0, x1, y1 = box(fields)
        fill((max(0, x0 - 1), max(0, y0 - 1), min(width - 1, x1 + 1), min(height - 1, y1 + 1)), (255, 255, 255))

# Write the PNG
raw = b"".join(b"\x00" + bytes(channel for pixel in row for channel in pixel) for row in pixels)


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


with open(image, "wb") as stream:
    stream.write(b"\x89PNG\r\n\x1a\n")
    stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    stream.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    stream.write(chunk(b"IEND", b""))
print(f"Layout image: {image}, {width} x {height} pixels")
