# Picture of a level's layout

import pya

# Draw the cells' active area, the supply straps and the pins; the signal wires are left
# out, which keeps the picture small and shows the floorplan
shown = {
    (1, 0): 0x7f9f7f,     # Activ
    (67, 0): 0xc03030,    # Metal5
    (126, 0): 0xd0a020,   # TopMetal1
    (10, 2): 0x2040c0,    # Metal2 pins
    (30, 2): 0x2040c0,    # Metal3 pins
}

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(gds_file, False)
view.max_hier()
view.clear_layers()
layout = view.active_cellview().layout()
for (layer, datatype), color in shown.items():
    properties = pya.LayerPropertiesNode()
    properties.source = f"{layer}/{datatype}@1"
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)

# Mark boxes listed in a file, one "x0 y0 x1 y1" line in microns, such as the spare clusters
if "marks" in globals() and marks:
    mark_layer = layout.layer(pya.LayerInfo(1000, 0))
    for line in open(marks):
        x0, y0, x1, y1 = (float(value) for value in line.split())
        layout.top_cell().shapes(mark_layer).insert(pya.DBox(x0, y0, x1, y1))
    properties = pya.LayerPropertiesNode()
    properties.source = "1000/0@1"
    properties.fill_color = 0xd000d0
    properties.frame_color = 0xd000d0
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
view.zoom_fit()

width = int(width)
box = layout.top_cell().dbbox()
height = int(round(width * box.height() / box.width()))
view.save_image(out_file, width, height)
print(f"picture: wrote {out_file}, {width} x {height} pixels")
