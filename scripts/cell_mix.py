#!/usr/bin/env python3
# ==========================================================================
# cell_mix.py : SLVT share, utilization and channel widths
# ==========================================================================

import argparse
import glob
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_(R|L|SL)$")
SPARE = re.compile(r"^spare_g\d{3}_\w+$")
STANDARD = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")


def fail(check, message):
    print(f"cell_mix {check}: FAIL {message}")
    sys.exit(1)


# --------------------------------------------------------------------------
# SLVT share
# --------------------------------------------------------------------------
def slvt(arguments):
    try:
        modules = netlist.read_netlists(arguments.netlist)
    except netlist.NetlistError as error:
        fail("slvt", str(error))
    if arguments.top not in modules:
        fail("slvt", f"top module {arguments.top} not found")
    counts = netlist.leaf_cells(modules, arguments.top)
    unknown = sorted(cell for cell in counts if not STANDARD.search(cell) and cell not in arguments.macro)
    if unknown:
        fail("slvt", f"cells of no known flavour: {' '.join(unknown[:8])}")
    cells = {"R": 0, "L": 0, "SL": 0}
    for cell, count in counts.items():
        if PHYSICAL.match(cell) or cell in arguments.macro:
            continue
        cells[STANDARD.search(cell).group(1)] += count
    total = sum(cells.values())
    if total == 0:
        fail("slvt", "no standard cells")
    share = 100.0 * cells["SL"] / total
    for flavour, name in (("R", "RVT"), ("L", "LVT"), ("SL", "SLVT")):
        print(f"{name:<6}{cells[flavour]:>9}  {100.0 * cells[flavour] / total:6.2f}%")
    print(f"FIGURE slvt_cells {cells['SL']}")
    print(f"FIGURE standard_cells {total}")
    print(f"FIGURE slvt_pct {share:.2f}")
    verdict = "PASS" if share <= arguments.limit else "FAIL"
    print(f"cell_mix slvt: {verdict} {share:.2f}% SLVT of {total} cells (limit {arguments.limit:g}%)")
    return verdict == "PASS"


# --------------------------------------------------------------------------
# DEF and LEF reading
# --------------------------------------------------------------------------
def lef_sizes(paths):
    sizes = {}
    for path in paths:
        try:
            with open(path) as handle:
                text = handle.read()
        except OSError as error:
            raise ValueError(f"cannot read {path}: {error}")
        for name, body in re.findall(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.S | re.M):
            size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
    return sizes


