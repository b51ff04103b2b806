import csv
import re
import sys

# Global-route usage at the mouths of the SRAM channels and inside them, from a routing map of
# congestion-map and the placed DEF. A mouth is the band of rows just below the SRAM row, as wide as
# its channel and 2 um more on each side.
MOUTH_DEPTH = 8.0
MOUTH_REACH = 2.0

if len(sys.argv) != 4:
    sys.exit("usage: channel_usage.py PLACED.def MACRO.lef ROUTING.csv")
def_path, lef_path, map_path = sys.argv[1:]

size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", open(lef_path).read())
width, height = float(size.group(1)), float(size.group(2))
text = open(def_path).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
rows = [(int(x), int(count), int(step)) for x, count, step in
        re.findall(r"^ROW \S+ \S+ (\d+) \d+ \S+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M)]
if not rows:
    sys.exit("channel_usage.py: no rows in the DEF")
core_west = min(x for x, _, _ in rows) / units
core_east = max(x + count * step for x, count, step in rows) / units
places = re.findall(r"- \S+ fakeram_256x64 \+ (?:PLACED|FIXED|FIRM) \( (\d+) (\d+) \) (\S+)", text)
if len(places) != 8:
    sys.exit(f"channel_usage.py: {len(places)} capture SRAMs in the DEF, not 8")
srams = sorted((int(x) / units, int(y) / units, orient) for x, y, orient in places)
row_bottom = min(y for _, y, _ in srams)
row_top = row_bottom + height

cells = []
with open(map_path) as stream:
    for row in csv.DictReader(stream):
        cells.append([float(row[key]) for key in ("x0", "y0", "x1", "y1", "value (%)")])
if not cells:
    sys.exit("channel_usage.py: the routing map is empty")


def usage(x0, y0, x1, y1):
    values = [value for cx0, cy0, cx1, cy1, value in cells
              if cx0 < x1 and x0 < cx1 and cy0 < y1 and y0 < cy1]
    if not values:
        sys.exit(f"channel_usage.py: no gcell in ({x0}, {y0}) to ({x1}, {y1})")
    return max(values), sum(values) / len(values)


# Gaps in front of a pin edge, between SRAMs or at an end of the row. An unmirrored SRAM (N) has its pins west.
gaps = []
previous_east = core_west
previous_faces = False
for x, _, orient in srams:
    if x - previous_east > 0.5 and (orient == "N" or previous_faces):
        gaps.append((previous_east, x))
    previous_east = x + width
    previous_faces = orient == "FN"
if previous_faces and core_east - previous_east > 0.5:
    gaps.append((previous_east, core_east))
print(f"SRAM row from y = {row_bottom:.2f} to {row_top:.2f} um")
print("channel x0-x1 (um)   width   mouth max/mean (%)   inside max/mean (%)")
for x0, x1 in gaps:
    mouth = usage(x0 - MOUTH_REACH, row_bottom - MOUTH_DEPTH, x1 + MOUTH_REACH, row_bottom)
    inside = usage(x0, row_bottom, x1, row_top)
    print(f"{x0:7.2f}-{x1:7.2f}   {x1 - x0:5.2f}   {mouth[0]:6.1f} / {mouth[1]:5.1f}        {inside[0]:6.1f} / {inside[1]:5.1f}")

# INNER CORNER
# The band between the notch and the SRAM row, within a channel mouth's depth of the inner corner on
# either side.
die = re.search(r"^DIEAREA (.*);", text, re.M)
die_points = [(int(x) / units, int(y) / units) for x, y in re.findall(r"\( (-?\d+) (-?\d+) \)", die.group(1))]
if len(die_points) != 6:
    sys.exit(f"channel_usage.py: the die has {len(die_points)} points, not the six of an L")
die_height = max(y for _, y in die_points)
inner_x = sorted({x for x, _ in die_points})[1]
half = die_height / 2
corner = usage(inner_x - MOUTH_DEPTH, half, inner_x + MOUTH_DEPTH, row_bottom)
print(f"inner corner at x = {inner_x:.3f} um, band {inner_x - MOUTH_DEPTH:.2f}-{inner_x + MOUTH_DEPTH:.2f} um, "
      f"y {half:.2f}-{row_bottom:.2f} um: max / mean {corner[0]:.1f} / {corner[1]:.1f}%")
