# ============================================================================
#  gds.py    Stream a routed DEF with cell and block layouts
# ============================================================================

import os
import re
import sys

import klayout.db as db

def_file, gds_file = sys.argv[1:3]
level = os.environ["LEVEL"]
platform = os.path.abspath(os.environ["PLATFORM_DIR"])
macros = os.environ.get("MACROS", "").split()
blocks = os.environ.get("BLOCKS", "").split()
block_gds = [os.path.abspath(path) for path in os.environ.get("BLOCK_GDS", "").split()]
views = os.path.abspath(os.environ.get("BLOCK_VIEWS", "."))

# The kit ships no layout for its fake memories, so their cells stay empty,
# as in every stock block.
empty_allowed = re.compile(r"fakeram.*")

# ----------------------------------------------------------------------------
#  DEF with absolute LEF paths
# ----------------------------------------------------------------------------
# The technology file names its LEF relative to the DEF's folder, and vias
# are lost with only a warning when that path misses, so every LEF is given
# here in full.
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
lefs += [os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")]
lefs += [os.path.join(platform, "lef", f"{macro}.lef") for macro in macros]
lefs += [os.path.join(views, f"{block}.lef") for block in blocks]
for path in lefs:
    if not os.path.isfile(path):
        sys.exit(f"missing LEF {path}")
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(def_file, options)
top = layout.cell(level)
if top is None:
    sys.exit(f"DEF has no cell {level}")

# ----------------------------------------------------------------------------
#  Cell layouts
# ----------------------------------------------------------------------------
# Cells drawn from LEF are emptied and filled from the layouts; vias made
# from the DEF stay.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

cell_gds = [os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds") for vt in ("R", "L", "SL")]
replace = db.LoadLayoutOptions()
replace.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in cell_gds + block_gds:
    if not os.path.isfile(path):
        sys.exit(f"missing GDS {path}")
    print(f"reading {path}")
    layout.read(path, replace)

# ----------------------------------------------------------------------------
#  Checks
# ----------------------------------------------------------------------------
errors = 0
for cell in top.each_child_cell():
    child = layout.cell(cell)
    if child.is_empty() and not child.name.startswith("VIA_"):
        if empty_allowed.fullmatch(child.name):
            print(f"empty cell {child.name}, allowed")
        else:
            print(f"ERROR cell {child.name} has no layout")
            errors += 1
for cell in layout.top_cells():
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()
for block in blocks:
    cell = layout.cell(block)
    if cell is None or cell.is_empty():
        print(f"ERROR block {block} has no layout")
        errors += 1
if errors:
    sys.exit(f"{errors} cells without layout")

layout.write(gds_file)
print(f"wrote {gds_file}: {layout.cells()} cells")
