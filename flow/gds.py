import os
import sys

import klayout.db as db

# INPUTS
def_file, gds_file = sys.argv[1], sys.argv[2]
platform = os.environ.get("PLATFORM_DIR") or os.path.join(os.environ["FLOW_HOME"], "platforms/asap7")
tech_lef = f"{platform}/lef/asap7_tech_1x_201209.lef"
cell_lefs = [f"{platform}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "SL", "R")]
macro_lefs = [f"{platform}/lef/fakeram_256x128.lef"]
cell_gds = [f"{platform}/gds/asap7sc7p5t_28_{vt}_220121a.gds" for vt in ("L", "SL", "R")]
abstract_only = ("fakeram_256x128",)

# DEF WITH THE PLATFORM'S LAYER MAP
# LEF paths are given in full, since the technology file counts them from the DEF's folder.
technology = db.Technology()
technology.load(f"{platform}/KLayout/asap7.lyt")
options = technology.load_layout_options
options.lefdef_config.lef_files = [tech_lef] + cell_lefs + macro_lefs
options.lefdef_config.read_lef_with_def = False
layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()
used = {layout.cell(index).name for index in top.called_cells()}

# CELL LAYOUTS
# Each cell that the DEF places is replaced by its layout from the library.
replace = db.LoadLayoutOptions()
replace.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for gds in cell_gds:
    layout.read(gds, replace)
missing = []
for name in sorted(used):
    cell = layout.cell(name)
    if name in abstract_only:
        continue
    if cell is None or cell.is_empty():
        missing.append(name)

# Library cells that the design does not use are dropped.
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()
if missing:
    print(f"cells without layout: {' '.join(missing)}")
    sys.exit(1)

layout.write(gds_file)
print(f"wrote {gds_file}: top {top.name}, {len(used)} cells used, {len(abstract_only)} kept as abstracts")
