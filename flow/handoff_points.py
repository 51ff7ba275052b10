#!/usr/bin/env python3
# ============================================================================
#  handoff_points.py    Slice model tables put on the fixed points
# ============================================================================

import argparse
import bisect
import re
import sys

CHECK = "handoff_points"

# Integration notes, section 2.1
TRANSITIONS = (0.0, 5.0, 10.0, 20.0, 40.0, 80.0, 160.0, 300.0)
LOADS = (1.44, 2.88, 5.76, 11.52, 23.04)

AXES = {
    "input_net_transition": ("input", TRANSITIONS),
    "related_pin_transition": ("related", TRANSITIONS),
    "constrained_pin_transition": ("constrained", TRANSITIONS),
    "total_output_net_capacitance": ("load", LOADS),
}

# Written values carry two or three decimals, so a point this close to an
# end of a written index is taken as the end itself.
TOLERANCE = 1e-6


class PointError(Exception):
    pass


# ----------------------------------------------------------------------------
#  Liberty with text positions
# ----------------------------------------------------------------------------
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|/\*.*?\*/|//[^\n]*|\\\n|[(){}:;,]|[^\s(){}:;,"]+', re.S)


class Group:
    def __init__(self, kind, args, start):
        self.kind = kind
        self.args = args
        self.start = start
        self.end = None
        self.attributes = []
        self.groups = []
        self.parent = None

    def attribute(self, name):
        for key, value, _, _ in self.attributes:
            if key == name:
                return value
        return None

    def span(self, name):
        for key, _, start, end in self.attributes:
            if key == name:
                return start, end
        return None


def tokens(text, path):
    found = []
    position = 0
    for match in TOKEN.finditer(text):
        if text[position:match.start()].strip():
            raise PointError(f"{path}: unreadable text '{text[position:match.start()].strip()[:40]}'")
        position = match.end()
        token = match.group()
        if token.startswith(("/*", "//")) or token == "\\\n":
            continue
        found.append((token, match.start(), match.end()))
    if text[position:].strip():
        raise PointError(f"{path}: unreadable text at the end")
    return found


def unquote(token):
    return token[1:-1] if token.startswith('"') else token


def parse(text, path):
    found = tokens(text, path)
    index = 0

    def take(expected=None):
        nonlocal index
        if index >= len(found):
            raise PointError(f"{path}: the file ends inside a statement")
        token = found[index]
        if expected is not None and token[0] != expected:
            raise PointError(f"{path}: '{expected}' expected at offset {token[1]}, read '{token[0]}'")
        index += 1
        return token

    def arguments():
        take("(")
        values = []
        while found[index][0] != ")":
            token = take()
            if token[0] != ",":
                values.append(unquote(token[0]))
        take(")")
        return values

    def body(group):
        nonlocal index
        while True:
            name, start, _ = take()
            if name == "}":
                group.end = found[index - 1][2]
                return group
            following = found[index][0] if index < len(found) else None
            if following == ":":
                take(":")
                value = []
                while found[index][0] not in (";", "}"):
                    value.append(unquote(take()[0]))
                end = found[index - 1][2]
                if found[index][0] == ";":
                    end = take()[2]
                group.attributes.append((name, " ".join(value), start, end))
            elif following == "(":
                values = arguments()
                if index < len(found) and found[index][0] == "{":
                    take("{")
                    inner = Group(name, values, start)
                    inner.parent = group
                    group.groups.append(body(inner))
                else:
                    end = found[index - 1][2]
                    if index < len(found) and found[index][0] == ";":
                        end = take()[2]
                    group.attributes.append((name, values, start, end))
            else:
                raise PointError(f"{path}: unexpected '{following}' after '{name}'")

    try:
        name, start, _ = take()
        if name != "library":
            raise PointError(f"{path}: no library group")
        library = Group("library", arguments(), start)
        take("{")
        body(library)
    except IndexError:
        raise PointError(f"{path}: the file ends inside a statement")
    if index != len(found):
        raise PointError(f"{path}: text after the library group")
    return library


def numbers(text, path, what):
    try:
        return [float(value) for value in text.replace(" ", "").split(",") if value != ""]
    except ValueError:
        raise PointError(f"{path}: unreadable numbers in {what}: '{text[:40]}'")


# ----------------------------------------------------------------------------
#  Tables
# ----------------------------------------------------------------------------
def templates_of(library, path):
    templates = {}
    for group in library.groups:
        if group.kind.endswith("_template"):
            if group.kind != "lu_table_template":
                raise PointError(f"{path}: {group.kind} {group.args} is not handled")
            variables = [group.attribute(f"variable_{number}") for number in (1, 2, 3)]
            indices = [group.attribute(f"index_{number}") for number in (1, 2, 3)]
            template = []
            for number, (variable, index) in enumerate(zip(variables, indices), 1):
                if variable is None:
                    continue
                if index is None:
                    raise PointError(f"{path}: template {group.args[0]} has variable_{number} without index_{number}")
                template.append((variable, numbers(index[0], path, f"template {group.args[0]}")))
            templates[group.args[0]] = template
    return templates


