# ============================================================================
# layout_picture.py  Picture of the final layout for the documents
# ============================================================================

# Run as: klayout -b -r layout_picture.py -rd input=GDS -rd top=CELL
#         -rd output=PNG

import os

import pya

# Signal metals, bond pads and the seal ring, without fill and the top
# metal grid, so the SRAMs and the keep-out read at page size
SHOWN = {
    (10, 0):  "#4080c0",
    (30, 0):  "#60a040",
    (50, 0):  "#c0a030",
    (134, 0): "#803060",
    (39, 0):  "#808080",
}
WIDTH  = 700
HEIGHT = 800

view = pya.LayoutView()
view.load_layout(input, True)
view.max_hier()
layout = view.active_cellview().layout()
view.active_cellview().cell = layout.cell(top)

view.clear_layers()
for (layer, datatype), color in SHOWN.items():
    props = pya.LayerProperties()
    props.source = f"{layer}/{datatype}"
    props.fill_color = int(color[1:], 16)
    props.frame_color = int(color[1:], 16)
    props.dither_pattern = 1
    view.insert_layer(view.end_layers(), props)

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
view.save_image(output, WIDTH, HEIGHT)
print(f"{output}: {os.path.getsize(output)} bytes")
