#!/usr/bin/env python3
# ============================================================================
#  eco_picture.py    PNG of a metal-only change: the shapes that differ
# ============================================================================
"""Usage: eco_picture.py LEVEL BASE.gds CHANGED.gds WHOLE.png ZOOM.png

Draws the changed level's placed cells and memories faintly and, bright on
top, every metal and via shape that differs between the two GDS files
(exclusive or, layer by layer, over the flattened top cell, or over the
top cell's own shapes alone with PICTURE_OWN_SHAPES=1, which leaves out
the partitions that the level holds). WHOLE.png
shows the whole level, ZOOM.png the box around the changes, 3 um wider.
The check fails when no shape differs or when a base layer differs.
"""

import os
import re
import struct
import sys
import zlib

import klayout.db as db
import klayout.lay as lay

# GDS layer numbers of the kit's metals and vias, bottom up
METALS = {21: "V1", 20: "M2", 25: "V2", 30: "M3", 35: "V3", 40: "M4", 45: "V4", 50: "M5",
          55: "V5", 60: "M6", 65: "V6", 70: "M7", 75: "V7", 80: "M8", 85: "V8", 90: "M9"}
COLOURS = {20: "#1f5fd0", 30: "#159a3c", 40: "#c06000", 50: "#8a2be2", 60: "#c01818", 70: "#008c8c",
           80: "#606000", 90: "#404040"}
CELLS, MEMORY, CHANGED = 1020, 1010, 2000


def stop(message):
    print(f"eco_picture: {message}", file=sys.stderr)
    sys.exit(2)


def read(path, level):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        stop(f"cannot read {path}: {error}")
    top = layout.cell(level)
    if top is None:
        stop(f"{path} has no cell {level}")
    return layout, top


def layer_map(layout):
    found = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        found[(info.layer, info.datatype)] = index
    return found


def main():
    if len(sys.argv) != 6:
        stop(__doc__)
    level, base_gds, changed_gds, whole_png, zoom_png = sys.argv[1:]
    width = int(os.environ.get("PICTURE_WIDTH", "1200"))
    base, base_top = read(base_gds, level)
    changed, top = read(changed_gds, level)
    base_layers, changed_layers = layer_map(base), layer_map(changed)

    # Exclusive or of every layer; only metals and vias may differ
    own = os.environ.get("PICTURE_OWN_SHAPES", "0") == "1"

    def shapes(cell, index):
        it = cell.begin_shapes_rec(index)
        if own:
            it.max_depth = 0
        return db.Region(it)

    differ = {}
    for key in sorted(set(base_layers) | set(changed_layers)):
        old = shapes(base_top, base_layers[key]) if key in base_layers else db.Region()
        new = shapes(top, changed_layers[key]) if key in changed_layers else db.Region()
        xor = old ^ new
        if xor.is_empty():
            continue
        if key[1] != 0 or key[0] not in METALS:
            stop(f"base layer {key[0]}/{key[1]} differs")
        differ[key[0]] = xor
    if not differ:
        stop("no shape differs between the two files")

    # Faint cells and memories of the changed level, flattened into a
    # layout of their own, which holds nothing else. The kit's memories are
    # empty cells in the GDS, so each takes the box of its LEF size.
    platform = os.environ.get("PLATFORM_DIR")
    if not platform:
        stop("PLATFORM_DIR is not set")
    picture = db.Layout()
    picture.dbu = changed.dbu
    canvas = picture.create_cell(level)
    boxes = db.Region()
    memories = db.Region()
    physical_only = re.compile(r"(FILLER|TAPCELL).*")
    sizes = {}
    for it in top.begin_instances_rec():
        child = it.inst_cell()
        trans = it.trans() * it.inst_trans()
        if child.name.startswith("fakeram"):
            if child.name not in sizes:
                lef = open(os.path.join(platform, "lef", f"{child.name}.lef")).read()
                size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", lef, re.M)
                if size is None:
                    stop(f"no SIZE in {child.name}.lef")
                sizes[child.name] = db.DBox(0, 0, float(size.group(1)), float(size.group(2))).to_itype(changed.dbu)
            memories.insert(trans * sizes[child.name])
        elif child.is_leaf() and "_ASAP7_" in child.name and not physical_only.match(child.name):
            boxes.insert(trans * child.bbox())
    canvas.shapes(picture.layer(CELLS, 0)).insert(boxes.merged())
    canvas.shapes(picture.layer(MEMORY, 0)).insert(memories.merged())
    outline = top.bbox()

    # Changed shapes: metals by their own colour, vias in black
    extent = db.Box()
    for number, xor in differ.items():
        canvas.shapes(picture.layer(CHANGED + number, 0)).insert(xor)
        extent += xor.bbox()

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("drawing-workers", os.environ.get("THREADS", "4"))
    view.show_layout(picture, False)
    view.max_hier()
    view.clear_layers()
    styles = [(CELLS, "#d8d8d8", 0, 0), (MEMORY, "#f0c8c8", 0, 0)]
    for number in sorted(differ):
        colour = COLOURS.get(number, "#000000")
        styles.append((CHANGED + number, colour, 0, 3))
    for number, colour, dither, line in styles:
        node = lay.LayerPropertiesNode()
        node.source = f"{number}/0@1"
        node.fill_color = int(colour[1:], 16)
        node.frame_color = int(colour[1:], 16)
        node.dither_pattern = dither
        node.width = line
        view.insert_layer(view.end_layers(), node)

    note = (f"Comment\0Generated by make eco-pictures (scripts/eco_picture.py) from the GDS of {level} "
            f"before and after the metal-only change").encode()
    chunk = struct.pack(">I", len(note)) + b"tEXt" + note + struct.pack(">I", zlib.crc32(b"tEXt" + note))
    whole = outline.to_dtype(changed.dbu)
    zoom = extent.to_dtype(changed.dbu).enlarged(3.0, 3.0)
    for png_file, box in ((whole_png, whole), (zoom_png, zoom)):
        # At most width pixels either way
        scale = width / max(box.width(), box.height())
        width_px, height = max(1, round(scale * box.width())), max(1, round(scale * box.height()))
        png = view.get_pixels_with_options(width_px, height, 1, 1, 0.0, box).to_png_data()
        with open(png_file, "wb") as out:
            out.write(png[:33] + chunk + png[33:])
        print(f"wrote {png_file}: {width_px} x {height}, {box.width():.2f} x {box.height():.2f} um")
    layers = ", ".join(METALS[number] for number in sorted(differ, key=lambda n: list(METALS).index(n)))
    print(f"eco_picture: {level}: changed layers {layers}; changes within {zoom.width() - 6:.2f} x "
          f"{zoom.height() - 6:.2f} um at ({zoom.left + 3:.2f}, {zoom.bottom + 3:.2f})")


if __name__ == "__main__":
    main()
