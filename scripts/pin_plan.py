#!/usr/bin/env python3
# ==========================================================================
# pin_plan.py : pin plans from a released abstract, and their check
# ==========================================================================

import argparse
import hashlib
import os
import sys

CHECK = "pin_plan"
COLUMNS = ("pin", "direction", "edge", "layer", "x_min", "y_min", "x_max", "y_max")
ORIENTATIONS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")


class CheckError(Exception):
    pass


def read_text(path, what):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise CheckError(f"cannot read {what} {path}: {error.strerror}")


def to_nm(value, where):
    try:
        return round(float(value) * 1000)
    except ValueError:
        raise CheckError(f"{where}: '{value}' is no coordinate")


def um(value):
    return f"{value / 1000:.3f}"


# --------------------------------------------------------------------------
# Edges
# --------------------------------------------------------------------------
def edge_of(rect, die, where):
    x_min, y_min, x_max, y_max = rect
    width, height = die
    edges = []
    if x_min == 0:
        edges.append("left")
    if x_max == width:
        edges.append("right")
    if y_min == 0:
        edges.append("bottom")
    if y_max == height:
        edges.append("top")
    if len(edges) != 1:
        raise CheckError(f"{where}: shape {rect} touches {len(edges)} edges of the die")
    return edges[0]


# --------------------------------------------------------------------------
# LEF abstract
# --------------------------------------------------------------------------
# Signal pins with one shape each; supply pins follow the grid and are
# left to it.
def lef_pins(path):
    text = read_text(path, "LEF")
    die = None
    pins = {}
    name = None
    pin = None
    layer = None
    for number, line in enumerate(text.splitlines(), 1):
        words = line.split("#", 1)[0].replace(";", " ").split()
        if not words:
            continue
        where = f"{path}:{number}"
        if words[0] == "SIZE" and name is None:
            if len(words) != 4 or words[2] != "BY":
                raise CheckError(f"{where}: unparsed SIZE line")
            die = (to_nm(words[1], where), to_nm(words[3], where))
        elif words[0] == "PIN":
            name = words[1]
            pin = {"direction": None, "use": "SIGNAL", "shapes": []}
        elif name is not None and words[0] == "END" and len(words) == 2 and words[1] == name:
            pins[name] = pin
            name = None
        elif name is not None and words[0] == "DIRECTION":
            pin["direction"] = words[1]
        elif name is not None and words[0] == "USE":
            pin["use"] = words[1]
        elif name is not None and words[0] == "LAYER":
            layer = words[1]
        elif name is not None and words[0] == "RECT":
            if len(words) != 5:
                raise CheckError(f"{where}: unparsed RECT line")
            rect = tuple(to_nm(word, where) for word in words[1:])
            pin["shapes"].append((layer, rect))
    if die is None:
        raise CheckError(f"{path}: no SIZE of the macro")
    if name is not None:
        raise CheckError(f"{path}: pin {name} has no END")
    signal = {}
    for name, pin in pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if len(pin["shapes"]) != 1:
            raise CheckError(f"{path}: pin {name} has {len(pin['shapes'])} shapes, one expected")
        layer, rect = pin["shapes"][0]
        signal[name] = (pin["direction"], edge_of(rect, die, f"{path} pin {name}"), layer, rect)
    if not signal:
        raise CheckError(f"{path}: no signal pins")
    return die, signal


# --------------------------------------------------------------------------
# DEF of a built level
# --------------------------------------------------------------------------
def transform(box, origin, orientation):
    x0, y0, x1, y1 = box
    ox, oy = origin
    corners = []
    for x, y in ((x0, y0), (x1, y1)):
        x, y = {
            "N": (x, y), "S": (-x, -y), "E": (-y, x), "W": (y, -x),
            "FN": (-x, y), "FS": (x, -y), "FE": (y, x), "FW": (-y, -x),
        }[orientation]
        corners.append((x + ox, y + oy))
    (ax, ay), (bx, by) = corners
    return (min(ax, bx), min(ay, by), max(ax, bx), max(ay, by))


