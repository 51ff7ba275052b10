#!/usr/bin/env python3
# ============================================================================
#  congestion_channels.py    Global-route congestion of the slice by channel
# ============================================================================

import argparse
import re
import sys


def fail(text):
    print(f"congestion_channels: FAIL {text}")
    sys.exit(1)


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


def partition_sizes(paths):
    sizes = {}
    for path in paths:
        for name, width, height in re.findall(r"MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", read_text(path), re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def partition_boxes(path, sizes):
    text = read_text(path)
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not die:
        fail(f"{path} has no units or die area")
    scale = float(units.group(1))
    boxes = {}
    for name, master, x, y, orient in re.findall(
            r"-\s+(u_lane\d|u_verify)\s+(\S+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", text):
        if master not in sizes:
            fail(f"no view gives the size of {master}")
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        boxes[name] = (int(x) / scale, int(y) / scale, int(x) / scale + width, int(y) / scale + height)
    if sorted(boxes) != ["u_lane0", "u_lane1", "u_lane2", "u_lane3", "u_verify"]:
        fail(f"{path} places {sorted(boxes)}, five partitions expected")
    die_box = tuple(int(value) / scale for value in die.groups())
    return die_box, boxes


def region_of(x, y, die, boxes):
    lane0, lane1, lane2, lane3, verify = (boxes[name] for name in ("u_lane0", "u_lane1", "u_lane2", "u_lane3", "u_verify"))
    for name, box in boxes.items():
        if box[0] <= x <= box[2] and box[1] <= y <= box[3]:
            return f"over {name}"
    if x < lane0[0]:
        return "west region"
    if x > lane2[2]:
        return "east region"
    if y > max(lane0[3], lane2[3], verify[3]):
        return "north channel"
    if y < min(lane1[1], lane3[1], verify[1]):
        return "south channel"
    if lane0[2] <= x <= verify[0]:
        return "west channel (lanes 0, 1 and verify)"
    if verify[2] <= x <= lane2[0]:
        return "east channel (verify and lanes 2, 3)"
    if x < verify[0]:
        return "middle channel, west"
    return "middle channel, east"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True, help="the top's congestion report")
    parser.add_argument("--def", dest="def_file", required=True, help="a DEF of the top with the partitions placed")
    parser.add_argument("--lef", action="append", required=True, help="a partition's view, once for each")
    arguments = parser.parse_args()

    die, boxes = partition_boxes(arguments.def_file, partition_sizes(arguments.lef))
    text = read_text(arguments.report)
    entries = re.split(r"(?m)^violation type: ", text)
    if entries[0].strip():
        fail(f"unparsed text ahead of the first entry in {arguments.report}")

    counts = {}
    for entry in entries[1:]:
        kind = re.match(r"(Horizontal|Vertical) congestion", entry)
        comment = re.search(r"comment: capacity:(\d+) usage:(\d+) congestion:(\d+)", entry)
        box = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", entry)
        if not kind or not comment or not box:
            fail(f"unparsed entry in {arguments.report}: {entry.splitlines()[0]}")
        x = (float(box.group(1)) + float(box.group(3))) / 2
        y = (float(box.group(2)) + float(box.group(4))) / 2
        region = region_of(x, y, die, boxes)
        edges, tracks = counts.get(region, (0, 0))
        counts[region] = (edges + 1, tracks + int(comment.group(3)))

    print(f"{'region':40s} {'gcells':>7s} {'tracks':>7s}")
    for region in sorted(counts):
        print(f"{region:40s} {counts[region][0]:7d} {counts[region][1]:7d}")
    total = (sum(value[0] for value in counts.values()), sum(value[1] for value in counts.values()))
    print(f"{'total':40s} {total[0]:7d} {total[1]:7d}")
    print(f"FIGURE congested_gcells {total[0]}")
    print(f"FIGURE congested_tracks {total[1]}")


if __name__ == "__main__":
    main()
