"""Streams the final DEF to GDS with the layouts of the kit's cells and SRAMs, in KLayout.

Run as: klayout -zz -r flow/gds.py -rd def_file=DEF -rd gds_file=OUT -rd layer_map=MAP -rd lef_files="A B" -rd cell_gds="C D"
"""
import sys

import pya

# Variables given with -rd
def_file = globals()["def_file"]
gds_file = globals()["gds_file"]
layer_map = globals()["layer_map"]
lef_files = globals()["lef_files"].split()
cell_gds = globals()["cell_gds"].split()

# The LEF files are named with full paths, so the vias and pins do not depend on the DEF's folder.
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = layer_map
config.read_lef_with_def = False
config.lef_files = lef_files
config.produce_cell_outlines = False
config.produce_placement_blockages = False
config.produce_regions = False
# Cells are placed as references only, and their layouts come from the kit's GDS below.
config.macro_resolution_mode = 2

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
design_cells = {cell.name for cell in layout.each_cell()}

# Kit layouts replace the empty cells of the same name.
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in cell_gds:
    layout.read(path, merge)

# Only the design's own hierarchy is written.
for cell in list(layout.each_cell()):
    if cell.cell_index() != top.cell_index() and cell.is_top():
        cell.delete()

empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty() and cell.name in design_cells)
if empty:
    print(f"gds: {len(empty)} cells have no layout, such as {', '.join(empty[:5])}")
    sys.exit(1)

# No time stamps, so that a rebuild of the same DEF gives the same bytes
save = pya.SaveLayoutOptions()
save.gds2_write_timestamps = False
layout.write(gds_file, save)
print(f"gds: wrote {gds_file}, top cell {top.name}, {layout.cells()} cells")
