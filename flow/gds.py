import os
import sys

import klayout.db as db

technology = db.Technology()
technology.load(os.environ["KIT_LYT"])
options = technology.load_layout_options
options.lefdef_config.lef_files = os.environ["GDS_LEFS"].split()
options.lefdef_config.macro_layout_files = os.environ["CELL_GDS"].split()

layout = db.Layout()
layout.read(os.environ["GDS_DEF"], options)

# every cell but the SRAM macros, which have an abstract only, must have its drawn layout; at the top the
# slices' layouts come from their own GDS, SRAM abstracts included
top = layout.top_cell()
empty = [layout.cell(index).name for index in top.called_cells()
         if layout.cell(index).is_empty() and not layout.cell(index).name.startswith("fakeram_")]
if top.is_empty():
    sys.exit(f"gds: top cell {top.name} is empty")
if empty:
    sys.exit(f"gds: {len(empty)} cells without layout, such as {sorted(empty)[0]}")
layout.write(os.environ["GDS_OUT"])
print(f"gds: {os.environ['GDS_OUT']}, {len(list(top.called_cells()))} cells")
