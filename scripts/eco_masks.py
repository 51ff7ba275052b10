#!/usr/bin/env python3
# ============================================================================
#  eco_masks.py    Layer by layer comparison of two GDS files
# ============================================================================
"""Usage: eco_masks.py [--equal] [--report FILE] BASE.gds CHANGED.gds

Every layer and datatype of either file is compared. A metal-only change
passes when no base layer differs; the changed metal and via layers are
listed as the masks of the change. With --equal every layer must match.
"""

import argparse
import sys
import time

import klayout.db as db

# GDS layers of the kit's layer map that a metal-only change may redraw
METAL_NAMES = {21: "V1", 20: "M2", 25: "V2", 30: "M3", 35: "V3", 40: "M4", 45: "V4", 50: "M5",
               55: "V5", 60: "M6", 65: "V6", 70: "M7", 75: "V7", 80: "M8", 85: "V8", 90: "M9",
               95: "V9"}
THREADS = 4


def stop(message):
    """A check that cannot run ends with 2, never as a pass or a plain fail."""
    print(f"eco_masks: {message}", file=sys.stderr)
    sys.exit(2)


def read(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        stop(f"cannot read {path}: {error}")
    if len(layout.top_cells()) != 1:
        stop(f"{path} must hold one top cell")
    found = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        found[(info.layer, info.datatype)] = index
    if not found:
        stop(f"no layer in {path}")
    return layout, found


def main():
    parser = argparse.ArgumentParser(usage=__doc__)
    parser.add_argument("--equal", action="store_true")
    parser.add_argument("--report")
    parser.add_argument("base")
    parser.add_argument("changed")
    args = parser.parse_args()

    base, base_layers = read(args.base)
    changed, changed_layers = read(args.changed)
    if base.top_cell().name != changed.top_cell().name:
        stop(f"top cells {base.top_cell().name} and {changed.top_cell().name} differ")

    # Both files in one store, so that cells alike in both compare once
    store = db.DeepShapeStore()
    store.threads = THREADS
    lines = [f"{base.top_cell().name}: {args.changed} against {args.base}", "",
             f"{'layer':>9} {'kind':<6} {'base':>10} {'changed':>10} {'xor':>8}"]
    base_differ = []
    metal_differ = []
    keys = sorted(set(base_layers) | set(changed_layers))
    for key in keys:
        start = time.time()
        regions = []
        for layout, found in ((base, base_layers), (changed, changed_layers)):
            if key in found:
                regions.append(db.Region(layout.top_cell().begin_shapes_rec(found[key]), store))
            else:
                regions.append(db.Region())
        count = (regions[0] ^ regions[1]).count()
        kind = METAL_NAMES.get(key[0], "base")
        if count:
            (base_differ if kind == "base" else metal_differ).append(f"{key[0]}/{key[1]}" + ("" if kind == "base" else f" {kind}"))
        lines.append(f"{key[0]:>5}/{key[1]:<3} {kind:<6} {regions[0].count():>10} {regions[1].count():>10} {count:>8}"
                     f"  {time.time() - start:.1f} s")

    failed = bool(base_differ) or (args.equal and bool(metal_differ))
    lines += ["", f"{len(keys)} layers compared",
              "base layers that differ: " + (", ".join(base_differ) or "none"),
              "metal layers that differ: " + (", ".join(metal_differ) or "none"),
              "MASKS " + ("FAIL" if failed else "PASS") + (" (every layer equal)" if args.equal and not failed else "")]
    text = "\n".join(lines) + "\n"
    if args.report:
        with open(args.report, "w") as handle:
            handle.write(text)
    print(text, end="")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
