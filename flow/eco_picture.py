# Picture of the region of a functional change, its new cells outlined

import re
import pya

# Places of the new cells from the DEF's components
added = set()
for line in open(changes):
    fields = line.rstrip("\n").split("\t")
    if fields[0] == "added" and not fields[2].startswith("sg13g2_fill"):
        added.add(fields[1])
units = 1000
boxes = []
component = re.compile(r"^\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)")
for line in open(def_file):
    if line.startswith("UNITS DISTANCE MICRONS"):
        units = int(line.split()[3])
    match = component.match(line)
    if match and match.group(1).replace("\\", "") in {name.replace("\\", "") for name in added}:
        boxes.append((int(match.group(3)) / units, int(match.group(4)) / units))
if not boxes:
    raise SystemExit("picture: no new cell found in the DEF")

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(gds_file, False)
view.max_hier()
view.clear_layers()
layout = view.active_cellview().layout()

# Outline each new cell on a layer of the picture's own
marks = layout.layer(255, 0)
for x, y in boxes:
    layout.top_cell().shapes(marks).insert(pya.DBox(x - 1.0, y - 1.0, x + 4.0, y + 4.78))
shown = {
    (1, 0): 0xb0c8b0,     # Activ
    (8, 0): 0x8080c0,     # Metal1
    (10, 0): 0x60a0e0,    # Metal2
    (30, 0): 0xa0d060,    # Metal3
    (255, 0): 0xe02020,   # new cells
}
for (layer, datatype), color in shown.items():
    properties = pya.LayerPropertiesNode()
    properties.source = f"{layer}/{datatype}@1"
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = 1 if layer != 255 else 0
    view.insert_layer(view.end_layers(), properties)

# Frame the 300 um square that holds the most new cells; repair buffers out on long nets fall
# outside it
half = 150.0
center = max(boxes, key=lambda c: sum(abs(x - c[0]) <= half and abs(y - c[1]) <= half for x, y in boxes))
inside = [(x, y) for x, y in boxes if abs(x - center[0]) <= half and abs(y - center[1]) <= half]
margin = 20.0
region = pya.DBox(min(x for x, _ in inside) - margin, min(y for _, y in inside) - margin,
                  max(x for x, _ in inside) + margin, max(y for _, y in inside) + margin)
view.zoom_box(region)
width = int(width)
height = int(round(width * region.height() / region.width()))
view.save_image(out_file, width, height)
print(f"picture: {len(inside)} of {len(boxes)} new cells in {region}, wrote {out_file}, {width} x {height} pixels")
