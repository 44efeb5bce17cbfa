# Layout picture of a placed or routed level: klayout -zz -r scripts/layout_picture.py
#   -rd def_file=DEF -rd png_file=PNG [-rd lefs="A.lef B.lef"] [-rd layers="M1,M2"] [-rd width=1600]
#   [-rd markers=DRC_REPORT]
import os
import re

import pya

platform = os.environ["FLOW_HOME"] + "/platforms/asap7/lef/"
kit_lefs = [platform + "asap7_tech_1x_201209.lef", platform + "fakeregfile_64x64.lef"]
kit_lefs += [platform + f"asap7sc7p5t_28_{flavour}_1x_220121a.lef" for flavour in ("L", "R", "SL")]
extra_lefs = [os.path.abspath(name) for name in globals().get("lefs", "").split()]
shown_layers = [name for name in globals().get("layers", "").split(",") if name]
picture_width = int(globals().get("width", "1600"))

# Macro sizes
sizes = {}
for lef in kit_lefs + extra_lefs:
    macro = None
    for line in open(lef):
        found = re.match(r"\s*MACRO\s+(\S+)", line)
        if found:
            macro = found.group(1)
        found = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
        if found and macro:
            sizes[macro] = (float(found.group(1)), float(found.group(2)))

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = kit_lefs + extra_lefs
config.read_lef_with_def = False
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
options.lefdef_config = config
layout = pya.Layout()
layout.read(def_file, options)
top = max(layout.top_cells(), key=lambda cell: cell.bbox().area())

# Instance classes as filled boxes
classes = {"DIE": (999, 0x000000), "BLOCKS": (1000, 0xa0a0a0), "MEMORIES": (1001, 0xffcc00), "CELLS": (1002, 0x3366cc),
           "FLOPS": (1003, 0xcc3333), "CLOCK": (1004, 0x22aa22), "MARKERS": (1005, 0xff00ff)}
targets = {name: layout.layer(pya.LayerInfo(number, 0, name)) for name, (number, _) in classes.items()}
top.shapes(targets["DIE"]).insert(pya.Path([pya.Point(top.bbox().left, top.bbox().bottom),
    pya.Point(top.bbox().left, top.bbox().top), pya.Point(top.bbox().right, top.bbox().top),
    pya.Point(top.bbox().right, top.bbox().bottom), pya.Point(top.bbox().left, top.bbox().bottom)], 200))
for instance in top.each_inst():
    name = instance.cell.name
    if name not in sizes:
        continue
    width, height = sizes[name]
    box = instance.trans * pya.Box(0, 0, int(round(width / layout.dbu)), int(round(height / layout.dbu)))
    if name.startswith("fakeregfile"):
        kind = "MEMORIES"
    elif name.startswith("sauger_"):
        kind = "BLOCKS"
    elif name.startswith(("TAPCELL", "FILLER", "DECAP")):
        continue
    elif name.startswith(("SDF", "DFF")):
        kind = "FLOPS"
    elif name.startswith("ICG") or name.startswith("BUFx12") or name.startswith("BUFx16") or name.startswith("BUFx24"):
        kind = "CLOCK"
    else:
        kind = "CELLS"
    top.shapes(targets[kind]).insert(box)

# Router violations
# Each marker of a detailed-routing report is drawn at least 1.5 um wide, so that single ones show.
marker_file = globals().get("markers", "")
marker_count = 0
if marker_file:
    grow = int(round(0.75 / layout.dbu))
    for line in open(marker_file):
        found = re.search(r"bbox = \(\s*([-\d.]+),\s*([-\d.]+)\)\s*-\s*\(\s*([-\d.]+),\s*([-\d.]+)\)", line)
        if not found:
            continue
        left, bottom, right, top_edge = (int(round(float(value) / layout.dbu)) for value in found.groups())
        centre_x = (left + right) // 2
        centre_y = (bottom + top_edge) // 2
        top.shapes(targets["MARKERS"]).insert(pya.Box(min(left, centre_x - grow), min(bottom, centre_y - grow),
                                                       max(right, centre_x + grow), max(top_edge, centre_y + grow)))
        marker_count += 1
    if marker_count == 0:
        raise RuntimeError(f"layout_picture: no marker read from {marker_file}")
    print("markers", marker_count)

view = pya.LayoutView()
cellview = view.show_layout(layout, True)
view.select_cell(top.cell_index(), cellview)
view.add_missing_layers()
view.max_hier()
iterator = view.begin_layers()
while not iterator.at_end():
    properties = iterator.current().dup()
    info = layout.get_info(iterator.current().layer_index())
    base = info.name.split(".")[0] if info.name else ""
    if info.name in classes:
        colour = classes[info.name][1]
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 1 if info.name == "DIE" else 0
        properties.visible = True
    else:
        properties.visible = base in shown_layers
        properties.dither_pattern = 1
    view.set_layer_properties(iterator, properties)
    iterator.next()

view.set_config("background-color", "#ffffff")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("cell-box-color", "#ffffff")
view.set_config("ghost-cell-visible", "false")
view.zoom_fit()
box = top.dbbox()
height = int(picture_width * box.height() / box.width()) + 1
view.save_image(png_file, picture_width, height)
print("wrote", png_file, picture_width, "x", height)
