#!/usr/bin/env python3
"""Router overflow by band and by 20 um column: congestion_bands.py REPORT DEF SRAM_LEF NORTH_BAND"""
import collections
import re
import sys

report, placed, sram_lef, north_band = sys.argv[1], sys.argv[2], sys.argv[3], float(sys.argv[4])

# Core top from the rows, south band top 4 um over the SRAMs, as the regions have it
text = open(placed).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
rows = [int(y) for y in re.findall(r"^ROW \S+ \S+ \d+ (\d+) ", text, re.M)]
row_height = (sorted(set(rows))[1] - sorted(set(rows))[0]) / units
core_top = max(rows) / units + row_height
sram_height = float(re.search(r"SIZE [\d.]+ BY ([\d.]+)", open(sram_lef).read()).group(1))
sram_bottom = max(int(y) for y in re.findall(r"fakeregfile_64x64 \+ \w+ \( -?\d+ (-?\d+) \)", text)) / units
south_top = sram_bottom + sram_height + 4
band_bottom = core_top - north_band
entry = re.compile(r"violation type: (\w+) congestion.*?congestion:(\d+)\s*\n\s*bbox = "
                   r"\(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", re.S)

bands = collections.Counter()
columns = collections.Counter()
directions = collections.Counter()
for direction, overflow, x0, y0, x1, y1 in entry.findall(open(report).read()):
    overflow = int(overflow)
    x = (float(x0) + float(x1)) / 2
    y = (float(y0) + float(y1)) / 2
    if abs(y - band_bottom) < 1.5:
        bands["north band edge (1.5 um either side)"] += overflow
    band = "north" if y > band_bottom else "middle" if y > south_top else "south"
    bands[band] += overflow
    columns[int(x // 20) * 20] += overflow
    directions[direction.lower()] += overflow

total = sum(directions.values())
print("overflow %d tracks: %s" % (total, ", ".join("%s %d" % item for item in sorted(directions.items()))))
for band in ("north", "middle", "south", "north band edge (1.5 um either side)"):
    print("%-38s %7d  %5.1f%%" % (band, bands[band], 100.0 * bands[band] / max(total, 1)))
print("by column from the west edge (um): " +
      ", ".join("%d: %d" % item for item in sorted(columns.items())))
