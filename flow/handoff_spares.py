#!/usr/bin/env python3
# ============================================================================
#  handoff_spares.py    Spare-cell list of a level from its DEF
# ============================================================================

import argparse
import re
import sys

NAME = re.compile(r"^(spare_g(\d{3}))_(\w+)$")
TIE_NET = re.compile(r"^(spare_g\d{3})_(lo|hi)$")
TIE_KIND = re.compile(r"^tie(lo|hi)$")
HEADER = ["instance", "kind", "master", "x_um", "y_um", "orient", "state", "tied", "open"]


class ListError(Exception):
    pass


def fail(message):
    print(f"handoff_spares: FAIL {message}")
    sys.exit(1)


# ----------------------------------------------------------------------------
#  DEF
# ----------------------------------------------------------------------------
def section(text, name):
    match = re.search(rf"^\s*{name}\s+(\d+)\s*;(.*?)^\s*END\s+{name}\b", text, re.S | re.M)
    if not match:
        raise ListError(f"no {name} section")
    entries = [entry.strip() for entry in match.group(2).split(";") if entry.strip()]
    if len(entries) != int(match.group(1)):
        raise ListError(f"{name} declares {match.group(1)}, read {len(entries)}")
    return entries


def read_def(path, level):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise ListError(f"cannot read {path}: {error}")
    design = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.M)
    if not design or design.group(1) != level:
        raise ListError(f"{path}: DESIGN is {design.group(1) if design else 'missing'}, expected {level}")
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not units:
        raise ListError(f"{path}: no UNITS DISTANCE MICRONS")
    scale = float(units.group(1))

    cells = {}
    for entry in section(text, "COMPONENTS"):
        match = re.match(r"^-\s+(\S+)\s+(\S+)", entry)
        if not match:
            raise ListError(f"cannot parse component {entry[:80]}")
        name, master = match.groups()
        if not name.startswith("spare_"):
            continue
        place = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", entry)
        if not place:
            raise ListError(f"spare cell {name} is not placed")
        cells[name] = {"master": master, "status": place.group(1), "x": int(place.group(2)) / scale,
                       "y": int(place.group(3)) / scale, "orient": place.group(4), "pins": {}}

    for entry in section(text, "NETS"):
        match = re.match(r"^-\s+(\S+)(.*)$", entry, re.S)
        if not match:
            raise ListError(f"cannot parse net {entry[:80]}")
        net, rest = match.groups()
        connections = rest.split("+", 1)[0]
        for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections):
            if instance in cells:
                cells[instance]["pins"][pin] = net
    return cells


