# ----------------------------------------------------------------------
# gds.py    Routed DEF merged with the cell layouts
# ----------------------------------------------------------------------

import os
import re
import sys

import klayout.db as db

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
def_file, gds_file = sys.argv[1:3]
top_name = "pearlite"

# The SRAMs of the kit ship with no layout, so their cells stay empty
# here as in the kit's own flow.
empty_allowed = re.compile(r"^fakeram_")

# ----------------------------------------------------------------------
# DEF with the kit's layer map
# ----------------------------------------------------------------------

# LEF paths are given in full, because the technology file counts its
# own from the DEF's folder.
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lef_dir = os.path.join(platform, "lef")
options.lefdef_config.lef_files = [
    os.path.join(lef_dir, "asap7_tech_1x_201209.lef"),
    os.path.join(lef_dir, "asap7sc7p5t_28_L_1x_220121a.lef"),
    os.path.join(lef_dir, "asap7sc7p5t_28_SL_1x_220121a.lef"),
    os.path.join(lef_dir, "asap7sc7p5t_28_R_1x_220121a.lef"),
    os.path.join(lef_dir, "fakeram_256x128.lef"),
    os.path.join(lef_dir, "fakeram_256x64.lef"),
]
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(def_file, options)
top = layout.cell(top_name)
if top is None:
    sys.exit(f"gds: no cell {top_name} in {def_file}")

# ----------------------------------------------------------------------
# Cell layouts
# ----------------------------------------------------------------------

# The DEF reader draws each cell from its LEF. Those drawings are
# cleared and the cells filled from the kit's GDS, vias aside.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()

gds_dir = os.path.join(platform, "gds")
for flavour in ("L", "SL", "R"):
    layout.read(os.path.join(gds_dir, f"asap7sc7p5t_28_{flavour}_220121a.gds"))

missing = sorted(
    layout.cell(index).name
    for index in top.called_cells()
    if layout.cell(index).is_empty()
    and not layout.cell(index).name.startswith("VIA")
    and not empty_allowed.match(layout.cell(index).name)
)
if missing:
    sys.exit("gds: no layout for " + ", ".join(sorted(missing)[:10]))

# ----------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------

# Only the design's hierarchy is written, not the unused cells of the
# kit's files.
output = db.Layout()
output.dbu = layout.dbu
output_top = output.create_cell(top_name)
output_top.copy_tree(top)

writer = db.SaveLayoutOptions()
writer.format = "GDS2"
output.write(gds_file, writer)
print(f"gds: wrote {gds_file} with {output.cells()} cells")