def label(group):
    trail = []
    node = group
    while node is not None and node.kind != "cell":
        if node.kind == "timing":
            parts = [node.attribute("timing_type") or "combinational"]
            for key in ("related_pin", "sdf_cond", "when"):
                if node.attribute(key):
                    parts.append(f"{key} {node.attribute(key)}")
            trail.append(" ".join(parts))
        elif node.kind in ("pin", "bus", "bundle"):
            trail.append(node.args[0])
        elif node is group:
            trail.append(node.kind)
        node = node.parent
    return ", ".join(reversed(trail))


def read_table(group, templates, path):
    name = group.args[0] if group.args else ""
    if name not in templates:
        raise PointError(f"{path}: {label(group)} names no known template ('{name}')")
    axes = []
    for number, (variable, index) in enumerate(templates[name], 1):
        own = group.attribute(f"index_{number}")
        if own is not None:
            index = numbers(own[0], path, label(group))
        if variable not in AXES:
            raise PointError(f"{path}: {label(group)} has the variable {variable}, which has no fixed points")
        if any(high <= low for low, high in zip(index, index[1:])):
            raise PointError(f"{path}: {label(group)} has an index that does not rise: {index}")
        axes.append((variable, index))
    for key, _, _, _ in group.attributes:
        if key not in ("values", "index_1", "index_2"):
            raise PointError(f"{path}: {label(group)} holds '{key}', which is not handled")
    values = []
    for row in group.attribute("values"):
        values += numbers(row, path, label(group))
    count = 1
    for _, index in axes:
        count *= len(index)
    if len(values) != count:
        raise PointError(f"{path}: {label(group)} has {len(values)} values for {count} points")
    return axes, values


# An output's load index starts at the pin's own capacitance, its wire to
# the driver, and a long wire puts that above the first fixed load. A
# total load below the pin's own capacitance cannot occur, so there the
# first segment is extended linearly, as a timer extends it, and only
# where the index starts at the pin's own capacitance.
EXTENDED = ("total_output_net_capacitance",)


def segment(index, point, floor=None):
    # Slot and fraction of a point inside the index, or below it down to
    # floor where floor is given
    low_end = index[0] if floor is None else floor
    if point < low_end - TOLERANCE or point > index[-1] + TOLERANCE:
        raise PointError(f"{point:g} lies outside {index[0]:g} to {index[-1]:g}")
    if len(index) == 1:
        return 0, 0.0
    if floor is not None and point < index[0]:
        return 0, (point - index[0]) / (index[1] - index[0])
    point = min(max(point, index[0]), index[-1])
    slot = min(bisect.bisect_right(index, point) - 1, len(index) - 2)
    return slot, (point - index[slot]) / (index[slot + 1] - index[slot])


def floor_of(variable, index, own):
    # Where the load index starts at the pin's own capacitance, no total
    # load lies below it, and the table may be extended down to zero.
    if variable in EXTENDED and own is not None and len(index) > 1 and abs(index[0] - own) <= 1e-3:
        return 0.0
    return None


def value_at(axes, values, point, own=None):
    if len(axes) == 1:
        slot, fraction = segment(axes[0][1], point[0], floor_of(axes[0][0], axes[0][1], own))
        if len(axes[0][1]) == 1:
            return values[0]
        return values[slot] + fraction * (values[slot + 1] - values[slot])
    rows, columns = axes[0][1], axes[1][1]
    width = len(columns)
    row, row_fraction = segment(rows, point[0], floor_of(axes[0][0], rows, own))
    column, column_fraction = segment(columns, point[1], floor_of(axes[1][0], columns, own))

    def at(r, c):
        return values[min(r, len(rows) - 1) * width + min(c, width - 1)]

    low = at(row, column) + column_fraction * (at(row, column + 1) - at(row, column))
    high = at(row + 1, column) + column_fraction * (at(row + 1, column + 1) - at(row + 1, column))
    return low + row_fraction * (high - low)


def grid(axes):
    if len(axes) == 1:
        return [(x,) for x in axes[0][1]]
    return [(x, y) for x in axes[0][1] for y in axes[1][1]]


def fixed_axes(axes):
    return [(variable, list(AXES[variable][1])) for variable, _ in axes]


def number_text(value):
    text = f"{value:.4f}".rstrip("0").rstrip(".")
    return "0" if text in ("-0", "") else text


