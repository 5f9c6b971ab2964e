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
view.zoom_fit()

width = int(width)
box = layout.top_cell().dbbox()
height = int(round(width * box.height() / box.width()))
view.save_image(out_file, width, height)
print(f"picture: wrote {out_file}, {width} x {height} pixels")
