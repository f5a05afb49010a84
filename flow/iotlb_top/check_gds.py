# ============================================================================
# check_gds.py : hand-off GDS against the block's LEF
# ============================================================================

import re
import sys

import klayout.db as db

block, gds_path, lef_path = sys.argv[1:4]

size = None
with open(lef_path) as lef:
    for line in lef:
        match = re.match(r"\s+SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", line)
        if match:
            size = (float(match.group(1)), float(match.group(2)))
            break

layout = db.Layout()
layout.read(gds_path)
tops = [cell.name for cell in layout.top_cells()]

problems = []
if size is None:
    problems.append(f"no SIZE in {lef_path}")
if tops != [block]:
    problems.append(f"top cells {tops}, not {block} alone")
else:
    box = layout.top_cell().dbbox()
    found = (box.left, box.bottom, box.width(), box.height())
    if size is None or abs(found[0]) > 0.0005 or abs(found[1]) > 0.0005 \
            or abs(found[2] - size[0]) > 0.0005 or abs(found[3] - size[1]) > 0.0005:
        problems.append(f"bounding box {box} against LEF SIZE {size}")

if problems:
    print(f"FAIL gds {gds_path}")
    for problem in problems:
        print(f"  {problem}")
    sys.exit(1)
print(f"PASS gds {gds_path}: top cell {block}, {box.width():g} by {box.height():g} as the LEF")
