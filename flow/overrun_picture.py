# Picture of the overrun change

import json
import re

import pya

# Draw the cells' active area, the supply straps and the pins, as the level pictures do
shown = {
    (1, 0): 0x7f9f7f,     # Activ
    (67, 0): 0xc03030,    # Metal5
    (126, 0): 0xd0a020,   # TopMetal1
    (10, 2): 0x2040c0,    # Metal2 pins
    (30, 2): 0x2040c0,    # Metal3 pins
}
SPARE_LAYER = (1000, 0)
NET_LAYER = (1001, 0)

change = json.load(open(globals()["change"]))
used = {spare["instance"] for spare in change["spares"]}
touched = set(change["nets"])

# Read the used spares' places and the touched nets' wire segments from the DEF
text = open(def_file).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
places = {}
for name, master, x, y in re.findall(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                     components):
    if name in used:
        places[name] = (master, int(x) / units, int(y) / units)
segments = []
nets = text[text.index("\nNETS "):text.index("\nEND NETS")]
for entry in nets.split(";\n"):
    match = re.match(r"\s*-\s+(\S+)", entry)
    if not match or match.group(1).replace("\\", "") not in touched:
        continue
    for path in re.split(r"\+ ROUTED|NEW", entry)[1:]:
        # Points of the path, leaving out the offsets of a RECT patch
        points = [match.group(2).split()[:2] for match in re.finditer(r"(RECT\s*)?\(\s*([^)]*)\)", path)
                  if not match.group(1)]
        last = None
        for x, y in points:
            point = (float(x) / units if x != "*" else last[0], float(y) / units if y != "*" else last[1])
            if last is not None and point != last:
                segments.append((last, point))
            last = point

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(gds_file, False)
view.max_hier()
view.clear_layers()
layout = view.active_cellview().layout()
top = layout.top_cell()


def show(layer, datatype, color):
    properties = pya.LayerPropertiesNode()
    properties.source = f"{layer}/{datatype}@1"
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)


for (layer, datatype), color in shown.items():
    show(layer, datatype, color)

# Mark the used spares and the touched nets' wires
spare_layer = layout.layer(pya.LayerInfo(*SPARE_LAYER))
net_layer = layout.layer(pya.LayerInfo(*NET_LAYER))
cell_lib = {cell.name: cell for cell in layout.each_cell()}
for name, (master, x, y) in places.items():
    cell_width = cell_lib[master].dbbox().width() if master in cell_lib else 2.0
    top.shapes(spare_layer).insert(pya.DBox(x, y, x + cell_width, y + 3.78))
for (x0, y0), (x1, y1) in segments:
    top.shapes(net_layer).insert(pya.DPath([pya.DPoint(x0, y0), pya.DPoint(x1, y1)], 1.0))
show(*SPARE_LAYER, 0xd000d0)
show(*NET_LAYER, 0x00a0e0)

# The whole top, with a frame round the change, then the change alone
area = pya.DBox()
for name, (master, x, y) in places.items():
    area += pya.DBox(x, y, x + 5, y + 3.78)
for (x0, y0), (x1, y1) in segments:
    area += pya.DBox(min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
area = area.enlarged(pya.DVector(20, 20))
frame = area.enlarged(pya.DVector(30, 30))
top.shapes(spare_layer).insert(pya.DPath(
    [frame.p1, pya.DPoint(frame.left, frame.top), frame.p2, pya.DPoint(frame.right, frame.bottom), frame.p1], 4.0))
width = int(width)
box = top.dbbox()
view.zoom_fit()
view.save_image(out_file, width, int(round(width * box.height() / box.width())))
print(f"overrun_picture: wrote {out_file}, {len(places)} spares and {len(segments)} wire segments marked")
view.zoom_box(area)
zoom_file = out_file.replace(".png", "_change.png")
view.save_image(zoom_file, width, int(round(width * area.height() / area.width())))
print(f"overrun_picture: wrote {zoom_file}, {area.width():.0f} x {area.height():.0f} um")
