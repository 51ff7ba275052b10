#!/usr/bin/env python3
# ==========================================================================
# compare_release.py : hand-off of a build against a released one
# ==========================================================================

import argparse
import bisect
import difflib
import hashlib
import os
import re
import sys

CHECK = "compare_release"
LEVELS = ("asf_lane", "asf_verify", "asf_top")
CORNERS = ("slow", "typical", "fast")
PORT_GROUPS = ("bc_valid", "bc_data", "bc_ready", "rec_valid", "rec_data", "rec_ready")
TABLES = ("cell_rise", "cell_fall", "rise_transition", "fall_transition", "rise_constraint", "fall_constraint")
TIME_UNITS = {"1ps": 1.0, "1ns": 1000.0, "10ps": 10.0, "100ps": 100.0}
LOAD_UNITS = {"ff": 1.0, "pf": 1000.0}
TRANSITION_VARIABLES = ("input_net_transition", "related_pin_transition", "constrained_pin_transition")
LOAD_VARIABLES = ("total_output_net_capacitance",)
SORTS = ("setup", "hold", "delay", "transition")

# Written points carry two or three decimals; closer points are one point.
TOLERANCE = 1e-6


class CheckError(Exception):
    pass


def read_text(path, what):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise CheckError(f"cannot read {what} {path}: {error.strerror}")


# --------------------------------------------------------------------------
# LEF abstracts
# --------------------------------------------------------------------------
def nm(value, path):
    try:
        return round(float(value) * 1000)
    except ValueError:
        raise CheckError(f"{path}: '{value}' is no coordinate")


def lef_statements(text):
    # Statements as token lists, split at semicolons; a line without one,
    # such as PIN, PORT or END, is a statement of its own
    for line in text.splitlines():
        words = line.split("#", 1)[0].replace(";", " ; ").split()
        statement = []
        for word in words:
            if word == ";":
                if statement:
                    yield statement
                statement = []
            else:
                statement.append(word)
        if statement:
            yield statement


def shape_key(shape):
    return tuple((0, value) if isinstance(value, int) else (1, str(value)) for value in shape)


