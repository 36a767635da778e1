# ----------------------------------------------------------------------------
# gds.py: final DEF and cell layouts merged into one GDS
# ----------------------------------------------------------------------------

# Run in KLayout's batch mode with these variables (-rd NAME=VALUE):
# def_file, gds_out, tech_file, lef_files, cell_gds, allow_empty.

import re
import sys

import pya

lef_files = lef_files.split()
cell_gds = cell_gds.split()

# ----------------------------------------------------------------------------
# DEF with the platform's layer map
# ----------------------------------------------------------------------------

# The technology file names its LEF relative to the DEF's folder, so the
# LEF files are given with full paths. Without them the vias are lost with
# only a warning. Every macro is first drawn from its LEF, so that a macro
# without a layout keeps its pins and outline.
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = lef_files
lefdef.read_lef_with_def = False
lefdef.macro_resolution_mode = 1
options.lefdef_config = lefdef

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# ----------------------------------------------------------------------------
# Cell layouts
# ----------------------------------------------------------------------------

library = pya.Layout()
for path in cell_gds:
    library.read(path)
library_cells = {cell.name: cell for cell in library.each_cell()}

# Cells of the LEF macros; the others are vias of the DEF
macros = set()
for path in lef_files:
    with open(path) as lef:
        macros.update(re.findall(r"^\s*MACRO\s+(\S+)", lef.read(), re.MULTILINE))

# Each cell keeps its place in the hierarchy and takes its content from the
# library, so that instances stay instances. A macro without a layout (the
# SRAMs) is streamed as an empty cell. Drawing its LEF pins as metal would
# make it a macro with a layout of its own, and the DRC would then judge the
# abstract's own pin-to-stripe gaps as the design's.
missing = []
for cell in list(layout.each_cell()):
    if cell.cell_index() == top.cell_index():
        continue
    source = library_cells.get(cell.name)
    if source is None:
        if cell.name in macros and not re.match(allow_empty, cell.name):
            missing.append(cell.name)
        elif cell.name in macros:
            cell.clear()
        continue
    cell.clear()
    cell.copy_tree(source)

if missing:
    print("no layout for cells: " + " ".join(sorted(missing)))
    sys.exit(1)

# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------

for cell in list(layout.each_cell()):
    if cell.cell_index() != top.cell_index() and cell.is_empty() and cell.parent_cells() == 0:
        cell.delete()

save = pya.SaveLayoutOptions()
save.format = "GDS2"
layout.write(gds_out, save)
print("wrote %s with %d cells" % (gds_out, layout.cells()))
