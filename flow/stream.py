import os
import sys

import klayout.db as db

platform = os.environ["PLATFORM_DIR"]
def_file, gds_file = sys.argv[1], sys.argv[2]

technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [os.path.join(platform, "lef", name) for name in (
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram_256x64.lef",
    "fakeram7_128x64.lef",
)]
lefdef.macro_resolution_mode = 1

layout = db.Layout()
layout.read(def_file, options)

# CELL LAYOUTS
# Cells from the DEF are empty shells until the kit's GDS fills them. The SRAMs have no GDS
# on this kit and stay empty cells for the memories' own layout: drawn from their LEF, a
# signal pin 24 nm from the supply bar on its track breaks the M4 spacing rule.
for macro in ("fakeram_256x64", "fakeram7_128x64"):
    if layout.has_cell(macro):
        layout.cell(macro).clear()

cells = db.LoadLayoutOptions()
cells.cell_conflict_resolution = db.LoadLayoutOptions.OverwriteCell
for flavor in ("R", "L", "SL"):
    layout.read(os.path.join(platform, "gds", f"asap7sc7p5t_28_{flavor}_220121a.gds"), cells)

# The cell libraries bring every cell; only those the block uses stay.
names = [cell.name for cell in layout.top_cells()]
if "eridanus" not in names:
    sys.exit(f"no top cell eridanus among {names}")
for cell in layout.top_cells():
    if cell.name != "eridanus":
        layout.delete_cell_rec(cell.cell_index())
layout.write(gds_file)
print(f"wrote {gds_file}: {layout.cells()} cells")
