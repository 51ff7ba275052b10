# ============================================================================
#  handoff_gds.py    Hand-off GDS read back in KLayout
# ============================================================================

import hashlib
import re
import sys

import klayout.db as db

gds_file, level, built_gds, def_file = sys.argv[1:5]

# Instances of the partitions that the slice must hold
expected_blocks = {"asf_top": {"asf_lane": 4, "asf_verify": 1}}

# The kit's fake memories have no layout.
empty_allowed = re.compile(r"fakeram.*|VIA_.*")


def fail(message):
    print(f"handoff_gds: FAIL {level}: {message}")
    sys.exit(1)


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for chunk in iter(lambda: handle.read(1 << 20), b""):
            sha.update(chunk)
    return sha.hexdigest()


if digest(gds_file) != digest(built_gds):
    fail(f"{gds_file} differs from {built_gds}")

die = None
with open(def_file) as handle:
    for line in handle:
        found = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
        if found:
            die = [int(value) / 1000.0 for value in found.groups()]
            break
if die is None:
    fail(f"no DIEAREA in {def_file}")

layout = db.Layout()
try:
    layout.read(gds_file)
except RuntimeError as error:
    fail(f"unreadable: {error}")

tops = [cell.name for cell in layout.top_cells()]
if tops != [level]:
    fail(f"top cells {tops}, expected {level} alone")
top = layout.cell(level)

# Outline of the drawn shapes against the DEF's die
box = top.dbbox()
print(f"FIGURE bbox_um {box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f}")
print(f"FIGURE die_um {die[0]:.3f} {die[1]:.3f} {die[2]:.3f} {die[3]:.3f}")
outline = db.Box(*[round(value / layout.dbu) for value in die])
if not outline.contains(top.bbox().p1) or not outline.contains(top.bbox().p2):
    fail(f"shapes reach outside the die: {box} against {outline.to_dtype(layout.dbu)}")

# Cells without layout
empty = [layout.cell(index).name for index in top.each_child_cell()
         if layout.cell(index).is_empty() and not empty_allowed.fullmatch(layout.cell(index).name)]
if empty:
    fail(f"{len(empty)} cells without layout, first {empty[:5]}")

counts = {}
for instance in top.each_inst():
    name = instance.cell.name
    counts[name] = counts.get(name, 0) + (instance.size() if instance.is_regular_array() else 1)
for block, number in expected_blocks.get(level, {}).items():
    if counts.get(block, 0) != number:
        fail(f"{counts.get(block, 0)} instances of {block}, expected {number}")
    if layout.cell(block).is_empty():
        fail(f"{block} has no layout")

layers = sorted(f"{info.layer}/{info.datatype}" for info in layout.layer_infos())
print(f"FIGURE cells {layout.cells()}")
print(f"FIGURE layers {len(layers)}")
blocks = ", ".join(f"{counts.get(block, 0)} {block}" for block in expected_blocks.get(level, {}))
print(f"handoff_gds: PASS {level}: one top cell, {layout.cells()} cells, {len(layers)} layers, "
      f"outline {box.width():.2f} x {box.height():.2f} um within the die{', ' + blocks if blocks else ''}")
