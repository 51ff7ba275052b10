# ============================================================================
#  picture_gds.py    PNG of a merged GDS below the top grid
# ============================================================================

import os
import re
import struct
import sys
import zlib

import klayout.db as db
import klayout.lay as lay

gds_file, png_file = sys.argv[1:3]
level = os.environ["LEVEL"]
platform = os.path.abspath(os.environ["PLATFORM_DIR"])
width = int(os.environ.get("PICTURE_WIDTH", "1200"))

layout = db.Layout()
layout.read(gds_file)
top = layout.cell(level)
if top is None:
    sys.exit(f"GDS has no cell {level}")

# ----------------------------------------------------------------------------
#  Picture layers
# ----------------------------------------------------------------------------
METALS           = [19, 20, 30, 40, 50, 60]
MEMORY           = 1010
PARTITION        = 1011
LABEL            = 1012
LABEL_BACKGROUND = 1013
CELLS            = 1020
TOP_CELLS        = 1021
TOP_ROUTING      = 1100

# The top's own routing moves to layers of its own, so that the channels
# take other colours than the partitions.
for number in METALS:
    source = layout.layer(number, 0)
    target = layout.layer(TOP_ROUTING + number, 0)
    top.move(source, target)

# The kit ships no layout for its fake memories, so their cells are empty
# in the GDS. Each gets a box of its LEF size.
memory_layer = layout.layer(MEMORY, 0)
memories = 0
for cell in layout.each_cell():
    if not cell.name.startswith("fakeram"):
        continue
    lef = open(os.path.join(platform, "lef", f"{cell.name}.lef")).read()
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", lef, re.M)
    if size is None:
        sys.exit(f"no SIZE in {cell.name}.lef")
    cell.shapes(memory_layer).insert(db.DBox(0, 0, float(size.group(1)), float(size.group(2))))
    memories += 1
if memories == 0:
    sys.exit("GDS has no memory cells")
memory_boxes = [polygon.bbox().to_dtype(layout.dbu) for polygon in db.Region(top.begin_shapes_rec(memory_layer))]

# The placed logic of each level, without fillers and tap cells
physical_only = re.compile(r"(FILLER|TAPCELL).*")
for cell in [top] + [layout.cell(index) for index in top.each_child_cell()]:
    boxes = db.Region()
    for instance in cell.each_inst():
        child = instance.cell
        if child.is_leaf() and "_ASAP7_" in child.name and not physical_only.match(child.name):
            boxes.insert(instance.bbox())
    if not boxes.is_empty():
        number = TOP_CELLS if cell.cell_index() == top.cell_index() else CELLS
        cell.shapes(layout.layer(number, 0)).insert(boxes.merged())

# ----------------------------------------------------------------------------
#  Partition outlines and labels
# ----------------------------------------------------------------------------
# A label goes at the free spot nearest its partition's centre, at most
# 10 um high and no wider than the partition.
partition_layer = layout.layer(PARTITION, 0)
label_layer = layout.layer(LABEL, 0)
background_layer = layout.layer(LABEL_BACKGROUND, 0)
partitions = 0
for instance in top.each_inst():
    if instance.cell.child_cells() == 0:
        continue
    box = instance.dbbox()
    inner = box.enlarged(-2.0, -2.0)
    top.shapes(partition_layer).insert(box)

    name = str(instance.property(1) or instance.cell.name)
    size = min(10.0, (box.width() - 8.0) / (0.9 * len(name)))
    half = db.DVector(0.9 * size * len(name) / 2 + 2.0, size / 2 + 1.5)
    best = None
    for step_x in range(-40, 41):
        for step_y in range(-40, 41):
            centre = box.center() + db.DVector(2.0 * step_x, 2.0 * step_y)
            background = db.DBox(centre - half, centre + half)
            if not background.inside(inner) or any(background.overlaps(memory) for memory in memory_boxes):
                continue
            distance = centre.distance(box.center())
            if best is None or distance < best[0]:
                best = (distance, centre, background)
    if best is None:
        sys.exit(f"no room for the label of {name}")

    text = db.DText(name, db.DTrans(best[1]))
    text.size = size
    text.halign = db.HAlign.HAlignCenter
    text.valign = db.VAlign.VAlignCenter
    top.shapes(label_layer).insert(text)
    top.shapes(background_layer).insert(best[2])
    partitions += 1
if partitions == 0:
    sys.exit(f"{level} has no partitions")
print(f"{partitions} partitions, {len(memory_boxes)} memories")

# ----------------------------------------------------------------------------
#  View
# ----------------------------------------------------------------------------
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-font", "2")
view.set_config("apply-text-trans", "true")
view.set_config("drawing-workers", os.environ.get("THREADS", "4"))
view.show_layout(layout, False)
view.max_hier()
view.clear_layers()

# Only the layers listed are drawn, so M7 to M9 and every via stay out.
# Partitions take cool colours and the top's channels warm ones.
STYLES = [
    # layer                 colour     dither  width
    (19,                    "#c4c4c4", 0,      0),
    (20,                    "#a8bcd8", 0,      0),
    (30,                    "#b4ccb8", 0,      0),
    (40,                    "#9cb0d0", 0,      0),
    (50,                    "#b8b0d4", 0,      0),
    (60,                    "#90b4c8", 0,      0),
    (TOP_ROUTING + 19,      "#c4c4c4", 0,      0),
    (TOP_ROUTING + 20,      "#e8b078", 0,      0),
    (TOP_ROUTING + 30,      "#e0c878", 0,      0),
    (TOP_ROUTING + 40,      "#e09870", 0,      0),
    (TOP_ROUTING + 50,      "#e8c090", 0,      0),
    (TOP_ROUTING + 60,      "#d8a850", 0,      0),
    (CELLS,                 "#506c90", 0,      0),
    (TOP_CELLS,             "#a04818", 0,      0),
    (MEMORY,                "#c02828", 0,      0),
    (PARTITION,             "#000000", 1,      2),
    (LABEL_BACKGROUND,      "#ffffff", 0,      0),
    (LABEL,                 "#000000", 0,      0),
]
for number, colour, dither, line in STYLES:
    node = lay.LayerPropertiesNode()
    node.source = f"{number}/0@1"
    node.fill_color = int(colour[1:], 16)
    node.frame_color = int(colour[1:], 16)
    node.dither_pattern = dither
    node.width = line
    view.insert_layer(view.end_layers(), node)

# Lines two pixels wide keep the labels legible at the README's width.
box = top.dbbox()
height = round(width * box.height() / box.width())
png = view.get_pixels_with_options(width, height, 2, 1, 0.0, box).to_png_data()

# ----------------------------------------------------------------------------
#  Generated-file note
# ----------------------------------------------------------------------------
# A tEXt chunk right after the 33 bytes of signature and header
note = b"Comment\0Generated by make pictures (flow/picture_gds.py) from the routed GDS of " + level.encode()
chunk = struct.pack(">I", len(note)) + b"tEXt" + note + struct.pack(">I", zlib.crc32(b"tEXt" + note))
with open(png_file, "wb") as out:
    out.write(png[:33] + chunk + png[33:])
print(f"wrote {png_file}: {width} x {height}")
