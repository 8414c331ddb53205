# ==========================================================================
# picture_gds.py
# Picture of the final GDS for the documents
# ==========================================================================

import sys

import klayout.lay as lay

gds, png = sys.argv[1], sys.argv[2]
width = 800

# layer, datatype and colour of what is drawn: active area shows the cell
# density, Metal3 the signal wiring, Metal4 the SRAM arrays
shown = {
    (1, 0):   0xc8c8c8,
    (30, 0):  0x6a9ad8,
    (50, 0):  0x404040,
    (189, 0): 0x000000,
}

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(gds, 0)
view.max_hier()

layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    key = (properties.source_layer, properties.source_datatype)
    properties.visible = key in shown
    if key in shown:
        properties.fill_color = shown[key]
        properties.frame_color = shown[key]
        properties.dither_pattern = 0
    view.set_layer_properties(layer, properties)
    layer.next()

view.zoom_fit()
view.save_image(png, width, int(width * 0.63))
