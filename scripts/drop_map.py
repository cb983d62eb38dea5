import csv
import struct
import sys
import zlib

import numpy

# Static drop map from sign-off's per-pin voltages: VDD on the left, VSS on
# the right, each cell the worst drop of the pins inside it, from blue (no
# drop) to red (the worst drop of both rails), in 16 steps. Empty cells stay
# grey. usage: drop_map.py VDD.voltage.csv VSS.voltage.csv DIE_UM SUPPLY_V OUT.png
vdd_file, vss_file, die, supply, picture = sys.argv[1:6]
die = float(die)
supply = float(supply)
cells = 200
steps = 16


def drops(path, rail_is_ground):
    grid = numpy.full((cells, cells), -1.0)
    with open(path, newline="") as table:
        rows = csv.DictReader(table)
        for field in ("X location", "Y location", "Voltage"):
            if field not in rows.fieldnames:
                sys.exit(f"drop_map: no column '{field}' in {path}")
        count = 0
        for row in rows:
            voltage = float(row["Voltage"])
            drop = voltage if rail_is_ground else supply - voltage
            column = min(cells - 1, int(float(row["X location"]) / die * cells))
            line = min(cells - 1, int(float(row["Y location"]) / die * cells))
            grid[line, column] = max(grid[line, column], drop)
            count += 1
    if not count:
        sys.exit(f"drop_map: no pin in {path}")
    return grid


vdd = drops(vdd_file, False)
vss = drops(vss_file, True)
worst = max(vdd.max(), vss.max())
if worst <= 0:
    sys.exit("drop_map: no drop read")

# INDEXED IMAGE
gap = 8
image = numpy.full((cells, 2 * cells + gap), steps + 1, dtype=numpy.uint8)
for offset, grid in ((0, vdd), (cells + gap, vss)):
    level = numpy.clip((grid / worst * steps).astype(int), 0, steps - 1)
    level[grid < 0] = steps
    image[:, offset:offset + cells] = level[::-1]

palette = []
for step in range(steps):
    fraction = step / (steps - 1)
    palette += [int(255 * fraction), int(64 * (1 - abs(2 * fraction - 1))), int(255 * (1 - fraction))]
palette += [200, 200, 200, 255, 255, 255]

# PNG
rows = numpy.hstack([numpy.zeros((image.shape[0], 1), dtype=numpy.uint8), image])


def chunk(tag, content):
    return struct.pack(">I", len(content)) + tag + content + struct.pack(">I", zlib.crc32(tag + content))


with open(picture, "wb") as png:
    png.write(b"\x89PNG\r\n\x1a\n")
    png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", image.shape[1], image.shape[0], 8, 3, 0, 0, 0)))
    png.write(chunk(b"PLTE", bytes(palette)))
    png.write(chunk(b"tEXt", b"Software\0scripts/drop_map.py"))
    png.write(chunk(b"IDAT", zlib.compress(rows.tobytes(), 9)))
    png.write(chunk(b"IEND", b""))
print(f"drop_map: worst {1000 * vdd.max():.2f} mV on VDD, {1000 * vss.max():.2f} mV on VSS, "
      f"scale 0 to {1000 * worst:.2f} mV")
