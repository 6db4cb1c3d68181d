# GDS of a level: its final DEF with the kit's cell layouts merged in.
# klayout -zz -r gds_merge.py -rd design=DEF -rd gds=OUT -rd lyt=LYT -rd lefs="..." -rd cells="..." -rd empty="PATTERNS"

import fnmatch
import os
import sys

import pya

technology = pya.Technology()
technology.load(lyt)
options = technology.load_layout_options
# The reader looks for a relative LEF path from the DEF's folder and goes on
# without a file that it can't find, so every path is made absolute and checked.
lef_paths = [os.path.abspath(path) for path in lefs.split()]
absent = [path for path in lef_paths if not os.path.isfile(path)]
if absent:
    print("gds_merge: no LEF file " + ", ".join(absent))
    sys.exit(1)
options.lefdef_config.lef_files = lef_paths
options.lefdef_config.macro_resolution_mode = 2

layout = pya.Layout()
layout.read(design, options)
top = layout.top_cell()

merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in cells.split():
    layout.read(path, merge)

missing = []
for cell_index in top.called_cells():
    cell = layout.cell(cell_index)
    if cell.is_empty() and not any(fnmatch.fnmatch(cell.name, pattern) for pattern in empty.split()):
        missing.append(cell.name)
if missing:
    print("gds_merge: no layout for " + ", ".join(sorted(missing)))
    sys.exit(1)

save = pya.SaveLayoutOptions()
save.add_cell(top.cell_index())
layout.write(gds, save)
print(f"gds_merge: {top.name} written to {gds}")