def table_text(kind, template, axes, values, indent):
    width = len(axes[-1][1])
    rows = [",".join(number_text(value) for value in values[start:start + width])
            for start in range(0, len(values), width)]
    inner = indent + "  "
    lines = [f"{kind}({template}) {{"]
    if len(rows) == 1:
        lines.append(f'{inner}values("{rows[0]}");')
    else:
        lines.append(f'{inner}values("{rows[0]}", \\')
        for row in rows[1:-1]:
            lines.append(f'{inner}       "{row}", \\')
        lines.append(f'{inner}       "{rows[-1]}");')
    lines.append(f"{indent}}}")
    return "\n".join(lines)


def template_name(variables):
    return "points_" + "_".join(AXES[variable][0] for variable in variables)


def template_text(variables, indent):
    lines = [f"lu_table_template({template_name(variables)}) {{"]
    for number, variable in enumerate(variables, 1):
        lines.append(f"{indent}  variable_{number} : {variable};")
    for number, variable in enumerate(variables, 1):
        lines.append(f'{indent}  index_{number}("{",".join(number_text(point) for point in AXES[variable][1])}");')
    lines.append(f"{indent}}}")
    return "\n".join(lines)


# ----------------------------------------------------------------------------
#  Rewrite
# ----------------------------------------------------------------------------
def line_indent(text, start):
    line_start = text.rfind("\n", 0, start) + 1
    prefix = text[line_start:start]
    return prefix if not prefix.strip() else None


def whole_lines(text, start, end):
    # Widen a statement that stands alone on its lines to those lines
    line_start = text.rfind("\n", 0, start) + 1
    if text[line_start:start].strip():
        return start, end
    line_end = text.find("\n", end)
    if line_end == -1 or text[end:line_end].strip():
        return start, end
    return line_start, line_end + 1


def walk(group):
    for inner in group.groups:
        yield inner
        yield from walk(inner)


def direction(group):
    node = group
    while node is not None:
        value = node.attribute("direction")
        if value is not None:
            return value
        node = node.parent
    return None


def rewrite(text, path):
    library = parse(text, path)
    units = (library.attribute("time_unit") or "").replace(" ", "")
    load_unit = library.attribute("capacitive_load_unit")
    if units != "1ps" or load_unit is None or [value.replace(" ", "") for value in load_unit] != ["1", "fF"]:
        raise PointError(f"{path}: the fixed points are in ps and fF, the library's units are "
                         f"{units or 'none'} and {load_unit}")
    templates = templates_of(library, path)
    cells = [group for group in library.groups if group.kind == "cell"]
    if len(cells) != 1:
        raise PointError(f"{path}: {len(cells)} cells, one expected")

    edits = []
    faults = []
    used = []
    tables = scalars = 0
    worst = (0.0, "none")
    compared = 0
    outside = {"input": 0, "related": 0, "constrained": 0, "load": 0}
    # Each table's pin capacitance, for outputs whose wire sets the first load
    own_capacitance = {}
    for pin in walk(cells[0]):
        if pin.kind != "pin" or pin.attribute("capacitance") is None:
            continue
        try:
            value = pin.attribute("capacitance")
            capacitance = float(value[0] if isinstance(value, list) else value)
        except ValueError:
            raise PointError(f"{path}: {label(pin)} has an unreadable capacitance")
        for table in walk(pin):
            own_capacitance[id(table)] = capacitance
    for group in walk(cells[0]):
        if group.attribute("values") is None:
            continue
        if group.args == ["scalar"]:
            scalars += 1
            continue
        axes, values = read_table(group, templates, path)
        if not axes:
            raise PointError(f"{path}: {label(group)} has a template without variables")
        new_axes = fixed_axes(axes)
        try:
            own = own_capacitance.get(id(group))
            new_values = [value_at(axes, values, point, own) for point in grid(new_axes)]
        except PointError as error:
            ranges = "; ".join(f"{variable} {index[0]:g} to {index[-1]:g}" for variable, index in axes)
            faults.append(f"{label(group)}: a fixed point {error} ({ranges})")
            continue
        for point, value in zip(grid(axes), values):
            kept = True
            for (variable, index), coordinate in zip(axes, point):
                points = AXES[variable][1]
                if coordinate < points[0] - TOLERANCE or coordinate > points[-1] + TOLERANCE:
                    outside[AXES[variable][0]] += 1
                    kept = False
            if kept:
                compared += 1
                change = abs(value_at(new_axes, new_values, point) - value)
                if change > worst[0]:
                    worst = (change, label(group))
        variables = tuple(variable for variable, _ in axes)
        if variables not in used:
            used.append(variables)
        indent = line_indent(text, group.start) or ""
        edits.append((group.start, group.end, table_text(group.kind, template_name(variables), new_axes,
                                                          new_values, indent)))
        tables += 1
    if faults:
        shown = "; ".join(faults[:3]) + (f"; and {len(faults) - 3} more" if len(faults) > 3 else "")
        raise PointError(f"{len(faults)} table(s) do not reach every fixed point: {shown}")
    if tables == 0:
        raise PointError(f"{path}: no table to put on the fixed points")
    if compared == 0:
        raise PointError(f"{path}: no written point inside the fixed range to check the new tables against")

    # Limits that reach beyond the fixed points are lowered to their ends
    capped = 0
    for group in walk(cells[0]):
        if group.kind != "pin":
            continue
        for name, limit, side in (("max_transition", TRANSITIONS[-1], "input"),
                                  ("max_capacitance", LOADS[-1], "output")):
            value = group.attribute(name)
            if value is None or direction(group) != side:
                continue
            try:
                number = float(value)
            except ValueError:
                raise PointError(f"{path}: {label(group)} {name} '{value}' is no number")
            if number > limit + TOLERANCE:
                start, end = group.span(name)
                edits.append((start, end, f"{name} : {number_text(limit)};"))
                capped += 1

    template_groups = [group for group in library.groups if group.kind == "lu_table_template"]
    if not template_groups:
        raise PointError(f"{path}: no table templates")
    indent = line_indent(text, template_groups[0].start) or ""
    edits.append((template_groups[0].start, template_groups[0].end,
                  f"\n{indent}".join(template_text(variables, indent) for variables in used)))
    for group in template_groups[1:]:
        start, end = whole_lines(text, group.start, group.end)
        edits.append((start, end, ""))

    edits.sort()
    for before, after in zip(edits, edits[1:]):
        if after[0] < before[1]:
            raise PointError(f"{path}: overlapping edits at offset {after[0]}")
    pieces = []
    position = 0
    for start, end, replacement in edits:
        pieces.append(text[position:start])
        pieces.append(replacement)
        position = end
    pieces.append(text[position:])
    result = "".join(pieces)
    summary = {"tables": tables, "scalars": scalars, "templates": (len(template_groups), len(used)),
               "capped": capped, "worst": worst, "compared": compared, "outside": outside}
    return result, summary


