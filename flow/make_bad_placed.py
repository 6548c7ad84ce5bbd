#!/usr/bin/env python3
"""Bad inputs for the placed-design check: make_bad_placed.py GOOD.sdc GOOD.def FOLDER"""
import re
import sys

good_sdc, good_def, folder = sys.argv[1:4]

sdc = open(good_sdc).read()
misspelt, count = re.subn(r"\{egr_data\*", "{egr_date*", sdc, count=1)
if count != 1:
    sys.exit("no egress port group in " + good_sdc)
open(folder + "/bad.sdc", "w").write(misspelt)

placed = re.compile(r"^(\s+- \S+ fakeregfile_64x64 \+ (?:FIXED|PLACED) \( )(-?\d+) (-?\d+)( \).*)$")
moved = None
lines = []
for line in open(good_def):
    match = placed.match(line)
    if match and moved is None:
        head, x, y, tail = match.groups()
        line = "%s%d %s%s\n" % (head, int(x) + 10, y, tail)
        moved = line.split()[1]
    lines.append(line)
if moved is None:
    sys.exit("no placed SRAM in " + good_def)
open(folder + "/bad.def", "w").writelines(lines)
print("bad.sdc: egr_data* misspelt; bad.def: %s moved 10 nm east" % moved)
