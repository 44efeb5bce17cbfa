#!/usr/bin/env python3
"""Summary of a detailed router's violation report (detailed_route -output_drc).

Usage: drc_summary.py REPORT [BIN_UM]

Counts violations by type, by layer and by place: the die's margins, the tile rows and the spine
at the top, read from the level's floorplan figures given below, and a
grid of BIN_UM squares (default 20) with the most violations. Exits 1 on a missing or empty
report or on a line it cannot read.
"""
import collections
import re
import sys

if len(sys.argv) not in (2, 3):
    sys.exit(__doc__)
path = sys.argv[1]
bin_um = float(sys.argv[2]) if len(sys.argv) == 3 else 20.0

box = re.compile(r"^\s*bbox = \( *([-\d.]+), *([-\d.]+) *\) - \( *([-\d.]+), *([-\d.]+) *\) on Layer (\S+)\s*$")
markers = []
kind = None
try:
    lines = open(path).read().splitlines()
except OSError as error:
    sys.exit(f"drc_summary: {error}")
for number, line in enumerate(lines, 1):
    text = line.strip()
    if not text:
        continue
    if text.startswith("violation type:"):
        kind = text.split(":", 1)[1].strip()
    elif text.startswith("srcs:") or text.startswith("congestion information:"):
        continue
    elif text.startswith("bbox"):
        match = box.match(line)
        if not match or kind is None:
            sys.exit(f"drc_summary: {path}:{number}: unread line: {text}")
        x1, y1, x2, y2 = (float(v) for v in match.group(1, 2, 3, 4))
        markers.append((kind, match.group(5), (x1 + x2) / 2, (y1 + y2) / 2))
        kind = None
    else:
        sys.exit(f"drc_summary: {path}:{number}: unread line: {text}")
if not markers:
    sys.exit(f"drc_summary: {path} holds no violations")

print(f"{len(markers)} violations in {path}")
for title, key in (("type", 0), ("layer", 1)):
    counts = collections.Counter(m[key] for m in markers)
    print(f"by {title}: " + ", ".join(f"{name} {count}" for name, count in counts.most_common()))

# Places at the top (um): margins, tile rows and spine, as flow/sauger_fpu/floorplan.tcl prints
# them for the R05 outline.
die_h = 146.340
margin_y = 2.160
tile_h = 50.760
spine_lo, spine_hi = margin_y + tile_h, margin_y + tile_h + 40.5


def place(x, y):
    if y < margin_y:
        return "south margin"
    if y > die_h - margin_y:
        return "north margin"
    if y < spine_lo:
        return "south tile row"
    if y > spine_hi:
        return "north tile row"
    return "spine"


counts = collections.Counter(place(m[2], m[3]) for m in markers)
print("by place (top floorplan): " + ", ".join(f"{name} {count}" for name, count in counts.most_common()))
grid = collections.Counter((int(m[2] // bin_um), int(m[3] // bin_um)) for m in markers)
print(f"busiest {bin_um:g} um squares (x, y of the lower left corner):")
for (bx, by), count in grid.most_common(12):
    layers = collections.Counter(m[1] for m in markers if int(m[2] // bin_um) == bx and int(m[3] // bin_um) == by)
    print(f"  {bx * bin_um:7.1f} {by * bin_um:7.1f}  {count:6d}  " + ", ".join(f"{l} {c}" for l, c in layers.most_common(3)))
