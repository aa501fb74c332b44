"""GDS of a routed level: the DEF through KLayout with the platform's layer map, cells kept as instances.

Run as: klayout -zz -r flow/stream.py -rd design_def=DEF -rd top=NAME -rd lefs="..." -rd gds="..." -rd out=GDS
"""

import os
import re
import sys

import pya

platform = os.environ["PLATFORM_DIR"]

# Technology from the platform's .lyt, with every LEF named by its absolute path. The .lyt's own paths count from
# the DEF's folder, and a stream from elsewhere would lose its vias with a warning only.
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lefs.split()]  # noqa: F821
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(design_def, options)  # noqa: F821
top_cell = layout.cell(top)  # noqa: F821
if top_cell is None:
    sys.exit(f"ERROR: no cell {top} in the DEF")  # noqa: F821

# Cell views from the DEF are abstracts: each is emptied and filled from the GDS libraries. Via cells stay.
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

# A hardened block's GDS carries its own copies of the standard cells and vias, which replace the library's
# identical ones instead of being added to them.
library_options = pya.LoadLayoutOptions()
library_options.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in gds.split():  # noqa: F821
    layout.read(path, library_options)

# Only the top cell's tree goes out.
output = pya.Layout()
output.dbu = layout.dbu
output.create_cell(top).copy_tree(top_cell)  # noqa: F821

empty = re.compile(os.environ.get("GDS_ALLOW_EMPTY", "^$"))
errors = 0
for cell in output.each_cell():
    if cell.is_empty() and not empty.match(cell.name):
        print(f"ERROR: cell {cell.name} has no layout")
        errors += 1
    if cell.name != top and cell.parent_cells() == 0:  # noqa: F821
        print(f"ERROR: orphan cell {cell.name}")
        errors += 1
if errors:
    sys.exit(1)

output.write(out)  # noqa: F821
print(f"wrote {out} with {output.cells()} cells")  # noqa: F821