def def_pins(path):
    text = read_text(path, "DEF")
    units = None
    die = None
    statements = []
    section = False
    statement = []
    for number, line in enumerate(text.splitlines(), 1):
        words = line.replace("(", " ( ").replace(")", " ) ").replace(";", " ; ").split()
        if not words:
            continue
        if not section:
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(word) for word in words if word.lstrip("-").isdigit()]
                if len(numbers) != 4:
                    raise CheckError(f"{path}:{number}: unparsed DIEAREA")
                die = numbers
            elif words[0] == "PINS":
                section = True
            continue
        if words[:2] == ["END", "PINS"]:
            break
        statement.extend(words)
        if statement and statement[-1] == ";":
            statements.append(statement)
            statement = []
    else:
        raise CheckError(f"{path}: no PINS section")
    if units != 1000:
        raise CheckError(f"{path}: DEF units {units}, 1000 expected")
    if die is None or die[0] != 0 or die[1] != 0:
        raise CheckError(f"{path}: no die area from the origin")
    pins = {}
    for words in statements:
        if words[0] != "-":
            raise CheckError(f"{path}: unparsed pin statement {' '.join(words[:6])}")
        name = words[1]
        direction = None
        use = "SIGNAL"
        boxes = []
        origin = None
        orientation = None
        index = 2
        while index < len(words):
            word = words[index]
            if word == "DIRECTION":
                direction = words[index + 1]
            elif word == "USE":
                use = words[index + 1]
            elif word == "LAYER":
                numbers = [int(value) for value in words[index + 2:index + 12] if value.lstrip("-").isdigit()][:4]
                if len(numbers) != 4:
                    raise CheckError(f"{path}: pin {name} has an unparsed LAYER shape")
                boxes.append((words[index + 1], tuple(numbers)))
            elif word in ("PLACED", "FIXED", "COVER"):
                numbers = [int(value) for value in words[index + 1:index + 5] if value.lstrip("-").isdigit()]
                orientation = words[index + 5]
                if len(numbers) != 2 or orientation not in ORIENTATIONS:
                    raise CheckError(f"{path}: pin {name} has an unparsed placement")
                origin = tuple(numbers)
            index += 1
        if use in ("POWER", "GROUND"):
            continue
        if origin is None:
            raise CheckError(f"{path}: pin {name} is not placed")
        if len(boxes) != 1:
            raise CheckError(f"{path}: pin {name} has {len(boxes)} shapes, one expected")
        layer, box = boxes[0]
        rect = transform(box, origin, orientation)
        pins[name] = (direction, edge_of(rect, (die[2], die[3]), f"{path} pin {name}"), layer, rect)
    if not pins:
        raise CheckError(f"{path}: no signal pins")
    return (die[2], die[3]), pins


# --------------------------------------------------------------------------
# Plan file
# --------------------------------------------------------------------------
def write_plan(arguments):
    die, pins = lef_pins(arguments.lef)
    with open(arguments.lef, "rb") as handle:
        digest = hashlib.sha256(handle.read()).hexdigest()
    lines = [
        f"# Pin plan of {arguments.level}, generated by scripts/pin_plan.py; do not edit.",
        f"# Source: {arguments.source}, abstract SHA-256 {digest}",
        "# Coordinates in um from the die origin, each pin one rectangle.",
        f"die\t{um(die[0])}\t{um(die[1])}",
        "\t".join(COLUMNS),
    ]
    for name in sorted(pins):
        direction, edge, layer, rect = pins[name]
        lines.append("\t".join([name, direction, edge, layer] + [um(value) for value in rect]))
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"{CHECK}: wrote {len(pins)} pins of {arguments.level} to {arguments.output}")


