import os
import re
import sys

import pya

# Set by klayout -rd NAME=VALUE
names = globals()
tech_file = names["tech"]
def_file = names["def"]
out_file = names["out"]
# KLayout takes relative LEF paths from the DEF's folder
lef_files = [os.path.abspath(name) for name in names["lefs"].split()]
cell_files = [os.path.abspath(name) for name in names["cells"].split()]
empty_pattern = re.compile(names.get("empty", "^$"))

technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
# The technology file's own LEF path counts from the DEF's folder too, and a
# stream without it loses its vias, so the files are named in full.
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False
# Cells come from their GDS alone, never from LEF outlines
options.lefdef_config.macro_resolution_mode = 2

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# A partition's GDS comes ahead of the cell libraries, and the first layout
# read for a cell is kept.
library_options = pya.LoadLayoutOptions()
library_options.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.SkipNewCell
for cell_file in cell_files:
    layout.read(cell_file, library_options)

# Library cells that the design doesn't place
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

missing = []
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.is_empty() and not empty_pattern.search(cell.name):
        missing.append(cell.name)
if missing:
    print("STREAM cells without layout: " + " ".join(sorted(missing)))
    sys.exit(1)

layout.write(out_file)
print("STREAM %s: %d cells under %s" % (out_file, len(top.called_cells()), top.name))
