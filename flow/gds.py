"""GDS of the routed design: wires and vias from the DEF through the kit's layer map, cells from the kit's GDS."""

import os
import re

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
lef_names = ["asap7_tech_1x_201209", "asap7sc7p5t_28_R_1x_220121a", "asap7sc7p5t_28_L_1x_220121a",
             "asap7sc7p5t_28_SL_1x_220121a", "fakeregfile_128x64", "fakeregfile_64x64"]
lef_files = [os.path.join(platform, "lef", name + ".lef") for name in lef_names]
gds_files = [os.path.join(platform, "gds", name) for name in
             ("asap7sc7p5t_28_R_220121a.gds", "asap7sc7p5t_28_L_220121a.gds", "asap7sc7p5t_28_SL_220121a.gds")]

# The register files have an abstract only, so their cells stay empty.
no_layout = re.compile(r"^fakeregfile_")

# LEF paths are given in full: the technology's own count from the DEF's folder.
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lef_files
config.read_lef_with_def = False
options.lefdef_config = config

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

library = pya.Layout()
for path in gds_files:
    library.read(path)

masters = set()
for path in lef_files:
    masters.update(re.findall(r"^MACRO (\S+)", open(path).read(), re.M))

# Each placed master takes the kit's layout, kept as an instance
replaced = 0
emptied = []
missing = []
for cell in list(layout.each_cell()):
    if cell.name not in masters:
        continue
    source = library.cell(cell.name)
    if source is not None:
        cell.clear()
        cell.copy_tree(source)
        replaced += 1
    elif no_layout.match(cell.name):
        cell.clear()
        emptied.append(cell.name)
    else:
        missing.append(cell.name)
if missing:
    raise RuntimeError(f"gds: no layout for {', '.join(sorted(missing))}")

layout.write(gds_file)
print(f"gds: top {top.name}, {replaced} cells from the kit's GDS, empty by intent: {', '.join(sorted(emptied))}")
