# Layout picture from the GDS
#
# Usage: $PYTHON_EXE scripts/gds_image.py LAYOUT.gds LAYER_PROPERTIES.lyp OUT.png MACRO.lef... [--width N]
# Draws the upper metals of the top cell with the kit's colours, the SRAM
# outlines in blue and the block's pins in red.

import re
import sys

import klayout.db as db
import klayout.lay as lay

arguments = sys.argv[1:]
width = 900
if "--width" in arguments:
    index = arguments.index("--width")
    width = int(arguments[index + 1])
    del arguments[index:index + 2]
gds, properties, out, *lefs = arguments

# Read the SRAM sizes, since the kit's SRAM cells have no layout
sizes = {}
for lef in lefs:
    text = open(lef).read()
    for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
        size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
        sizes[name] = (float(size.group(1)), float(size.group(2)))
print(f"SRAM sizes from {len(lefs)} LEF files: {sizes}", flush=True)

print(f"Reading {gds}", flush=True)
view = lay.LayoutView()
view.load_layout(gds, True)
view.load_layer_props(properties)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("ghost-cells-visible", "false")
layout = view.cellview(0).layout()
top = layout.top_cell()

# Draw each SRAM's outline on a layer of its own, in memory only
outline = layout.layer(db.LayerInfo(236, 0, "SRAM"))
count = 0
for instance in top.each_inst():
    name = instance.cell.name
    if name not in sizes:
        continue
    box = db.DBox(0, 0, *sizes[name]).transformed(instance.dcplx_trans)
    top.shapes(outline).insert(box)
    count += 1
print(f"SRAM outlines drawn: {count}", flush=True)

# Show M5 to M7, the pins and the outlines, and hide the rest
shown = {("M5", "drawing"): 0x8a9a8a, ("M6", "drawing"): 0x9a8a7a, ("M7", "drawing"): 0x6a7a9a}
pins = {"M4", "M5", "M6", "M7"}
iterator = view.begin_layers()
while not iterator.at_end():
    node = iterator.current()
    words = node.name.split()
    key = tuple(words[3:5]) if len(words) >= 5 else ()
    node.visible = key in shown or (len(key) == 2 and key[0] in pins and key[1] == "pin")
    if key in shown:
        node.fill_color = node.frame_color = shown[key]
    elif node.visible:
        node.fill_color = node.frame_color = 0xd01010
        node.dither_pattern = 0
        node.width = 3
    iterator.next()
sram = lay.LayerPropertiesNode()
sram.source = "236/0@1"
sram.fill_color = sram.frame_color = 0x2050c0
sram.dither_pattern = 5
sram.width = 2
view.insert_layer(view.end_layers(), sram)
view.zoom_fit()

box = top.dbbox()
height = int(width * box.height() / box.width())
print(f"Top cell {top.name}, {box.width():.2f} x {box.height():.2f} um, drawing {width} x {height}", flush=True)
view.save_image(out, width, height)
print(f"Wrote {out}")