# ----------------------------------------------------------------------------
#  Rows of the list
# ----------------------------------------------------------------------------
# A spare gate's inputs are on its group's tie nets and its outputs open; a
# tie cell drives its group's net of its own value. Pin directions come from
# that rule: a pin on a tie net is an input, except the tie cell's own.
def rows_of(cells, outputs):
    if not cells:
        raise ListError("no spare cells")
    rows = []
    groups = set()
    for name in sorted(cells):
        cell = cells[name]
        match = NAME.match(name)
        if not match:
            raise ListError(f"{name} breaks the naming convention spare_gNNN_kind")
        group, number, kind = match.groups()
        kind = re.sub(r"_\d+$", "", kind)
        groups.add(int(number))
        if cell["status"] != "FIXED":
            raise ListError(f"{name} is {cell['status']}, not fixed")
        master_outputs = outputs.get(cell["master"])
        if master_outputs is None:
            raise ListError(f"{name}: no output pins known for {cell['master']}")
        # A spare that a metal-only change took into use is listed with its
        # nets, and the rules below hold for the free ones.
        open_pins = sorted(pin for pin in master_outputs if pin not in cell["pins"])
        used = not TIE_KIND.match(kind) and (len(open_pins) != len(master_outputs) or any(
            not TIE_NET.match(net) for net in cell["pins"].values()))
        if used:
            for pin, net in sorted(cell["pins"].items()):
                tie = TIE_NET.match(net)
                if tie and tie.group(1) != group:
                    raise ListError(f"{name}/{pin} is on {net}, not a tie net of {group}")
            rows.append([name, kind, cell["master"], f"{cell['x']:.3f}", f"{cell['y']:.3f}", cell["orient"], "used",
                         " ".join(f"{pin}={net}" for pin, net in sorted(cell["pins"].items())) or "-",
                         " ".join(open_pins) or "-"])
            continue
        tied = []
        for pin, net in sorted(cell["pins"].items()):
            tie = TIE_NET.match(net)
            if not tie or tie.group(1) != group:
                raise ListError(f"{name}/{pin} is on {net}, not a tie net of {group}")
            if pin in master_outputs:
                value = TIE_KIND.match(kind)
                if not value or tie.group(2) != value.group(1):
                    raise ListError(f"{name}/{pin} drives {net}")
            tied.append(f"{pin}={net}")
        if TIE_KIND.match(kind):
            if open_pins:
                raise ListError(f"tie cell {name} drives no net")
        else:
            inputs = [pin for pin in cell["pins"] if pin not in master_outputs]
            if not inputs:
                raise ListError(f"{name} has no tied input")
            if len(open_pins) != len(master_outputs):
                raise ListError(f"{name} has an output connected")
        rows.append([name, kind, cell["master"], f"{cell['x']:.3f}", f"{cell['y']:.3f}", cell["orient"], "free",
                     " ".join(tied) or "-", " ".join(open_pins) or "-"])
    missing = sorted(set(range(max(groups) + 1)) - groups)
    if missing:
        raise ListError(f"group spare_g{missing[0]:03d} is missing from the numbering")
    return rows, len(groups)


def lef_outputs(paths):
    outputs = {}
    for path in paths:
        try:
            with open(path) as handle:
                text = handle.read()
        except OSError as error:
            raise ListError(f"cannot read {path}: {error}")
        for name, body in re.findall(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.S | re.M):
            pins = re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\b", body, re.S | re.M)
            outputs[name] = {pin for pin, pin_body in pins if re.search(r"\bDIRECTION\s+OUTPUT\b", pin_body)}
    return outputs


def render(rows, level, source):
    lines = [f"# Spare cells of {level}, written by flow/handoff_spares.py from {source}",
             "# Location is the lower-left corner in um; state is free or used by a metal-only change;",
             "# tied lists pin=net, open the unconnected outputs.",
             "\t".join(HEADER)]
    lines += ["\t".join(row) for row in rows]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Spare-cell list of a level from its DEF")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--lef", action="append", required=True, help="cell LEF, for the output pins")
    parser.add_argument("--out", help="list to write")
    parser.add_argument("--check", help="list to read back against the DEF")
    arguments = parser.parse_args()
    if bool(arguments.out) == bool(arguments.check):
        fail("give exactly one of --out and --check")
    try:
        rows, groups = rows_of(read_def(arguments.def_file, arguments.level), lef_outputs(arguments.lef))
    except ListError as error:
        fail(str(error))
    text = render(rows, arguments.level, arguments.def_file)
    if arguments.out:
        with open(arguments.out, "w") as handle:
            handle.write(text)
        used = sum(1 for row in rows if row[6] == "used")
        print(f"handoff_spares: PASS {len(rows)} spare cells in {groups} groups of {arguments.level}, {used} used")
        return
    try:
        with open(arguments.check) as handle:
            written = handle.read()
    except OSError as error:
        fail(f"cannot read {arguments.check}: {error}")
    body = [line for line in written.splitlines() if not line.startswith("#")]
    if body != [line for line in text.splitlines() if not line.startswith("#")]:
        fail(f"{arguments.check} differs from {arguments.def_file}")
    print(f"handoff_spares: PASS {arguments.check} lists the {len(rows)} spare cells of {arguments.def_file}")


if __name__ == "__main__":
    main()
