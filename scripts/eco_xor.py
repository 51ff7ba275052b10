#!/usr/bin/env python3
# ============================================================================
#  eco_xor.py    Base layers of a drilled GDS against the base GDS
# ============================================================================
"""Usage: eco_xor.py BASE.gds DRILLED.gds [REPORT]

Every layer of either file is compared, whatever its datatype, except the
metal and via layers from V1 upward, which a metal-only change may redraw.
"""

import sys
import time

import klayout.db as db


def stop(message):
    """A check that cannot run ends with 2, never as a pass or a plain fail."""
    print(message, file=sys.stderr)
    sys.exit(2)

# GDS layer numbers of the kit's layer map that a metal-only change may
# redraw: V1 and M2 up to M9 and V9.
METAL_LAYERS = {20, 21, 25, 30, 35, 40, 45, 50, 55, 60, 65, 70, 75, 80, 85, 90, 95}
THREADS = 4


def layers(layout):
    found = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer not in METAL_LAYERS:
            found[(info.layer, info.datatype)] = index
    return found


def main():
    if len(sys.argv) not in (3, 4):
        stop(__doc__)
    base = db.Layout()
    base.read(sys.argv[1])
    drilled = db.Layout()
    drilled.read(sys.argv[2])
    if len(base.top_cells()) != 1 or len(drilled.top_cells()) != 1:
        stop("eco_xor: each GDS must hold one top cell")
    base_top = base.top_cell()
    drilled_top = drilled.top_cell()
    if base_top.name != drilled_top.name:
        stop(f"eco_xor: top cells {base_top.name} and {drilled_top.name} differ")

    base_layers = layers(base)
    drilled_layers = layers(drilled)
    if not base_layers:
        stop("eco_xor: no base layer in the base GDS")

    # Both files are read hierarchically into one store, so that cells that
    # are alike in both compare once.
    store = db.DeepShapeStore()
    store.threads = THREADS
    lines = [f"{'layer':>9} {'base':>10} {'drilled':>10} {'xor':>8}"]
    differing = 0
    for key in sorted(set(base_layers) | set(drilled_layers)):
        start = time.time()
        base_region = db.Region(base_top.begin_shapes_rec(base_layers[key]), store) \
            if key in base_layers else db.Region()
        drilled_region = db.Region(drilled_top.begin_shapes_rec(drilled_layers[key]), store) \
            if key in drilled_layers else db.Region()
        xor = base_region ^ drilled_region
        count = xor.count()
        if count:
            differing += 1
        lines.append(f"{key[0]:>5}/{key[1]:<3} {base_region.count():>10} {drilled_region.count():>10} {count:>8}"
                     f"  {time.time() - start:.1f} s")
        if count:
            box = xor.bbox()
            lines.append(f"          differs within {box.left * base.dbu:.3f} {box.bottom * base.dbu:.3f} "
                         f"{box.right * base.dbu:.3f} {box.top * base.dbu:.3f} um")
    lines.append(f"{len(set(base_layers) | set(drilled_layers))} base layers compared, {differing} differ")
    lines.append("BASE LAYERS " + ("FAIL" if differing else "PASS"))
    text = "\n".join(lines) + "\n"
    if len(sys.argv) == 4:
        with open(sys.argv[3], "w") as handle:
            handle.write(text)
    print(text, end="")
    sys.exit(1 if differing else 0)


if __name__ == "__main__":
    main()
