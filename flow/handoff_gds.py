# Read-back of a level's GDS (klayout -zz -r, variables by -rd): one top cell of the level's name,
# the outline of its abstract, and layout in every hardened block it holds
import sys

import pya


def fail(message):
    print(f"handoff FAIL: {message}")
    sys.exit(1)


layout = pya.Layout()
try:
    layout.read(gds_file)
except RuntimeError as error:
    fail(f"{gds_file} does not load: {error}")

tops = [cell.name for cell in layout.top_cells()]
if tops != [design_name]:
    fail(f"{gds_file} has the top cells {tops}, not {design_name} alone")
top = layout.cell(design_name)

# The kit's layouts carry the outline as their boundary layer, so the box of all shapes is
# compared with the abstract's size to within one placement site.
box = top.dbbox()
width, height = (float(value) for value in lef_size.split())
if abs(box.width() - width) > 0.054 or abs(box.height() - height) > 0.27:
    fail(f"{gds_file} spans {box.width():.3f} x {box.height():.3f} um, the abstract {width:.3f} x {height:.3f} um")

empty = []
blocks = []
for index in top.each_child_cell():
    child = layout.cell(index)
    if child.name.startswith("sauger_"):
        blocks.append(child.name)
        if child.is_empty() or child.bbox().empty():
            empty.append(child.name)
if empty:
    fail(f"hardened blocks without layout in {gds_file}: {' '.join(empty)}")
print(f"READBACK gds {design_name}: {box.width():.3f} x {box.height():.3f} um, {layout.cells()} cells, "
      f"hardened blocks with layout: {' '.join(blocks) or 'none'}")
print("handoff gds PASS")
