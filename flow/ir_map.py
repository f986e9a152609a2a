#!/usr/bin/env python3
import csv
import struct
import sys
import zlib

# USAGE
if len(sys.argv) != 5:
    sys.exit("usage: ir_map.py NET.voltage.csv SUPPLY_VOLTS GROUND(0|1) OUT.png")
source, supply, ground, target = sys.argv[1], float(sys.argv[2]), sys.argv[3] == "1", sys.argv[4]

# DROP PER BIN
# Each 1 um bin keeps the worst drop of the pins in it.
drops = {}
width = height = 0
with open(source) as handle:
    for row in csv.DictReader(handle):
        x = float(row["X location"])
        y = float(row["Y location"])
        volts = float(row["Voltage"])
        drop = volts if ground else supply - volts
        key = (int(x), int(y))
        drops[key] = max(drops.get(key, 0.0), drop)
        width = max(width, int(x) + 1)
        height = max(height, int(y) + 1)
if not drops:
    sys.exit(f"{source}: no pins")
worst = max(drops.values())

# COLOURS
# Blue at no drop through green and yellow to red at the worst bin; bins
# without a pin (macros, empty rows) stay dark grey.
def colour(fraction):
    stops = [(0.0, (40, 60, 200)), (0.33, (40, 180, 80)), (0.66, (240, 220, 40)), (1.0, (220, 30, 30))]
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if fraction <= high:
            share = (fraction - low) / (high - low)
            return tuple(int(a + (b - a) * share) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]

scale = 3
rows = []
for y in range(height - 1, -1, -1):
    line = bytearray([0])
    for x in range(width):
        drop = drops.get((x, y))
        rgb = (50, 50, 50) if drop is None else colour(drop / worst if worst > 0 else 0.0)
        line.extend(bytes(rgb) * scale)
    rows.extend([bytes(line)] * scale)

# PNG
def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

header = struct.pack(">IIBBBBB", width * scale, height * scale, 8, 2, 0, 0, 0)
with open(target, "wb") as out:
    out.write(b"\x89PNG\r\n\x1a\n")
    out.write(chunk(b"IHDR", header))
    out.write(chunk(b"IDAT", zlib.compress(b"".join(rows), 9)))
    out.write(chunk(b"IEND", b""))
print(f"{target}: worst drop {worst * 1000:.2f} mV ({100 * worst / supply:.2f}% of {supply} V)")
