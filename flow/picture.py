"""Picture of a placed DEF: cells on M1, register files by their M4 pins and blockage, and the M9 straps."""

import os

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [os.path.join(platform, "lef", name + ".lef") for name in
                    ("asap7_tech_1x_201209", "asap7sc7p5t_28_R_1x_220121a", "asap7sc7p5t_28_L_1x_220121a",
                     "fakeregfile_128x64", "fakeregfile_64x64")]
options.lefdef_config = config

# Layer number and colour of what is drawn
colours = {31: 0x000000, 12: 0x9a9a9a, 18: 0x2a5fa0, 28: 0xc0392b}

view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()
layers = view.begin_layers()
while not layers.at_end():
    node = layers.current().dup()
    number = node.source_layer
    node.visible = number in colours and node.source_datatype == 0
    if node.visible:
        node.fill_color = colours[number]
        node.frame_color = colours[number]
        node.dither_pattern = {12: 2, 18: 0}.get(number, 1)
    view.set_layer_properties(layers, node)
    layers.next()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
view.save_image(png_file, 900, int(900 * float(aspect)))