def read_plan(path):
    text = read_text(path, "pin plan")
    die = None
    pins = {}
    header = False
    for number, line in enumerate(text.splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        where = f"{path}:{number}"
        if fields[0] == "die":
            if len(fields) != 3:
                raise CheckError(f"{where}: unparsed die line")
            die = (to_nm(fields[1], where), to_nm(fields[2], where))
        elif tuple(fields) == COLUMNS:
            header = True
        elif header and len(fields) == len(COLUMNS):
            name, direction, edge, layer = fields[:4]
            if name in pins:
                raise CheckError(f"{where}: pin {name} planned twice")
            rect = tuple(to_nm(value, where) for value in fields[4:])
            if die is None:
                raise CheckError(f"{where}: pin before the die line")
            if edge_of(rect, die, f"{where} pin {name}") != edge:
                raise CheckError(f"{where}: pin {name} is planned on {edge} but its shape lies elsewhere")
            pins[name] = (direction, edge, layer, rect)
        else:
            raise CheckError(f"{where}: unparsed line")
    if die is None or not pins:
        raise CheckError(f"{path}: no die or no pins")
    return die, pins


# --------------------------------------------------------------------------
# Check of a built level against its plan
# --------------------------------------------------------------------------
def check(arguments):
    plan_die, plan = read_plan(arguments.plan)
    if arguments.def_file:
        die, built = def_pins(arguments.def_file)
        source = arguments.def_file
    else:
        die, built = lef_pins(arguments.lef)
        source = arguments.lef
    misses = []
    if die != plan_die:
        misses.append(f"die {um(die[0])} x {um(die[1])} against the plan's {um(plan_die[0])} x {um(plan_die[1])}")
    for name in sorted(set(plan) | set(built)):
        if name not in built:
            misses.append(f"pin {name} is missing")
            continue
        if name not in plan:
            misses.append(f"pin {name} is not in the plan")
            continue
        direction, edge, layer, rect = built[name]
        planned_direction, planned_edge, planned_layer, planned_rect = plan[name]
        if direction != planned_direction:
            misses.append(f"pin {name} is {direction}, planned {planned_direction}")
        if layer != planned_layer:
            misses.append(f"pin {name} is on {layer}, planned on {planned_layer}")
        if edge != planned_edge:
            misses.append(f"pin {name} is on the {edge} edge, planned on {planned_edge}")
        size = (rect[2] - rect[0], rect[3] - rect[1])
        planned_size = (planned_rect[2] - planned_rect[0], planned_rect[3] - planned_rect[1])
        if size != planned_size:
            misses.append(f"pin {name} is {um(size[0])} x {um(size[1])}, planned {um(planned_size[0])} x {um(planned_size[1])}")
        elif rect != planned_rect:
            misses.append(f"pin {name} moved by ({um(rect[0] - planned_rect[0])}, {um(rect[1] - planned_rect[1])}) um")
    report = [f"{CHECK}: {arguments.level}, {len(built)} pins of {source} against {len(plan)} of {arguments.plan}"]
    report += misses
    verdict = f"{CHECK}: FAIL {arguments.level}, {len(misses)} differences" if misses \
        else f"{CHECK}: PASS {arguments.level}, {len(plan)} pins as planned (name, direction, edge, layer, position, size)"
    report.append(verdict)
    if arguments.report:
        os.makedirs(os.path.dirname(arguments.report) or ".", exist_ok=True)
        with open(arguments.report, "w") as handle:
            handle.write("\n".join(report) + "\n")
    print("\n".join(report[:1] + misses[:40] + ([f"... {len(misses) - 40} more"] if len(misses) > 40 else []) + [verdict]))
    return 1 if misses else 0


def main():
    parser = argparse.ArgumentParser(description="Pin plans and their check")
    commands = parser.add_subparsers(dest="command", required=True)
    plan = commands.add_parser("plan")
    plan.add_argument("--lef", required=True)
    plan.add_argument("--level", required=True)
    plan.add_argument("--source", required=True)
    plan.add_argument("--output", required=True)
    checking = commands.add_parser("check")
    checking.add_argument("--plan", required=True)
    checking.add_argument("--level", required=True)
    built = checking.add_mutually_exclusive_group(required=True)
    built.add_argument("--def", dest="def_file")
    built.add_argument("--lef")
    checking.add_argument("--report")
    arguments = parser.parse_args()
    try:
        if arguments.command == "plan":
            write_plan(arguments)
            return 0
        return check(arguments)
    except CheckError as error:
        print(f"{CHECK}: FAIL {error}")
        return 1
    except Exception as error:
        print(f"{CHECK}: FAIL crashed: {error!r}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
