import csv
import struct
import sys
import zlib

# Drop maps of one supply net from sign-off IR runs' voltage files, side by side in one picture,
# in the order given: each pixel takes the worst drop of the cell pins in it, on a scale from no
# drop (blue) to the limit (red). Pixels above the limit are white, pixels without a pin dark
# grey, and a white column parts the maps.
net, supply, width_um, height_um, limit_pct, image = sys.argv[1:7]
voltage_files = sys.argv[7:]
if not voltage_files:
    sys.exit("no voltage file given")
supply = float(supply)
width_um = float(width_um)
height_um = float(height_um)
limit = float(limit_pct) / 100.0 * supply
step = 1.0
gap = 4

columns = int(width_um / step) + 1
rows = int(height_um / step) + 1
maps = []
for voltage_file in voltage_files:
    drops = [[None] * columns for _ in range(rows)]
    worst = (0.0, "", 0.0, 0.0)
    with open(voltage_file) as stream:
        reader = csv.reader(stream)
        header = next(reader)
        if header[:2] != ["Instance", "Terminal"] or header[-1] != "Voltage":
            sys.exit(f"unexpected header in {voltage_file}: {header}")
        for line in reader:
            instance, x, y, volts = line[0], float(line[3]), float(line[4]), float(line[5])
            drop = supply - volts if net != "VSS" else volts
            column = min(columns - 1, int(x / step))
            row = min(rows - 1, int(y / step))
            if drops[row][column] is None or drop > drops[row][column]:
                drops[row][column] = drop
            if drop > worst[0]:
                worst = (drop, instance, x, y)
    if not worst[1]:
        sys.exit(f"no pin in {voltage_file}")
    maps.append(drops)
    print(f"{voltage_file}: {net} worst drop {worst[0] * 1000:.2f} mV ({worst[0] / supply * 100:.2f}%) at {worst[1]} "
          f"({worst[2]:.2f}, {worst[3]:.2f}) um, scale 0 to {limit * 1000:.1f} mV")


def colour(drop):
    if drop is None:
        return (48, 48, 48)
    if drop > limit:
        return (255, 255, 255)
    share = max(0.0, drop / limit)
    stops = [(0.0, (0, 0, 160)), (0.25, (0, 160, 255)), (0.5, (0, 200, 0)), (0.75, (255, 220, 0)), (1.0, (220, 0, 0))]
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if share <= high:
            part = (share - low) / (high - low)
            return tuple(int(a + (b - a) * part) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


# PNG, north up
width = len(maps) * columns + (len(maps) - 1) * gap
raw = bytearray()
for row in reversed(range(rows)):
    raw.append(0)
    for index, drops in enumerate(maps):
        if index:
            raw.extend(bytes([255, 255, 255]) * gap)
        for column in range(columns):
            raw.extend(colour(drops[row][column]))


def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)


with open(image, "wb") as stream:
    stream.write(b"\x89PNG\r\n\x1a\n")
    stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, rows, 8, 2, 0, 0, 0)))
    stream.write(chunk(b"IDAT", zlib.compress(bytes(raw), 9)))
    stream.write(chunk(b"IEND", b""))