def geometry_shapes(statements, path, label):
    # Shapes up to the END of a PORT or OBS, as (layer, x0, y0, x1, y1)
    shapes = []
    layer = None
    for statement in statements:
        keyword = statement[0]
        if keyword == "END":
            if len(statement) != 1:
                raise CheckError(f"{path}: {label} ends with '{' '.join(statement)}'")
            return shapes
        if keyword == "LAYER":
            layer = statement[1]
        elif keyword == "RECT":
            values = statement[1:]
            if values[:1] == ["MASK"]:
                values = values[2:]
            if len(values) != 4 or layer is None:
                raise CheckError(f"{path}: unreadable RECT in {label}: {' '.join(statement)}")
            x0, y0, x1, y1 = (nm(value, path) for value in values)
            shapes.append((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
        elif keyword == "POLYGON":
            values = statement[1:]
            if values[:1] == ["MASK"]:
                values = values[2:]
            shapes.append((layer, "POLYGON") + tuple(nm(value, path) for value in values))
        elif keyword in ("VIA", "WIDTH", "PATH"):
            shapes.append((layer, keyword) + tuple(statement[1:]))
        else:
            raise CheckError(f"{path}: unknown statement in {label}: {' '.join(statement)}")
    raise CheckError(f"{path}: {label} has no END")


def read_lef(path, level):
    text = read_text(path, "LEF")
    statements = lef_statements(text)
    macro = None
    for statement in statements:
        if statement[:2] == ["MACRO", level]:
            macro = {"pins": {}, "obstructions": [], "attributes": {}}
            break
    if macro is None:
        raise CheckError(f"{path}: no MACRO {level}")
    for statement in statements:
        keyword = statement[0]
        if keyword == "END" and statement[1:] == [level]:
            break
        if keyword == "PIN":
            name = statement[1]
            pin = {"direction": None, "use": None, "shapes": []}
            for inner in statements:
                if inner[0] == "END" and inner[1:] == [name]:
                    break
                if inner[0] == "PORT":
                    pin["shapes"] += geometry_shapes(statements, path, f"PIN {name}")
                elif inner[0] == "DIRECTION":
                    pin["direction"] = " ".join(inner[1:])
                elif inner[0] == "USE":
                    pin["use"] = " ".join(inner[1:])
                elif inner[0] == "END":
                    raise CheckError(f"{path}: PIN {name} ends with '{' '.join(inner)}'")
            else:
                raise CheckError(f"{path}: PIN {name} has no END")
            pin["shapes"].sort(key=shape_key)
            macro["pins"][name] = pin
        elif keyword == "OBS":
            macro["obstructions"] = sorted(geometry_shapes(statements, path, "OBS"), key=shape_key)
        else:
            macro["attributes"][keyword] = statement[1:]
    else:
        raise CheckError(f"{path}: MACRO {level} has no END")
    size = macro["attributes"].get("SIZE", [])
    if len(size) != 3 or size[1] != "BY":
        raise CheckError(f"{path}: MACRO {level} has no SIZE")
    origin = macro["attributes"].get("ORIGIN", ["0", "0"])
    x, y = (-nm(value, path) for value in origin[:2])
    macro["die"] = (x, y, x + nm(size[0], path), y + nm(size[2], path))
    if not macro["pins"]:
        raise CheckError(f"{path}: MACRO {level} has no pins")
    return macro


def lef_sections(lines):
    # The section each line of an abstract belongs to
    sections = []
    section = "header"
    for line in lines:
        words = line.split()
        if words[:1] == ["PIN"] and len(words) > 1:
            section = f"PIN {words[1]}"
        elif words[:1] == ["OBS"]:
            section = "OBS"
        elif words[:1] == ["MACRO"]:
            section = "MACRO"
        sections.append(section)
        if words[:1] == ["END"] and len(words) > 1 and section == f"PIN {words[1]}":
            section = "MACRO"
    return sections


def lef_diff(base_path, new_path, limit=8):
    base_lines = read_text(base_path, "LEF").splitlines()
    new_lines = read_text(new_path, "LEF").splitlines()
    base_sections = lef_sections(base_lines)
    new_sections = lef_sections(new_lines)
    removed = added = 0
    comments_only = True
    touched = []
    examples = []
    matcher = difflib.SequenceMatcher(None, base_lines, new_lines, autojunk=False)
    for tag, i0, i1, j0, j1 in matcher.get_opcodes():
        if tag == "equal":
            continue
        removed += i1 - i0
        added += j1 - j0
        for line in base_lines[i0:i1] + new_lines[j0:j1]:
            if not line.lstrip().startswith("#"):
                comments_only = False
        for section in base_sections[i0:i1] + new_sections[j0:j1]:
            if section not in touched:
                touched.append(section)
        for line in base_lines[i0:i1]:
            if len(examples) < limit:
                examples.append(f"- {line.strip()}")
        for line in new_lines[j0:j1]:
            if len(examples) < limit:
                examples.append(f"+ {line.strip()}")
    return {"removed": removed, "added": added, "comments_only": comments_only, "sections": touched,
            "examples": examples}


def sha256(path):
    digest = hashlib.sha256()
    try:
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                digest.update(block)
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")
    return digest.hexdigest()


# --------------------------------------------------------------------------
# Core from the routed DEF
# --------------------------------------------------------------------------
def read_core(path):
    # The core is the bounding box of the rows. Only the header is read,
    # up to the first section after the rows.
    rows = []
    die = None
    try:
        handle = open(path)
    except OSError as error:
        raise CheckError(f"cannot read DEF {path}: {error.strerror}")
    with handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "DIEAREA":
                numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                if len(numbers) != 4:
                    raise CheckError(f"{path}: unreadable DIEAREA")
                die = tuple(numbers)
            elif words[0] == "ROW":
                match = re.match(r"ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", line.strip())
                if not match:
                    raise CheckError(f"{path}: unreadable row: {line.strip()}")
                rows.append(tuple(int(value) for value in match.groups()))
            elif words[0] in ("TRACKS", "GCELLGRID", "VIAS", "COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                break
    if die is None or not rows:
        raise CheckError(f"{path}: no DIEAREA or no rows")
    heights = sorted({y for _, y, _, _, _, _ in rows})
    pitch = min((b - a for a, b in zip(heights, heights[1:])), default=0)
    if pitch <= 0:
        raise CheckError(f"{path}: cannot tell the row height")
    x0 = min(x for x, _, _, _, _, _ in rows)
    y0 = min(y for _, y, _, _, _, _ in rows)
    x1 = max(x + count * max(step, 1) for x, _, count, _, step, _ in rows)
    y1 = max(y + by * pitch for _, y, _, by, _, _ in rows)
    return {"die": die, "core": (x0, y0, x1, y1), "rows": sorted(rows)}


# --------------------------------------------------------------------------
# Liberty
# --------------------------------------------------------------------------
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|/\*.*?\*/|//[^\n]*|\\\n|[(){}:;,]|[^\s(){}:;,"]+', re.S)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = []
        self.groups = []

    def attribute(self, name, default=None):
        for key, value in self.attributes:
            if key == name:
                return value
        return default


def liberty_tokens(text, path):
    position = 0
    for match in TOKEN.finditer(text):
        gap = text[position:match.start()]
        if gap.strip():
            raise CheckError(f"{path}: unreadable text '{gap.strip()[:40]}'")
        position = match.end()
        token = match.group()
        if token.startswith("/*") or token.startswith("//") or token == "\\\n":
            continue
        yield token
    if text[position:].strip():
        raise CheckError(f"{path}: unreadable text at the end")


def parse_liberty(path):
    tokens = list(liberty_tokens(read_text(path, "Liberty"), path))
    index = 0

    def unquote(token):
        return token[1:-1] if token.startswith('"') else token

    def arguments():
        nonlocal index
        values = []
        index += 1
        while tokens[index] != ")":
            if tokens[index] != ",":
                values.append(unquote(tokens[index]))
            index += 1
        index += 1
        return values

    def body(group):
        nonlocal index
        while index < len(tokens):
            name = tokens[index]
            if name == "}":
                index += 1
                return group
            if index + 1 >= len(tokens):
                break
            following = tokens[index + 1]
            if following == ":":
                index += 2
                value = []
                while index < len(tokens) and tokens[index] not in (";", "}"):
                    value.append(unquote(tokens[index]))
                    index += 1
                if index < len(tokens) and tokens[index] == ";":
                    index += 1
                group.attributes.append((name, " ".join(value)))
            elif following == "(":
                index += 1
                values = arguments()
                if index < len(tokens) and tokens[index] == "{":
                    index += 1
                    group.groups.append(body(Group(name, values)))
                else:
                    if index < len(tokens) and tokens[index] == ";":
                        index += 1
                    group.attributes.append((name, values))
            else:
                raise CheckError(f"{path}: unexpected '{following}' after '{name}'")
        raise CheckError(f"{path}: a group is not closed")

    try:
        if len(tokens) < 4 or tokens[0] != "library" or tokens[1] != "(":
            raise CheckError(f"{path}: no library group")
        index = 1
        args = arguments()
        if tokens[index] != "{":
            raise CheckError(f"{path}: no library group")
        index += 1
        library = body(Group("library", args))
    except IndexError:
        raise CheckError(f"{path}: the file ends inside a statement")
    return library


def numbers(text, path):
    try:
        return [float(value) for value in text.replace(" ", "").split(",") if value != ""]
    except ValueError:
        raise CheckError(f"{path}: unreadable numbers '{text[:40]}'")


def read_table(group, templates, scale, capacitance, path, where):
    name = group.args[0] if group.args else ""
    if name == "scalar":
        template = {}
    elif name in templates:
        template = templates[name]
    else:
        raise CheckError(f"{path}: {where} {group.kind} names no known template ('{name}')")
    for key, _ in group.attributes:
        if key not in ("values", "index_1", "index_2"):
            raise CheckError(f"{path}: {where} {group.kind} holds '{key}', which is not read")
    variables = [template.get("variable_1"), template.get("variable_2")]
    indices = [template.get("index_1"), template.get("index_2")]
    for number, key in enumerate(("index_1", "index_2")):
        value = group.attribute(key)
        if value is not None:
            indices[number] = numbers(value[0], path)
    axes = []
    for variable, index in zip(variables, indices):
        if variable is None:
            continue
        if not index:
            raise CheckError(f"{path}: {where} {group.kind} has {variable} without points")
        if variable in TRANSITION_VARIABLES:
            index = [point * scale for point in index]
        elif variable in LOAD_VARIABLES:
            index = [point * capacitance for point in index]
        else:
            raise CheckError(f"{path}: {where} {group.kind} has the variable {variable}, which is not read")
        if any(high <= low for low, high in zip(index, index[1:])):
            raise CheckError(f"{path}: {where} {group.kind} has points that do not rise")
        axes.append((variable, index))
    values = group.attribute("values")
    if values is None:
        raise CheckError(f"{path}: {where} {group.kind} without values")
    rows = [[value * scale for value in numbers(row, path)] for row in values]
    count = 1
    for _, index in axes:
        count *= len(index)
    if sum(len(row) for row in rows) != count:
        raise CheckError(f"{path}: {where} {group.kind} has {sum(len(row) for row in rows)} values for {count} points")
    if len(axes) == 2:
        width = len(axes[1][1])
        flat = [value for row in rows for value in row]
        rows = [flat[start:start + width] for start in range(0, len(flat), width)]
    else:
        rows = [[value for row in rows for value in row]]
    return {"axes": axes, "values": rows}


class Outside(Exception):
    pass


def interpolate(index, values, point):
    # Piecewise linear inside the index; a point beyond either end is refused
    if point < index[0] - TOLERANCE or point > index[-1] + TOLERANCE:
        raise Outside(f"{point:g} beyond {index[0]:g} to {index[-1]:g}")
    if len(index) == 1:
        return values[0]
    point = min(max(point, index[0]), index[-1])
    slot = min(bisect.bisect_right(index, point) - 1, len(index) - 2)
    low, high = index[slot], index[slot + 1]
    return values[slot] + (point - low) / (high - low) * (values[slot + 1] - values[slot])


def table_value(table, point):
    axes = table["axes"]
    if not axes:
        return table["values"][0][0]
    if len(axes) == 1:
        return interpolate(axes[0][1], table["values"][0], point[0])
    column = [interpolate(axes[1][1], row, point[1]) for row in table["values"]]
    return interpolate(axes[0][1], column, point[0])


def common_points(base_index, new_index):
    # Points of either index inside both ranges, and the base's range left out
    low = max(base_index[0], new_index[0])
    high = min(base_index[-1], new_index[-1])
    if low > high + TOLERANCE:
        return None, []
    points = []
    for point in sorted(base_index + new_index):
        if low - TOLERANCE <= point <= high + TOLERANCE and (not points or point - points[-1] > TOLERANCE):
            points.append(point)
    left_out = []
    if base_index[0] < low - TOLERANCE:
        left_out.append(("below", base_index[0], low))
    if base_index[-1] > high + TOLERANCE:
        left_out.append(("above", high, base_index[-1]))
    return points, left_out


def table_difference(base, new):
    # Largest difference at the points both tables hold. Where the points
    # differ, both tables are read at the points of either inside both
    # ranges. Between those points each table is linear along each axis, so
    # the largest difference over the common range falls on one of them.
    base_variables = [variable for variable, _ in base["axes"]]
    new_variables = [variable for variable, _ in new["axes"]]
    result = {"worst": 0.0, "points": 0, "same_points": True, "left_out": {}, "fault": None}
    if sorted(base_variables) != sorted(new_variables):
        result["fault"] = f"other table axes ({', '.join(base_variables) or 'scalar'} now " \
                          f"{', '.join(new_variables) or 'scalar'})"
        return result
    if not base["axes"]:
        result["worst"] = abs(new["values"][0][0] - base["values"][0][0])
        result["points"] = 1
        return result
    new_axes = dict(new["axes"])
    if base["axes"] == new["axes"]:
        for base_row, new_row in zip(base["values"], new["values"]):
            for a, b in zip(base_row, new_row):
                result["worst"] = max(result["worst"], abs(b - a))
                result["points"] += 1
        return result
    result["same_points"] = False
    axes_points = []
    for variable, base_index in base["axes"]:
        points, left_out = common_points(base_index, new_axes[variable])
        if points is None:
            result["fault"] = (f"no common range of {variable} ({base_index[0]:g} to {base_index[-1]:g} "
                               f"now {new_axes[variable][0]:g} to {new_axes[variable][-1]:g})")
            return result
        axes_points.append(points)
        if left_out:
            result["left_out"][variable] = left_out
    order = [base_variables.index(variable) for variable in new_variables]
    grid = [(x,) for x in axes_points[0]] if len(axes_points) == 1 else \
        [(x, y) for x in axes_points[0] for y in axes_points[1]]
    for point in grid:
        moved = tuple(point[number] for number in order)
        try:
            difference = abs(table_value(new, moved) - table_value(base, point))
        except Outside as error:
            result["fault"] = f"read beyond a table's points, {error}"
            return result
        result["worst"] = max(result["worst"], difference)
        result["points"] += 1
    return result


def port_group(name):
    base = re.sub(r"\[\d+\]$", "", name)
    return base if base in PORT_GROUPS else None


def read_model(path):
    library = parse_liberty(path)
    unit = library.attribute("time_unit")
    if unit is None or unit.replace(" ", "") not in TIME_UNITS:
        raise CheckError(f"{path}: time_unit {unit!r} is not read")
    scale = TIME_UNITS[unit.replace(" ", "")]
    load_unit = library.attribute("capacitive_load_unit")
    if not load_unit or len(load_unit) != 2 or load_unit[1].strip().lower() not in LOAD_UNITS:
        raise CheckError(f"{path}: capacitive_load_unit {load_unit!r} is not read")
    try:
        capacitance = float(load_unit[0]) * LOAD_UNITS[load_unit[1].strip().lower()]
    except ValueError:
        raise CheckError(f"{path}: capacitive_load_unit {load_unit!r} is not read")
    templates = {}
    for group in library.groups:
        if group.kind in ("lu_table_template", "power_lut_template") and group.args:
            template = {}
            for key in ("variable_1", "variable_2", "variable_3"):
                if group.attribute(key) is not None:
                    template[key] = group.attribute(key)
            if "variable_3" in template:
                raise CheckError(f"{path}: template {group.args[0]} has three variables, which are not read")
            for key in ("index_1", "index_2"):
                if group.attribute(key) is not None:
                    template[key] = numbers(group.attribute(key)[0], path)
            templates[group.args[0]] = template
    cells = [group for group in library.groups if group.kind == "cell" and group.args == ["asf_top"]]
    if len(cells) != 1:
        raise CheckError(f"{path}: no cell asf_top")
    pins = {}

    def collect(group):
        for inner in group.groups:
            if inner.kind == "bus":
                collect(inner)
            elif inner.kind == "pin" and inner.args:
                name = inner.args[0]
                if port_group(name) is None:
                    continue
                arcs = {}
                for timing in inner.groups:
                    if timing.kind != "timing":
                        if timing.attribute("values") is not None or timing.groups:
                            raise CheckError(f"{path}: {name} holds a {timing.kind} group, which is not read")
                        continue
                    key = tuple(timing.attribute(name, "") for name in
                                ("related_pin", "timing_type", "timing_sense", "sdf_cond", "when", "mode"))
                    number = 0
                    while key + (number,) in arcs:
                        number += 1
                    where = f"{name} {arc_label(key + (number,))}"
                    tables = {}
                    for table in timing.groups:
                        if table.kind not in TABLES:
                            raise CheckError(f"{path}: {where} holds a {table.kind} group, which is not read")
                        tables[table.kind] = read_table(table, templates, scale, capacitance, path, where)
                    if not tables:
                        raise CheckError(f"{path}: {where} has no table")
                    arcs[key + (number,)] = tables
                pins[name] = {"direction": inner.attribute("direction"), "arcs": arcs}

    collect(cells[0])
    if not pins:
        raise CheckError(f"{path}: no bc_ or rec_ pins")
    return pins


def arc_label(key):
    related, kind, sense, condition, when, _, number = key
    label = f"{kind or 'combinational'} from {related}"
    if condition:
        label += f" if {condition}"
    if when:
        label += f" when {when}"
    return label + (f" #{number + 1}" if number else "")


def table_sort(key, table):
    # Setup, hold, clock-to-output delay or output transition
    kind = key[1]
    if table.endswith("_constraint"):
        if kind.startswith(("setup", "recovery")):
            return "setup"
        if kind.startswith(("hold", "removal")):
            return "hold"
        return "other"
    return "transition" if table.endswith("_transition") else "delay"


# --------------------------------------------------------------------------
# Comparison
# --------------------------------------------------------------------------
def box_text(box):
    x0, y0, x1, y1 = box
    return f"{(x1 - x0) / 1000:.3f} x {(y1 - y0) / 1000:.3f} at ({x0 / 1000:g}, {y0 / 1000:g})"


def compare_pins(base, new):
    changes = []
    for name in sorted(set(base) | set(new)):
        if name not in new:
            changes.append(f"{name} missing")
        elif name not in base:
            changes.append(f"{name} added")
        else:
            old, now = base[name], new[name]
            if old["direction"] != now["direction"] or old["use"] != now["use"]:
                changes.append(f"{name} {old['direction']} {old['use']} now {now['direction']} {now['use']}")
            if old["shapes"] != now["shapes"]:
                layers = sorted({shape[0] for shape in old["shapes"]}), sorted({shape[0] for shape in now["shapes"]})
                if layers[0] != layers[1]:
                    changes.append(f"{name} on {','.join(map(str, layers[0]))} now {','.join(map(str, layers[1]))}")
                elif len(old["shapes"]) == len(now["shapes"]) and all(len(shape) == 5 for shape in old["shapes"] + now["shapes"]):
                    moves = {(b[1] - a[1], b[2] - a[2]) for a, b in zip(old["shapes"], now["shapes"])}
                    sizes = all(b[3] - b[1] == a[3] - a[1] and b[4] - b[2] == a[4] - a[2]
                                for a, b in zip(old["shapes"], now["shapes"]))
                    if len(moves) == 1 and sizes:
                        dx, dy = moves.pop()
                        changes.append(f"{name} moved by ({dx / 1000:g}, {dy / 1000:g}) um")
                    else:
                        changes.append(f"{name} shapes changed")
                else:
                    changes.append(f"{name} shapes changed ({len(old['shapes'])} now {len(now['shapes'])})")
    return changes


def compare_level(level, options, rows, notes, misses):
    base_lef = os.path.join(options.base, level, f"{level}.lef")
    new_lef = os.path.join(options.new, level, f"{level}.lef")
    base = read_lef(base_lef, level)
    new = read_lef(new_lef, level)
    base_layout = read_core(os.path.join(options.base_build, level, "final.def"))
    new_layout = read_core(os.path.join(options.new_build, level, "final.def"))

    for source, macro, layout in (("base", base, base_layout), ("new", new, new_layout)):
        width, height = macro["die"][2] - macro["die"][0], macro["die"][3] - macro["die"][1]
        die = layout["die"]
        if (width, height) != (die[2] - die[0], die[3] - die[1]):
            raise CheckError(f"{level}: the {source} LEF is {width / 1000:g} x {height / 1000:g} um, "
                             f"its DEF's die {(die[2] - die[0]) / 1000:g} x {(die[3] - die[1]) / 1000:g} um")

    same_die = base["die"] == new["die"]
    rows.append((level, "die", box_text(base["die"]), box_text(new["die"]), "same" if same_die else "DIFFERS"))
    if not same_die:
        misses.append(f"{level} die")
    same_core = base_layout["core"] == new_layout["core"] and base_layout["rows"] == new_layout["rows"]
    rows.append((level, "core rows", f"{box_text(base_layout['core'])}, {len(base_layout['rows'])}",
                 f"{box_text(new_layout['core'])}, {len(new_layout['rows'])}", "same" if same_core else "DIFFER"))
    if not same_core:
        misses.append(f"{level} core")

    changes = compare_pins(base["pins"], new["pins"])
    rows.append((level, "pins", f"{len(base['pins'])}", f"{len(new['pins'])}",
                 "same" if not changes else f"DIFFER ({len(changes)})"))
    for change in changes:
        notes.append(f"{level} pin {change}")
    if changes:
        misses.append(f"{level} {len(changes)} pin(s)")

    if base["obstructions"] != new["obstructions"]:
        rows.append((level, "obstructions", f"{len(base['obstructions'])} shapes", f"{len(new['obstructions'])} shapes",
                     "DIFFER"))
        misses.append(f"{level} obstructions")
    other = {key for key in set(base["attributes"]) | set(new["attributes"])
             if base["attributes"].get(key) != new["attributes"].get(key)}
    for key in sorted(other):
        notes.append(f"{level} {key} {' '.join(base['attributes'].get(key, ['none']))} "
                     f"now {' '.join(new['attributes'].get(key, ['none']))}")
        misses.append(f"{level} {key}")

    base_sum, new_sum = sha256(base_lef), sha256(new_lef)
    if base_sum == new_sum:
        rows.append((level, "LEF sha256", base_sum[:16], new_sum[:16], "same"))
        return
    summary = lef_diff(base_lef, new_lef)
    verdict = "differs in comments" if summary["comments_only"] else "DIFFERS"
    rows.append((level, "LEF sha256", base_sum[:16], new_sum[:16], verdict))
    sections = summary["sections"]
    listed = ", ".join(sections[:6]) + (f" and {len(sections) - 6} more" if len(sections) > 6 else "")
    notes.append(f"{level} LEF: {summary['removed']} line(s) removed and {summary['added']} added, in {listed}")
    notes += [f"    {line}" for line in summary["examples"]]
    if not summary["comments_only"]:
        misses.append(f"{level} LEF text")


def span_text(variable, spans):
    unit = "ps" if variable in TRANSITION_VARIABLES else "fF"
    return f"{variable} " + " and ".join(f"{low:g} to {high:g}" for low, high in spans) + f" {unit}"


def compare_models(options, rows, sort_rows, notes, misses, detail):
    for corner in CORNERS:
        base = read_model(os.path.join(options.base, "asf_top", f"asf_top_{corner}.lib"))
        new = read_model(os.path.join(options.new, "asf_top", f"asf_top_{corner}.lib"))
        groups = {}
        other_points = 0
        compared = 0
        left_out = {}
        for name in sorted(set(base) | set(new)):
            group = groups.setdefault(port_group(name), {"ports": 0, "arcs": 0, "tables": 0, "worst": 0.0,
                                                         "at": "-", "faults": 0, "other": 0,
                                                         "sorts": {sort: None for sort in SORTS}})
            group["ports"] += 1
            if name not in new or name not in base:
                group["faults"] += 1
                notes.append(f"{corner} {name} {'missing' if name not in new else 'added'}")
                continue
            if base[name]["direction"] != new[name]["direction"]:
                group["faults"] += 1
                notes.append(f"{corner} {name} {base[name]['direction']} now {new[name]['direction']}")
            base_arcs, new_arcs = base[name]["arcs"], new[name]["arcs"]
            for key in sorted(set(base_arcs) | set(new_arcs), key=str):
                if key not in new_arcs or key not in base_arcs:
                    group["faults"] += 1
                    notes.append(f"{corner} {name} {arc_label(key)} {'missing' if key not in new_arcs else 'added'}")
                    continue
                group["arcs"] += 1
                for table in sorted(set(base_arcs[key]) | set(new_arcs[key])):
                    if table not in new_arcs[key] or table not in base_arcs[key]:
                        group["faults"] += 1
                        notes.append(f"{corner} {name} {arc_label(key)} {table} "
                                     f"{'missing' if table not in new_arcs[key] else 'added'}")
                        continue
                    group["tables"] += 1
                    compared += 1
                    result = table_difference(base_arcs[key][table], new_arcs[key][table])
                    if result["fault"]:
                        group["faults"] += 1
                        notes.append(f"{corner} {name} {arc_label(key)} {table}: {result['fault']}")
                        continue
                    if not result["same_points"]:
                        group["other"] += 1
                        other_points += 1
                    for variable, spans in result["left_out"].items():
                        for side, low, high in spans:
                            known = left_out.setdefault((variable, side), [low, high])
                            known[0], known[1] = min(known[0], low), max(known[1], high)
                    sort = table_sort(key, table)
                    worst = result["worst"]
                    if group["sorts"].get(sort) is None or worst > group["sorts"][sort][0]:
                        group["sorts"][sort] = (worst, f"{name} {table}, {arc_label(key)}")
                    if worst > group["worst"]:
                        group["worst"] = worst
                        group["at"] = f"{name} {table}, {arc_label(key)}"
                    detail.append((corner, port_group(name), name, arc_label(key), table, sort, worst,
                                   result["points"], "same" if result["same_points"] else "interpolated"))
        for name in PORT_GROUPS:
            if name not in groups:
                raise CheckError(f"{corner}: no {name} port in either model")
            group = groups[name]
            if group["tables"] == 0:
                raise CheckError(f"{corner}: no table compared at {name}")
            verdict = "same" if group["worst"] == 0 else "within"
            if group["worst"] > options.bound:
                verdict = "OVER"
                misses.append(f"{corner} {name} {group['worst']:.2f} ps")
            if group["faults"]:
                verdict = f"{group['faults']} FAULT(S)"
                misses.append(f"{corner} {name} {group['faults']} missing, added or not comparable")
            points = "same" if group["other"] == 0 else f"other {group['other']}"
            rows.append((corner, name, group["ports"], group["arcs"], group["tables"], points, group["worst"],
                         group["at"], verdict))
            sort_rows.append((corner, name, [group["sorts"][sort] for sort in SORTS]))
            print(f"FIGURE {corner}_{name}_ps {group['worst']:.3f}")
        if other_points:
            spans = {}
            for (variable, _), span in sorted(left_out.items(), key=lambda item: (item[0][0], item[0][1] != "below")):
                spans.setdefault(variable, []).append(tuple(span))
            outside = "; ".join(span_text(variable, sorted(found)) for variable, found in spans.items())
            notes.append(f"{corner}: {other_points} of {compared} tables hold other points than the base's. They were "
                         "compared at the points of either table inside both ranges, by linear interpolation inside "
                         "each table, never beyond a table's last point. "
                         + (f"The base's tables reach further, and were not compared there: {outside}."
                            if outside else "The base's tables reach no further."))


def main():
    parser = argparse.ArgumentParser(description="Compare a hand-off with a released one")
    parser.add_argument("--base", required=True, help="released hand-off folder")
    parser.add_argument("--new", required=True, help="hand-off folder of this build")
    parser.add_argument("--base-build", help="build folder of the released hand-off; default its parent")
    parser.add_argument("--new-build", help="build folder of this hand-off; default its parent")
    parser.add_argument("--bound", type=float, default=5.0, help="largest Liberty difference, ps")
    parser.add_argument("--report", help="file for the report")
    parser.add_argument("--detail", help="file for every compared table, tab-separated")
    options = parser.parse_args()
    for side in ("base", "new"):
        folder = getattr(options, side)
        if getattr(options, f"{side}_build") is None:
            setattr(options, f"{side}_build", os.path.dirname(os.path.abspath(folder)))

    layout_rows, model_rows, sort_rows, notes, misses, detail = [], [], [], [], [], []
    try:
        for level in LEVELS:
            compare_level(level, options, layout_rows, notes, misses)
        compare_models(options, model_rows, sort_rows, notes, misses, detail)
    except CheckError as error:
        print(f"{CHECK}: FAIL {error}")
        return 1

    lines = [f"Hand-off {options.new} against {options.base}", "",
             "Outline, pins and abstract of every level, um", "",
             f"{'level':<11} {'item':<13} {'base':<44} {'new':<44} verdict"]
    lines += [f"{level:<11} {item:<13} {base:<44} {new:<44} {verdict}" for level, item, base, new, verdict in layout_rows]
    lines += ["", f"Slice model at the bc_ and rec_ ports, largest difference of any table point, ps (bound {options.bound:g})", "",
              f"{'corner':<8} {'group':<10} {'ports':>5} {'arcs':>5} {'tables':>6} {'points':<10} {'largest':>8}  {'verdict':<10} at"]
    lines += [f"{corner:<8} {name:<10} {ports:>5} {arcs:>5} {tables:>6} {points:<10} {worst:>8.2f}  {verdict:<10} {at}"
              for corner, name, ports, arcs, tables, points, worst, at, verdict in model_rows]
    lines += ["", "Largest difference by kind of table, ps", "",
              f"{'corner':<8} {'group':<10} " + " ".join(f"{sort:>10}" for sort in SORTS)]
    for corner, name, sorts in sort_rows:
        lines.append(f"{corner:<8} {name:<10} " + " ".join(f"{'-':>10}" if entry is None else f"{entry[0]:>10.2f}"
                                                           for entry in sorts))
    if notes:
        lines += ["", "Differences", ""] + notes
    report = "\n".join(lines) + "\n"
    print(report)
    if options.report:
        os.makedirs(os.path.dirname(os.path.abspath(options.report)), exist_ok=True)
        with open(options.report, "w") as handle:
            handle.write(report)
    if options.detail:
        os.makedirs(os.path.dirname(os.path.abspath(options.detail)), exist_ok=True)
        with open(options.detail, "w") as handle:
            handle.write("corner\tgroup\tport\tarc\ttable\tkind\tlargest_ps\tpoints\tcompared\n")
            for row in detail:
                handle.write("\t".join(f"{value:.3f}" if isinstance(value, float) else str(value) for value in row) + "\n")
    worst = max(row[6] for row in model_rows)
    print(f"FIGURE largest_model_ps {worst:.3f}")
    if misses:
        print(f"{CHECK}: FAIL {len(misses)} difference(s): {', '.join(misses)}")
        return 1
    print(f"{CHECK}: PASS outline, pins and LEF of {len(LEVELS)} levels as in the base, "
          f"slice model within {worst:.2f} ps of the base at the bc_ and rec_ ports (bound {options.bound:g} ps)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
