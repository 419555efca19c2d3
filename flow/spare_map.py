#!/usr/bin/env python3

import re
import struct
import sys
import zlib

# A picture of a level's spare cells over its layout: macros grey, logic cells blue, spare
# cells red and their ties black, a pixel per PIXEL_UM.
def_file, lef_files, image, pixel_um = sys.argv[1], sys.argv[2].split(), sys.argv[3], float(sys.argv[4])

sizes = {}
for path in lef_files:
    master = None
    for line in open(path):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            master = words[1]
        elif master and len(words) >= 4 and words[0] == "SIZE":
            sizes[master] = (float(words[1]), float(words[3]))

text = open(def_file).read()
scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(v) / scale for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
width = int(round((die[2] - die[0]) / pixel_um))
height = int(round((die[3] - die[1]) / pixel_um))
pixels = [[(255, 255, 255)] * width for _ in range(height)]

start = text.index("\nCOMPONENTS ")
end = text.index("\nEND COMPONENTS", start)
spares = []
for match in re.finditer(r"\n\s*- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", text[start:end]):
    name, master = match.group(1), match.group(2)
    x, y = int(match.group(3)) / scale, int(match.group(4)) / scale
    if master not in sizes:
        sys.exit(f"no LEF size of {master}")
    w, h = sizes[master]
    if match.group(5) in ("E", "W", "FE", "FW", "R90", "R270"):
        w, h = h, w
    if re.match(r"(FILLER|TAPCELL|DECAP)", master):
        continue
    if name.startswith("spare_"):
        spares.append((x, y, w, h, name.endswith("_tie")))
        continue
    colour = (150, 150, 150) if not master.endswith(("_ASAP7_75t_L", "_ASAP7_75t_SL")) else (170, 190, 230)
    for row in range(int(y / pixel_um), min(height, int((y + h) / pixel_um) + 1)):
        for column in range(int(x / pixel_um), min(width, int((x + w) / pixel_um) + 1)):
            if colour[0] == 150 or pixels[row][column] == (255, 255, 255):
                pixels[row][column] = colour
for x, y, w, h, tie in spares:
    for row in range(int(y / pixel_um), min(height, int((y + h) / pixel_um) + 1)):
        for column in range(int(x / pixel_um), min(width, int((x + w) / pixel_um) + 1)):
            pixels[row][column] = (0, 0, 0) if tie else (220, 30, 30)

raw = bytearray()
for row in reversed(pixels):
    raw.append(0)
    for red, green, blue in row:
        raw.extend((red, green, blue))


def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)


with open(image, "wb") as stream:
    stream.write(b"\x89PNG\r\n\x1a\n")
    stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    stream.write(chunk(b"IDAT", zlib.compress(bytes(raw), 9)))
    stream.write(chunk(b"IEND", b""))
print(f"{image}: {width} x {height} pixels, {len(spares)} spare cells and ties")
