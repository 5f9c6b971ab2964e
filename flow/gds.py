# Stream out a level's layout

import os
import re
import sys

import pya

# Read the routed DEF with the views it was made from; every cell takes the layout of its
# own GDS, never its LEF abstract. The reader takes relative paths from the DEF's folder.
tech = pya.Technology()
tech.load(lyt)
options = tech.load_layout_options
lefdef = options.lefdef_config
lefdef.map_file = os.path.abspath(layer_map)
lefdef.lef_files = [os.path.abspath(path) for path in lefs.split()]
lefdef.read_lef_with_def = False
lefdef.macro_resolution_mode = 2
lefdef.macro_layout_files = [os.path.abspath(path) for path in cell_gds.split()]

layout = pya.Layout()
layout.read(def_file, options)
top_cell = layout.top_cell()
print(f"gds: read {def_file}, top cell {top_cell.name}, {layout.cells()} cells")

# Every cell must have a layout, except the SRAMs' empty placeholder cells
placeholder = re.compile(allow_empty) if allow_empty else None
empty = []
for cell in layout.each_cell():
    if cell.cell_index() == top_cell.cell_index():
        continue
    if cell.bbox().empty() and not (placeholder and placeholder.fullmatch(cell.name)):
        empty.append(cell.name)
if empty:
    print(f"gds: {len(empty)} cells without a layout: {' '.join(sorted(empty)[:20])}")
    sys.exit(1)

# Leave the time of writing out, so that the same layout gives the same file
save_options = pya.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
layout.write(out_file, save_options)
print(f"gds: wrote {out_file}")
