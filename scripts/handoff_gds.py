# usage: klayout -b -rd gds=FILE -rd lane_lef=FILE -r scripts/handoff_gds.py
import re
import sys

import pya

with open(lane_lef) as lef:
    width, height = (float(size) for size in re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)", lef.read()).groups())

layout = pya.Layout()
layout.read(gds)
tops = [cell.name for cell in layout.top_cells()]
if tops != ["fulda_ddc"]:
    print(f"top cells {tops}, not fulda_ddc alone")
    sys.exit(1)

top = layout.top_cell()
empty = []
for index in top.each_child_cell():
    cell = layout.cell(index)
    if cell.bbox().empty():
        empty.append(cell.name)

# The top's GDS holds the lane's layout only if the lane was routed when it
# was written. Otherwise the lane cell is left empty.
lane = layout.cell("ddc_lane")
if lane is None or lane.bbox().empty():
    print("ddc_lane has no layout in the top's GDS")
    sys.exit(1)
box = lane.dbbox()
if abs(box.width() - width) > 0.001 or abs(box.height() - height) > 0.001:
    print(f"ddc_lane layout is {box.width():.3f} x {box.height():.3f} um, its LEF {width:.3f} x {height:.3f} um")
    sys.exit(1)

print(f"ddc_lane merged, {box.width():.3f} x {box.height():.3f} um as in its LEF")
print("empty cells: " + (", ".join(sorted(empty)) if empty else "none"))
