"""Picture of the routed layout from its GDS: the cells' M1 and the signal wires of M2 to M4."""

import pya

# GDS layer and colour of what is drawn
# The upper layers are mostly straps of the grid and would hide the rest.
colours = {19: 0xc8c8c8, 20: 0x1f77b4, 30: 0x2ca02c, 40: 0xd62728}

view = pya.LayoutView()
view.load_layout(gds_file, True)
view.max_hier()
view.clear_layers()
for number, colour in colours.items():
    node = pya.LayerPropertiesNode()
    node.source = f"{number}/0"
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = 0
    node.width = 0
    view.insert_layer(view.end_layers(), node)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.zoom_fit()
view.save_image(png_file, 900, int(900 * float(aspect)))
