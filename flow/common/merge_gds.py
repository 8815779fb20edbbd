# =============================================================================
# merge_gds.py : GDS of a routed level from DEF and cells
# =============================================================================

# KLayout sets def_file, lefs, cells, blocks, allow_empty and out from its
# -rd options, so these names are defined nowhere in this file.

import os
import re
import sys

import pya

# GDS layers of the kit's layout of the DEF's layers
VIAS = {"V0": 18, "V1": 21, "V2": 25, "V3": 35, "V4": 45, "V5": 55, "V6": 65, "V7": 75, "V8": 85, "V9": 95}
METALS = {f"M{level}": 19 if level == 1 else 10 * level for level in range(1, 10)}

rules = [f"{name} : {number}/0" for name, number in VIAS.items()]
for name, number in METALS.items():
    rules += [f"{name} : {number}/0", f"{name}.PIN : {number}/251", f"{name}.LABEL : {number}/2"]
rules.append("DIEAREA : 235/0")

# -----------------------------------------------------------------------------
# DEF with its LEF views
# -----------------------------------------------------------------------------

DBU = 0.00025

options = pya.LoadLayoutOptions()
config = options.lefdef_config
# The reader scales the DEF to its own unit, not to the layout's. Left at its
# default of 1 nm, every wire and cell came out at a quarter of its place.
config.dbu = DBU
config.layer_map = pya.LayerMap.from_string("\n".join(rules))
config.create_other_layers = False
# The reader takes a relative LEF path from the DEF's folder, and makes a
# macro whose LEF it misses an empty cell with only a warning. A mirrored
# copy of such a cell lands a whole height off its place.
missing = [path for path in lefs.split() if not os.path.isfile(path)]
if missing:
    print(f"error: no LEF file {' '.join(missing)}")
    sys.exit(1)
config.lef_files = [os.path.abspath(path) for path in lefs.split()]
# The LEF macros keep their names, which the database's masters carry
lef_macros = set()
for path in lefs.split():
    with open(path) as handle:
        lef_macros |= set(re.findall(r"^\s*MACRO\s+(\S+)", handle.read(), re.M))
# LEF macros become empty cells named after their masters, which the cell
# layouts fill below.
config.macro_resolution_mode = 1
config.produce_cell_outlines = False
config.produce_placement_blockages = False
config.produce_regions = False
config.produce_obstructions = False
config.produce_blockages = False

layout = pya.Layout()
layout.dbu = DBU
layout.read(def_file, options)
top_name = layout.top_cell().name
print(f"def: {def_file}, top cell {top_name}")

with open(def_file) as handle:
    header = handle.read(100_000)
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", header).group(1))
die = pya.DBox(*(float(value) / units for value in
                 re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", header).groups()))

# Macros that the kit ships without a layout (allow_empty) stay black boxes,
# as in the stock flow. The reader draws their LEF pins, and the register
# files' LEF puts pins 24 nm from the ends of their own M4 rails, which the
# deck then counts against M4.S.2 at every such pin.
allowed = re.compile(allow_empty) if allow_empty else None
if allowed:
    for cell in layout.each_cell():
        if allowed.fullmatch(cell.name):
            cell.clear()

# -----------------------------------------------------------------------------
# Cell layouts
# -----------------------------------------------------------------------------

library_names = set()
for gds in cells.split():
    layout.read(gds)
    probe = pya.Layout()
    probe.read(gds)
    library_names |= {cell.name for cell in probe.each_cell()}
    print(f"cells: {gds}")

# A hardened block's GDS holds its own copies of the library cells and vias,
# which would add their shapes a second time to cells of the same name. The
# block's cell is therefore emptied as a placeholder, unused library cells
# are dropped, and the block's GDS is read with existing cells kept, so that
# the cells common to both stay as drawn once.
block_files = blocks.split() if "blocks" in globals() and blocks else []
for gds in block_files:
    probe = pya.Layout()
    probe.read(gds)
    block_names = [cell.name for cell in probe.top_cells()]
    # The DEF's generated vias are named by their cuts, not by their
    # enclosures, so this level and the block can hold two vias of one name
    # and different metal. This level's copies take its own name first.
    for cell in probe.each_cell():
        mine = layout.cell(cell.name)
        if mine is not None and cell.name not in library_names and cell.name not in block_names \
                and cell.name not in lef_macros:
            mine.name = f"{top_name}_{cell.name}"
            print(f"renamed {cell.name} of {top_name} to {mine.name}")
    for name in block_names:
        cell = layout.cell(name)
        if cell is None:
            print(f"error: the level places no cell {name} of {gds}")
            sys.exit(1)
        cell.clear()
        cell.ghost_cell = True
    used = set(layout.cell(top_name).called_cells()) | {layout.cell(top_name).cell_index()}
    for cell in list(layout.each_cell()):
        if cell.cell_index() not in used:
            layout.delete_cell(cell.cell_index())
    keep = pya.LoadLayoutOptions()
    keep.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
    layout.read(gds, keep)
    for name in block_names:
        if layout.cell(name).is_ghost_cell() or layout.cell(name).is_empty():
            print(f"error: block cell {name} stayed empty after reading {gds}")
            sys.exit(1)
    print(f"block: {gds} ({' '.join(block_names)})")

# -----------------------------------------------------------------------------
# Checks and output
# -----------------------------------------------------------------------------

# Library cells that the design does not use become extra top cells.
top = layout.cell(top_name)
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.delete_cell_rec(cell.cell_index())

# The drawing must fill the DEF's die, which a wrong unit shrinks
drawn = top.dbbox()
if not drawn.inside(die.enlarged(0.1, 0.1)) or drawn.width() < 0.9 * die.width() \
        or drawn.height() < 0.9 * die.height():
    print(f"error: the drawing spans {drawn}, the DEF's die {die}")
    sys.exit(1)

empty = []
for index in top.each_child_cell():
    cell = layout.cell(index)
    if cell.is_empty() and cell.child_cells() == 0 and not (allowed and allowed.fullmatch(cell.name)):
        empty.append(cell.name)
if empty:
    print(f"error: {len(empty)} cells without layout: {' '.join(sorted(empty)[:10])}")
    sys.exit(1)

layout.write(out)
print(f"gds: {out}, {len(list(top.each_child_cell()))} cells under {top_name}")
