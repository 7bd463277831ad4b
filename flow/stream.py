"""Stream the final DEF to GDS with the cells kept as instances of the kit's layouts."""

import glob
import os
import sys

import klayout.db as db

definition, output = sys.argv[1], sys.argv[2]
platform = os.environ["PLATFORM_DIR"]
top_name = "tfe"

technology = db.Technology()
technology.load(f"{platform}/KLayout/asap7.lyt")
options = technology.load_layout_options
config = options.lefdef_config

# The layer map's LEF paths count from the DEF's folder, so every LEF is
# given here with its full path. Without the technology LEF the vias of the
# routing would be lost with only a warning.
sram_masters = ["fakeram_256x128", "fakeram7_64x256"]
config.lef_files = [f"{platform}/lef/asap7_tech_1x_201209.lef"] + [
    f"{platform}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "R", "SL")
] + [f"{platform}/lef/{master}.lef" for master in sram_masters]
config.read_lef_with_def = False

layout = db.Layout()
layout.read(definition, options)
top = layout.cell(top_name)
if top is None:
    sys.exit(f"{definition} has no cell {top_name}")

# Cell layouts replace the LEF views. The SRAMs have no layout in the kit and
# stay as their LEF pins, black boxes for the decks.
cell_files = [f"{platform}/gds/asap7sc7p5t_28_{vt}_220121a.gds" for vt in ("L", "R", "SL")]
merge = db.LoadLayoutOptions()
merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in cell_files:
    layout.read(path, merge)

# Library cells that the design does not use become top cells of their own.
for cell in list(layout.top_cells()):
    if cell.name != top_name:
        layout.prune_cell(cell.cell_index(), -1)

used = {layout.cell(index).name for index in top.called_cells()}
missing = sorted(name for name in used if layout.cell(name).is_empty() and name not in sram_masters)
if missing:
    sys.exit(f"cells without layout: {' '.join(missing)}")
library = {cell.name for cell in layout.each_cell() if cell.name in used and "VIA" not in cell.name.upper()}
print(f"{output}: {len(library)} library cells in use, SRAMs as black boxes: {' '.join(sorted(set(sram_masters) & used))}")

layout.write(output)