def read_def(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise ValueError(f"cannot read {path}: {error}")
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not units:
        raise ValueError("no UNITS DISTANCE MICRONS")
    scale = float(units.group(1))
    die = re.search(r"^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text, re.M)
    if not die:
        raise ValueError("no rectangular DIEAREA")
    die = [int(value) / scale for value in die.groups()]
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.S | re.M)
    if not section:
        raise ValueError("no COMPONENTS section")
    components = []
    for entry in section.group(2).split(";"):
        entry = entry.strip()
        if not entry:
            continue
        match = re.match(r"^-\s+(\S+)\s+(\S+)", entry)
        if not match:
            raise ValueError(f"cannot parse component {entry[:80]}")
        placed = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", entry)
        location = None
        if placed:
            location = (int(placed.group(2)) / scale, int(placed.group(3)) / scale, placed.group(4))
        components.append((match.group(1), match.group(2), location))
    if len(components) != int(section.group(1)):
        raise ValueError(f"COMPONENTS declares {section.group(1)}, read {len(components)}")
    rows = []
    for row in re.finditer(r"^\s*ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\w+)\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        site, x, y, _, count_x, count_y, step_x, step_y = row.groups()
        rows.append((site, int(x) / scale, int(y) / scale, int(count_x), int(count_y), int(step_x) / scale, int(step_y) / scale))
    return die, components, rows


def default_lefs():
    paths = sorted(glob.glob(os.path.join(PLATFORM, "lef", "asap7sc7p5t_28_*_1x_*.lef")))
    paths += sorted(glob.glob(os.path.join(PLATFORM, "lef", "fakeram*.lef")))
    return paths


def outline(size, location):
    x, y, orient = location
    width, height = size
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


# --------------------------------------------------------------------------
# Utilization
# --------------------------------------------------------------------------
def utilization(arguments):
    try:
        sizes = lef_sizes(default_lefs() + arguments.lef)
        die, components, rows = read_def(arguments.def_file)
    except ValueError as error:
        fail("utilization", str(error))
    if not rows:
        fail("utilization", "no ROW in the DEF")
    missing = sorted({master for _, master, _ in components if master not in sizes})
    if missing:
        fail("utilization", f"no LEF size for {' '.join(missing[:8])}")
    site_height = min(size[1] for name, size in sizes.items() if STANDARD.search(name))
    boxes = []
    for _, x, y, count_x, count_y, step_x, step_y in rows:
        boxes.append((x, y, x + count_x * step_x, y + max(count_y - 1, 0) * step_y + site_height))

    # Rows are cut around macros, so the core spans rows and macros together
    for _, master, location in components:
        if not STANDARD.search(master):
            if location is None:
                fail("utilization", f"macro {master} is not placed")
            boxes.append(outline(sizes[master], location))
    core = (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cell_area = 0.0
    macro_area = 0.0
    for _, master, _ in components:
        if PHYSICAL.match(master):
            continue
        width, height = sizes[master]
        if STANDARD.search(master):
            cell_area += width * height
        else:
            macro_area += width * height
    if any(SPARE.match(name) for name, _, _ in components):
        fail("utilization", f"{arguments.def_file} holds spare cells; the bar is on the floorplan without them")
    value = 100.0 * (cell_area + macro_area) / core_area
    print(f"core              {core[2] - core[0]:9.3f} x {core[3] - core[1]:.3f} um")
    print(f"cell area         {cell_area:9.1f} um2")
    print(f"macro area        {macro_area:9.1f} um2")
    print(f"FIGURE utilization_pct {value:.2f}")

    # Spare cells come after the floorplan, so they are taken from a later
    # DEF of the level and reported beside the figure that the bar judges.
    if arguments.spares:
        try:
            spare_die, spare_components, _ = read_def(arguments.spares)
        except ValueError as error:
            fail("utilization", str(error))
        if spare_die != die:
            fail("utilization", f"{arguments.spares} has another die than {arguments.def_file}")
        spares = [master for name, master, _ in spare_components if SPARE.match(name)]
        if not spares:
            fail("utilization", f"no spare cells in {arguments.spares}")
        missing = sorted({master for master in spares if master not in sizes})
        if missing:
            fail("utilization", f"no LEF size for {' '.join(missing[:8])}")
        spare_area = sum(sizes[master][0] * sizes[master][1] for master in spares)
        with_spares = 100.0 * (cell_area + spare_area + macro_area) / core_area
        print(f"spare cells       {len(spares):9d}")
        print(f"spare cell area   {spare_area:9.1f} um2")
        print(f"FIGURE utilization_spares_pct {with_spares:.2f}")
        print(f"utilization       {value:.2f}% without spare cells, {with_spares:.2f}% with them")
    low = arguments.target - arguments.tolerance
    high = arguments.target + arguments.tolerance
    verdict = "PASS" if low <= value <= high else "FAIL"
    print(f"cell_mix utilization: {verdict} {value:.2f}% without spare cells (limit {low:g} to {high:g}%)")
    return verdict == "PASS"


# --------------------------------------------------------------------------
# Channels between partitions
# --------------------------------------------------------------------------
def channels(arguments):
    try:
        sizes = lef_sizes(default_lefs() + arguments.lef)
        die, components, rows = read_def(arguments.def_file)
    except ValueError as error:
        fail("channels", str(error))
    blocks = {}
    for name, master, location in components:
        if master in arguments.partition:
            if master not in sizes:
                fail("channels", f"no LEF size for {master}")
            if location is None:
                fail("channels", f"{name} is not placed")
            blocks[name] = outline(sizes[master], location)
    if len(blocks) < 2:
        fail("channels", f"{len(blocks)} partition instance(s) found, need two or more")
    names = sorted(blocks)
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            a, b = blocks[first], blocks[second]
            if a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]:
                fail("channels", f"{first} overlaps {second}")

    # A channel is the gap between two facing outlines with nothing between
    found = []
    for first in names:
        for second in names:
            if first == second:
                continue
            a, b = blocks[first], blocks[second]
            for axis in (0, 1):
                other = 1 - axis
                overlap_low = max(a[other], b[other])
                overlap_high = min(a[other + 2], b[other + 2])
                if overlap_high <= overlap_low or b[axis] < a[axis + 2]:
                    continue
                gap_low, gap_high = a[axis + 2], b[axis]
                blocked = False
                for third in names:
                    if third in (first, second):
                        continue
                    c = blocks[third]
                    if c[axis] < gap_high and c[axis + 2] > gap_low and c[other] < overlap_high and c[other + 2] > overlap_low:
                        blocked = True
                if not blocked:
                    found.append((first, second, "x" if axis == 0 else "y", gap_high - gap_low))
    if not found:
        fail("channels", "no facing partitions")
    widest = max(width for _, _, _, width in found)
    print(f"{'between':<24}{'across':<8}{'width um':>10}")
    for first, second, axis, width in sorted(found):
        print(f"{first + ' ' + second:<24}{axis:<8}{width:>10.3f}")
    print(f"FIGURE channel_max_um {widest:.3f}")
    verdict = "PASS" if widest <= arguments.limit else "FAIL"
    print(f"cell_mix channels: {verdict} widest {widest:.3f} um of {len(found)} channels (limit {arguments.limit:g} um)")
    return verdict == "PASS"


def main():
    parser = argparse.ArgumentParser(description="SLVT share, utilization and channel widths")
    checks = parser.add_subparsers(dest="check", required=True)
    share = checks.add_parser("slvt")
    share.add_argument("--top", required=True)
    share.add_argument("--netlist", action="append", required=True)
    share.add_argument("--macro", action="append", default=["fakeram_256x128", "fakeram_256x64", "fakeram7_64x28"])
    share.add_argument("--limit", type=float, default=25.0)
    fill = checks.add_parser("utilization")
    fill.add_argument("--def", dest="def_file", required=True)
    fill.add_argument("--lef", action="append", default=[])
    fill.add_argument("--target", type=float, default=52.0)
    fill.add_argument("--tolerance", type=float, default=1.0)
    fill.add_argument("--spares", help="later DEF of the level, whose spare cells are added to a second figure")
    gaps = checks.add_parser("channels")
    gaps.add_argument("--def", dest="def_file", required=True)
    gaps.add_argument("--lef", action="append", default=[])
    gaps.add_argument("--partition", action="append", default=["asf_lane", "asf_verify"])
    gaps.add_argument("--limit", type=float, default=12.0)
    arguments = parser.parse_args()
    passed = {"slvt": slvt, "utilization": utilization, "channels": channels}[arguments.check](arguments)
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
