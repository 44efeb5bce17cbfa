# GDS from the finished DEF and the kit's cell layouts (klayout -zz -r, variables by -rd)
import os
import sys

import pya


def fail(message):
    # KLayout ends a script that raises SystemExit with status 0 and prints nothing, so a fault is
    # printed and the status set here.
    print(message, file=sys.stderr)
    sys.exit(1)


technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
# KLayout takes a relative LEF path from the DEF's folder, and a macro whose LEF it did not find
# becomes an empty dummy, so that a mirrored instance lands one macro height off (run R08: the
# north tile row of the top sat over the spine). Every path is made absolute and must exist.
lefs = [os.path.abspath(path) for path in lef_files.split(",")]
missing = [path for path in lefs if not os.path.isfile(path)]
if missing:
    fail(f"stream: LEF files not found: {' '.join(missing)}")
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(in_def, options)
top = layout.cell(design_name)

# Cell views from the LEFs are emptied, so that the kit's layouts fill them.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for path in gds_files.split(","):
    layout.read(path)

# Only the design's own tree is written.
result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(design_name).copy_tree(top)
# Macros with no layout in the kit (the fakeregfile memories) stay as empty cells.
black_boxes = set(filter(None, globals().get("empty_cells", "").split(",")))
empty = [cell.name for cell in result.each_cell() if cell.is_empty() and cell.name not in black_boxes]
orphans = [cell.name for cell in result.each_cell() if cell.name != design_name and cell.parent_cells() == 0]
if empty or orphans:
    fail(f"stream: {len(empty)} cells without layout ({' '.join(empty[:5])}), {len(orphans)} orphan cells")
# Without timestamps the same DEF always streams to the same file.
save_options = pya.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
result.write(out_file, save_options)
print(f"stream: {out_file} with {sum(1 for _ in result.each_cell())} cells")
