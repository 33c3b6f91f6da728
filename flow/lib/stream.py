# ============================================================================
# stream.py: routed DEF to GDS, merged with the cell layouts
# ============================================================================

import os
import re
import sys

import klayout.db as db

TECH, DEF, TOP, OUT = sys.argv[1:5]
LEFS = os.environ["STREAM_LEFS"].split()
CELL_GDS = os.environ["STREAM_GDS"].split()
BLOCK_GDS = os.environ.get("STREAM_BLOCK_GDS", "").split()

# Cells that the kit ships without a layout, kept as black boxes.
EMPTY_ALLOWED = re.compile(r"fakeram.*")

# ----------------------------------------------------------------------------
# DEF with absolute LEF paths
# ----------------------------------------------------------------------------

# The technology file's own LEF paths count from the DEF's folder, and a
# miss only drops the signal vias with a warning, so every LEF is given
# here by its full path.
technology = db.Technology()
technology.load(TECH)
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(lef) for lef in LEFS]
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(DEF, options)
top = layout.cell(TOP)
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

# ----------------------------------------------------------------------------
# Cell and block layouts
# ----------------------------------------------------------------------------

for gds in CELL_GDS:
    layout.read(gds)

# A hardened block's GDS carries the kit's cells again: those are replaced
# rather than drawn twice.
block_options = db.LoadLayoutOptions()
block_options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for gds in BLOCK_GDS:
    layout.read(gds, block_options)

# ----------------------------------------------------------------------------
# Checks and output
# ----------------------------------------------------------------------------

result = db.Layout()
result.dbu = layout.dbu
result.create_cell(TOP).copy_tree(top)

errors = 0
for cell in result.each_cell():
    if cell.name == TOP:
        continue
    if cell.is_empty() and not EMPTY_ALLOWED.fullmatch(cell.name):
        print(f"ERROR: cell {cell.name} has no layout")
        errors += 1
    if cell.parent_cells() == 0:
        print(f"ERROR: cell {cell.name} is not placed under {TOP}")
        errors += 1
vias = sum(1 for cell in result.each_cell() if cell.name.startswith("VIA_"))
print(f"{TOP}: {result.cells()} cells, {vias} via cells")
if vias == 0:
    print("ERROR: no via cells, the LEFs were not read")
    errors += 1
if errors:
    sys.exit(1)
# The name ends in .tmp until the make rule moves it into place.
save_options = db.SaveLayoutOptions()
save_options.format = "GDS2"
# No time stamps, so that the same database always gives the same bytes:
# sign-off's levels check matches a partition's GDS by its content.
save_options.gds2_write_timestamps = False
result.write(OUT, save_options)
