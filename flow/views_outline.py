import re
import sys

import pya

lef_text = open(lef).read()  # noqa: F821 (set by klayout -rd)
size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", lef_text, re.M)
origin = re.search(r"^\s*ORIGIN\s+(\S+)\s+(\S+)\s*;", lef_text, re.M)
if size is None or origin is None:
    print(f"views outline: no SIZE or ORIGIN in {lef}")  # noqa: F821
    sys.exit(1)
left = -float(origin.group(1))
bottom = -float(origin.group(2))
lef_box = pya.DBox(left, bottom, left + float(size.group(1)), bottom + float(size.group(2)))

layout = pya.Layout()
layout.read(gds)  # noqa: F821
tops = layout.top_cells()
if len(tops) != 1:
    print(f"views outline: {len(tops)} top cells in {gds}")  # noqa: F821
    sys.exit(1)
gds_box = tops[0].dbbox()

# equal to the database unit of the GDS
if lef_box.to_itype(layout.dbu) != gds_box.to_itype(layout.dbu):
    print(f"views outline: LEF outline {lef_box} differs from GDS top cell {tops[0].name} {gds_box} FAILED")
    sys.exit(1)
print(f"views outline: LEF outline equals the GDS bounding box of {tops[0].name}, {gds_box}")
