import os
import sys

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
flavours = ["R", "L"]
lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
lef_files += [os.path.join(platform, "lef", f"asap7sc7p5t_28_{flavour}_1x_220121a.lef") for flavour in flavours]
cell_gds = [os.path.join(platform, "gds", f"asap7sc7p5t_28_{flavour}_220121a.gds") for flavour in flavours]

# The platform's technology gives the layer map. Its LEF paths count from the DEF's folder, so
# absolute ones are set here, and cells are read as empty ghost cells for the kit's GDS to fill.
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.macro_resolution_mode = 2

layout = pya.Layout()
layout.read(def_path, options)
top = layout.top_cell()

for path in cell_gds:
    layout.read(path)

# a cell that no GDS filled would stream as an empty box
empty = [cell.name for cell in layout.each_cell() if cell.is_ghost_cell() or (cell.is_empty() and cell.cell_index() != top.cell_index())]
if empty:
    print("cells without layout: " + " ".join(sorted(empty)[:20]))
    sys.exit(1)

# the tile's own cell stays on top, the kit's cells below it as instances
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()
layout.write(gds_path)
print(f"wrote {gds_path}: top cell {top.name}, {sum(1 for _ in layout.each_cell())} cells")
