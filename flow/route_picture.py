"""Picture of the routed layout from its GDS: signal metal M2 to M7 over the cells' M1."""

import pya

# GDS layer and colour of what is drawn
colours = {19: 0xb0b0b0, 20: 0x1f77b4, 30: 0x2ca02c, 40: 0xd62728, 50: 0x9467bd, 60: 0xff7f0e, 70: 0x17becf}

view = pya.LayoutView()
view.load_layout(gds_file, True)
view.max_hier()
view.clear_layers()
for number, colour in colours.items():
    node = pya.LayerPropertiesNode()
    node.source = f"{number}/0"
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = 1 if number == 19 else 0
    view.insert_layer(view.end_layers(), node)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
view.save_image(png_file, 1200, int(1200 * float(aspect)))