def read_back(result, path):
    # The written file must parse and hold the fixed points alone
    library = parse(result, path)
    templates = templates_of(library, path)
    count = 0
    for group in walk([group for group in library.groups if group.kind == "cell"][0]):
        if group.attribute("values") is None or group.args == ["scalar"]:
            continue
        axes, _ = read_table(group, templates, path)
        if axes != fixed_axes(axes):
            raise PointError(f"{path}: read back, {label(group)} is not on the fixed points")
        count += 1
    return count


def main():
    parser = argparse.ArgumentParser(description="Put a slice model's tables on the fixed table points")
    parser.add_argument("--written", required=True, help="model as the timer wrote it")
    parser.add_argument("--out", required=True, help="model on the fixed points")
    parser.add_argument("--bound", type=float, default=1.0,
                        help="largest change, ps, at the written points inside the fixed range")
    options = parser.parse_args()
    try:
        try:
            with open(options.written) as handle:
                text = handle.read()
        except OSError as error:
            raise PointError(f"cannot read {options.written}: {error.strerror}")
        result, summary = rewrite(text, options.written)
        stamp = (f"/* Tables put on the fixed points by flow/handoff_points.py: transitions "
                 f"{','.join(number_text(point) for point in TRANSITIONS)} ps, loads "
                 f"{','.join(number_text(point) for point in LOADS)} fF */\n")
        result = stamp + result
        if read_back(result, options.out) != summary["tables"]:
            raise PointError(f"{options.out}: read back, the count of tables differs")
        change, where = summary["worst"]
        if change > options.bound:
            raise PointError(f"the tables changed by {change:.3f} ps at a written point inside the fixed range "
                             f"({where}), over the bound of {options.bound:g} ps")
        with open(options.out, "w") as handle:
            handle.write(result)
    except PointError as error:
        print(f"{CHECK}: FAIL {error}")
        return 1
    before, after = summary["templates"]
    outside = ", ".join(f"{name} {count}" for name, count in summary["outside"].items())
    print(f"FIGURE tables {summary['tables']}")
    print(f"FIGURE scalar_tables {summary['scalars']}")
    print(f"FIGURE templates_written {before}")
    print(f"FIGURE templates_fixed {after}")
    print(f"FIGURE limits_capped {summary['capped']}")
    print(f"FIGURE written_points_inside {summary['compared']}")
    print(f"FIGURE largest_change_ps {change:.4f}")
    print(f"FIGURE written_points_outside {outside}")
    print(f"{CHECK}: PASS {summary['tables']} tables of {options.written} on the fixed points, "
          f"{before} templates now {after}, largest change at the {summary['compared']} written points inside "
          f"the fixed range {change:.4f} ps (at {where}), {summary['capped']} limits lowered to the last point")
    return 0


if __name__ == "__main__":
    sys.exit(main())
