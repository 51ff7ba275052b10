#!/usr/bin/env python3
# ==========================================================================
# cell_kinds.py : Placed cells by kind and hold buffers by path
# ==========================================================================

import argparse
import glob
import gzip
import os
import re
import sys
from collections import Counter, defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
LEVELS = ["asf_lane", "asf_verify", "asf_top"]
COPIES = {"asf_lane": 4}

# Cells left out of every count, by master
LEFT_OUT = [
    (re.compile(r"^FILLER\w*_ASAP7_75t_(R|L|SL)$"), "fill"),
    (re.compile(r"^TAPCELL\w*_ASAP7_75t_(R|L|SL)$"), "taps"),
    (re.compile(r"^DECAP\w*_ASAP7_75t_(R|L|SL)$"), "decaps"),
]
STANDARD = re.compile(r"_ASAP7_75t_(R|L|SL)$")
TIE = re.compile(r"^TIE(HI|LO)x\d+_ASAP7_75t_(R|L|SL)$")

SYNTHESIZED = "Synthesized logic and ties"
SETUP = "Setup repair"
SLEW = "Slew and length repair"
HOLD = "Hold repair"
PORTS = "Port buffers"
CLOCK = "Clock tree"
SPARE = "Spare cells"
KINDS = [SYNTHESIZED, SETUP, SLEW, HOLD, PORTS, CLOCK, SPARE]

# Names that the layout steps give to the cells they insert. A name that is
# in the synthesized netlist is taken as synthesized before these apply.
PREFIXES = [
    (re.compile(r"^hold\d+$"), HOLD),
    (re.compile(r"^(rebuffer|remap|split)\d+$"), SETUP),
    (re.compile(r"^(load_slew|max_length)\d+$"), SLEW),
    (re.compile(r"^(input|output)\d+$"), PORTS),
    (re.compile(r"^clkbuf_\w+$"), CLOCK),
    (re.compile(r"^clkload\d+$"), CLOCK),
    (re.compile(r"^(clk|hclk)_latency\d*$"), CLOCK),
    (re.compile(r"^(bc|rec|ahb)_early\d*$"), CLOCK),
    (re.compile(r"^spare_g\d{3}_[a-z0-9]+(_\d+)?$"), SPARE),
]

MEMORY_INPUTS = "Into memory inputs"
FROM_INPUTS = "From partition or slice inputs"
REGISTERS = "Register to register, scan links aside"
SCAN = "Scan links"
FROM_PARTITIONS = "From the partitions' outputs, at the top"
TO_OUTPUTS = "To partition or slice outputs"
OTHER = "Other paths"
CLASSES = [MEMORY_INPUTS, FROM_INPUTS, REGISTERS, SCAN, FROM_PARTITIONS, TO_OUTPUTS, OTHER]
CLASS_RULE = """\
A hold buffer is traced back through every logic cell to the starts of its
path (register or memory outputs, input ports, partition output pins) and on
to the ends that it delays itself (memory inputs, register D, reset and
enable pins, scan SI and SE pins, output ports, partition input pins). Where
these are of several kinds, the first rule that fits decides: any memory
input, then any input port, then any register start (register to register
if a register data pin is among the ends, scan link if every end is a scan
pin, else to outputs), then partition outputs alone. Buffers of one chain
can fall into different classes where the chain branches."""


class CountError(Exception):
    pass


def fail(message):
    print(f"cell_kinds: FAIL {message}")
    sys.exit(1)


def plain(name):
    # DEF escapes brackets and Verilog marks escaped names with a backslash
    if name.startswith("\\"):
        name = name[1:]
    return re.sub(r"\\(.)", r"\1", name).strip()


def stem(name):
    match = re.match(r"^([A-Za-z_]*?)(?=\d|$)", name)
    return match.group(1) if match and match.group(1) else name


# --------------------------------------------------------------------------
# Liberty
# --------------------------------------------------------------------------
LIBERTY_TOKEN = re.compile(r'\b(cell|pin|bus|direction|ff|latch|statetable|memory|clock_gating_integrated_cell|clock)'
                           r'\s*(\(\s*"?([^")\s]*)"?\s*\)|:\s*"?(\w+))')


def default_liberty(macros):
    paths = []
    for group in ("INVBUF", "SIMPLE", "AO", "OA", "SEQ"):
        for vt in ("RVT", "LVT", "SLVT"):
            found = sorted(glob.glob(os.path.join(PLATFORM, "lib", "NLDM", f"asap7sc7p5t_{group}_{vt}_TT_nldm_2*.lib*")))
            if not found:
                raise CountError(f"no Liberty for {group} {vt} in {PLATFORM}")
            paths += found
    for macro in macros:
        paths.append(os.path.join(PLATFORM, "lib", "NLDM", f"{macro}.lib"))
    return paths


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        try:
            with opener(path, "rt") as handle:
                text = handle.read()
        except OSError as error:
            raise CountError(f"cannot read {path}: {error}")
        cell = None
        pin = None
        for match in LIBERTY_TOKEN.finditer(text):
            word, group, name, value = match.group(1), match.group(2), match.group(3), match.group(4)
            is_group = group.startswith("(")
            if word == "cell" and is_group and name:
                cell = cells.setdefault(name, {"pins": {}, "sequential": False, "memory": False, "clocks": set()})
                pin = None
            elif cell is None:
                continue
            elif word in ("pin", "bus") and is_group and name:
                pin = name
                cell["pins"].setdefault(pin, None)
            elif word == "direction" and value and pin:
                cell["pins"][pin] = value
            elif word in ("ff", "latch", "statetable") and is_group:
                cell["sequential"] = True
            elif word == "clock_gating_integrated_cell":
                cell["sequential"] = True
            elif word == "memory" and is_group:
                cell["memory"] = True
                cell["sequential"] = True
            elif word == "clock" and value == "true" and pin:
                cell["clocks"].add(pin)
    return cells


# --------------------------------------------------------------------------
# DEF components
# --------------------------------------------------------------------------
def read_components(path, level):
    try:
        handle = open(path)
    except OSError as error:
        raise CountError(f"cannot read {path}: {error}")
    design = None
    declared = None
    entries = []
    text = []
    ended = False
    with handle:
        for line in handle:
            if declared is None:
                match = re.match(r"^\s*DESIGN\s+(\S+)\s*;", line)
                if match:
                    design = match.group(1)
                match = re.match(r"^\s*COMPONENTS\s+(\d+)\s*;", line)
                if match:
                    declared = int(match.group(1))
                continue
            if re.match(r"^\s*END\s+COMPONENTS", line):
                ended = True
                break
            text.append(line)
    if declared is None:
        raise CountError(f"{path}: no COMPONENTS section")
    if not ended:
        raise CountError(f"{path}: COMPONENTS section is not closed")
    if design != level:
        raise CountError(f"{path}: DESIGN is {design}, expected {level}")
    unplaced = []
    for entry in "".join(text).split(";"):
        entry = entry.strip()
        if not entry:
            continue
        match = re.match(r"^-\s+(\S+)\s+(\S+)", entry)
        if not match:
            raise CountError(f"{path}: cannot parse component {entry[:80]}")
        name, master = plain(match.group(1)), match.group(2)
        if not re.search(r"\+\s*(PLACED|FIXED|COVER)\b", entry):
            unplaced.append(name)
        entries.append((name, master))
    if len(entries) != declared:
        raise CountError(f"{path}: COMPONENTS declares {declared}, read {len(entries)}")
    if unplaced:
        raise CountError(f"{path}: {len(unplaced)} component(s) not placed, first {unplaced[0]}")
    return entries


# --------------------------------------------------------------------------
# Netlists
# --------------------------------------------------------------------------
def read_module(path, level, traced=True):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise CountError(f"cannot read {path}: {error}")
    if traced and re.search(r"(^|;)\s*assign\s", netlist.strip_comments(text), re.M):
        raise CountError(f"{path}: holds assign statements, which the trace cannot follow")
    try:
        modules = netlist.read_netlists([path])
    except netlist.NetlistError as error:
        raise CountError(str(error))
    if level not in modules:
        raise CountError(f"{path}: no module {level}")
    return modules


def synthesized_names(path, level):
    modules = read_module(path, level, traced=False)
    return {plain(name): cell for cell, name, _ in modules[level].instances}


def bus_nets(text):
    text = text.strip()
    if text.startswith("{"):
        if not text.endswith("}"):
            raise CountError(f"cannot read concatenation {text[:60]}")
        return [plain(part) for part in text[1:-1].split(",") if part.strip()]
    return [plain(text)] if text else []


class Level:
    def __init__(self, name, module, liberty, partitions):
        self.name = name
        self.liberty = liberty
        self.partitions = partitions
        self.cells = {}
        self.instance_pins = {}
        self.driver = {}
        self.loads = defaultdict(list)
        self.start_memo = {}
        self.end_memo = {}
        for cell, instance, connections in module.instances:
            instance = plain(instance)
            self.cells[instance] = cell
            self.instance_pins[instance] = []
            for pin, text in netlist.pin_map(connections).items():
                direction = self.direction(cell, pin)
                for net in bus_nets(text):
                    self.instance_pins[instance].append((direction, net))
                    if direction == "output":
                        if net in self.driver:
                            raise CountError(f"{name}: net {net} has two drivers")
                        self.driver[net] = (instance, pin)
                    else:
                        self.loads[net].append((instance, pin))
        for port in module.port_order:
            direction, width, high, low = module.ports[port]
            bits = [port] if width == 1 else [f"{port}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
            for bit in bits:
                if direction == "input":
                    self.driver[bit] = ("", port)
                else:
                    self.loads[bit].append(("", port))

    def direction(self, cell, pin):
        if cell in self.partitions:
            port = self.partitions[cell].ports.get(pin)
            if port is None:
                raise CountError(f"{self.name}: partition {cell} has no pin {pin}")
            return port[0]
        if cell not in self.liberty:
            raise CountError(f"{self.name}: no Liberty cell {cell}")
        direction = self.liberty[cell]["pins"].get(pin)
        if direction is None:
            raise CountError(f"{self.name}: Liberty cell {cell} has no pin {pin}")
        return direction

    def role(self, cell):
        if cell in self.partitions:
            return "partition"
        entry = self.liberty[cell]
        if entry["memory"]:
            return "memory"
        if entry["sequential"]:
            return "register"
        if TIE.match(cell):
            return "constant"
        return "logic"

    def starts(self, net):
        # Back through every logic cell to registers, memories, ports, partitions
        if net in self.start_memo:
            return self.start_memo[net]
        self.start_memo[net] = frozenset()
        if net not in self.driver:
            raise CountError(f"{self.name}: net {net} has no driver")
        instance, pin = self.driver[net]
        if instance == "":
            found = {f"input {pin}"}
        else:
            cell = self.cells[instance]
            role = self.role(cell)
            if role == "logic":
                found = set()
                for net_in in self.inputs(instance):
                    found |= self.starts(net_in)
            elif role == "partition":
                found = {f"partition {instance}"}
            else:
                found = {role}
        self.start_memo[net] = frozenset(found)
        return self.start_memo[net]

    def ends(self, net):
        # On through every logic cell to register pins, memories, ports, partitions
        if net in self.end_memo:
            return self.end_memo[net]
        self.end_memo[net] = frozenset()
        found = set()
        for instance, pin in self.loads.get(net, []):
            if instance == "":
                found.add(f"output {pin}")
                continue
            cell = self.cells[instance]
            role = self.role(cell)
            if role == "logic":
                for net_out in self.outputs(instance):
                    found |= self.ends(net_out)
            elif role == "partition":
                found.add(f"partition {instance}")
            elif role == "memory":
                found.add("memory")
            elif role == "register":
                if pin in self.liberty[cell]["clocks"]:
                    found.add("clock")
                elif pin in ("SI", "SE"):
                    found.add("scan")
                else:
                    found.add("register")
        self.end_memo[net] = frozenset(found)
        return self.end_memo[net]

    def inputs(self, instance):
        return [net for direction, net in self.instance_pins[instance] if direction != "output"]

    def outputs(self, instance):
        return [net for direction, net in self.instance_pins[instance] if direction == "output"]


# --------------------------------------------------------------------------
# Table 1, cells by kind
# --------------------------------------------------------------------------
def count_kinds(level, components, final_cells, synthesized, liberty, partitions):
    kinds = Counter()
    left_out = Counter()
    prefixes = Counter()
    members = defaultdict(list)
    unknown = Counter()
    placed = 0
    for name, master in components:
        group = next((label for pattern, label in LEFT_OUT if pattern.match(master)), None)
        if group is None and master in partitions:
            group = "partitions"
        if group is None and master in liberty and liberty[master]["memory"]:
            group = "memories"
        if group is None and not STANDARD.search(master):
            raise CountError(f"{level}: {name} is of master {master}, which is no standard cell, memory or partition")
        if group is not None:
            left_out[group] += 1
            continue
        placed += 1
        if name in synthesized:
            kind, label = SYNTHESIZED, "synthesized netlist names"
        elif TIE.match(master) and re.sub(r"_\d+$", "", name) in synthesized:
            kind, label = SYNTHESIZED, "tie copies, NAME_n"
        else:
            kind = next((kind for pattern, kind in PREFIXES if pattern.match(name)), None)
            label = f"{stem(name)}*"
        if kind is None:
            unknown[stem(name)] += 1
            continue
        kinds[kind] += 1
        prefixes[(label, kind)] += 1
        members[kind].append(name)
    if unknown:
        listed = ", ".join(f"{prefix}* ({count})" for prefix, count in unknown.most_common())
        raise CountError(f"{level}: no kind for the prefix(es) {listed}")

    # The DEF and the netlist must hold the same cells of the same masters
    placed_names = {name: master for name, master in components
                    if STANDARD.search(master) and not any(pattern.match(master) for pattern, _ in LEFT_OUT)}
    netlist_names = {name: cell for name, cell in final_cells.items() if STANDARD.search(cell)}
    only_def = sorted(set(placed_names) - set(netlist_names))
    only_netlist = sorted(set(netlist_names) - set(placed_names))
    if only_def or only_netlist:
        example = (only_def + only_netlist)[0]
        raise CountError(f"{level}: DEF and netlist differ, {len(only_def)} cell(s) only in the DEF and "
                         f"{len(only_netlist)} only in the netlist, first {example}")
    changed = [name for name in placed_names if placed_names[name] != netlist_names[name]]
    if changed:
        raise CountError(f"{level}: {len(changed)} cell(s) of another master in the netlist, first {changed[0]}")
    total = sum(kinds.values())
    if total != placed:
        raise CountError(f"{level}: kinds add up to {total}, placed {placed}")
    return kinds, left_out, prefixes, members, placed


# --------------------------------------------------------------------------
# Table 2, hold buffers by path
# --------------------------------------------------------------------------
def path_class(starts, ends):
    # Memories need the most hold, then ports with their 0 ps minimum input
    # delay, then registers of the level. A partition's outputs come after
    # its own clock tree, so they class a cell only when nothing else feeds it.
    if "memory" in ends:
        return MEMORY_INPUTS
    if any(start.startswith("input ") for start in starts):
        return FROM_INPUTS
    if starts & {"register", "memory"}:
        if "register" in ends:
            return REGISTERS
        if ends == {"scan"}:
            return SCAN
        if all(end.startswith(("output ", "partition ", "scan")) for end in ends):
            return TO_OUTPUTS
        return OTHER
    if any(start.startswith("partition ") for start in starts):
        return FROM_PARTITIONS
    return OTHER


def trace_holds(level, buffers, detail):
    classes = Counter()
    mixed = Counter()
    chains = {}
    for buffer in sorted(buffers):
        cell = level.cells[buffer]
        ins = level.inputs(buffer)
        outs = level.outputs(buffer)
        if len(ins) != 1 or len(outs) != 1:
            raise CountError(f"{level.name}: hold cell {buffer} ({cell}) has not one input and one output")
        starts = level.starts(ins[0])
        ends = level.ends(outs[0])
        if not ends:
            raise CountError(f"{level.name}: hold buffer {buffer} reaches no end")
        kind = path_class(starts, ends)
        classes[kind] += 1
        if len({start.split()[0] for start in starts} - {"constant"}) > 1:
            mixed["starts"] += 1
        if len({end.split()[0] for end in ends}) > 1:
            mixed["ends"] += 1
        chains[buffer] = chain_head(level, buffer, buffers)
        if detail is not None:
            detail.write("\t".join([level.name, buffer, cell, kind, ", ".join(sorted(starts)), ", ".join(sorted(ends))]) + "\n")
    return classes, mixed, len(set(chains.values()))


def chain_head(level, buffer, buffers):
    # First hold cell of the run of hold cells that feeds this one
    seen = set()
    while buffer not in seen:
        seen.add(buffer)
        driver = level.driver.get(level.inputs(buffer)[0])
        if driver is None or driver[0] not in buffers:
            return buffer
        buffer = driver[0]
    return buffer


# --------------------------------------------------------------------------
# Report
# --------------------------------------------------------------------------
def table(title, rows, header):
    widths = [max(len(str(row[index])) for row in rows + [header]) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [title, "", rule, "  ".join(f"{text:<{widths[index]}}" for index, text in enumerate(header)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(f"{text:<{widths[index]}}" for index, text in enumerate(row)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def number(value):
    return f"{value:,}"


def main():
    parser = argparse.ArgumentParser(description="Placed cells by kind and hold buffers by path")
    parser.add_argument("--build", required=True)
    parser.add_argument("--level", action="append", default=[])
    parser.add_argument("--copies", action="append", default=[], help="LEVEL=N, times a level counts in the slice")
    parser.add_argument("--macro", action="append", default=["fakeram_256x128", "fakeram_256x64", "fakeram7_64x28"])
    parser.add_argument("--detail", help="file for one line per hold buffer")
    arguments = parser.parse_args()
    levels = arguments.level or LEVELS
    copies = dict(COPIES)
    for item in arguments.copies:
        name, _, value = item.partition("=")
        if not value.isdigit():
            fail(f"cannot read --copies {item}")
        copies[name] = int(value)

    try:
        liberty = read_liberty(default_liberty(arguments.macro))
        modules = {}
        for name in levels:
            modules[name] = read_module(os.path.join(arguments.build, name, "final.v"), name)[name]
        detail = None
        if arguments.detail:
            detail = open(arguments.detail, "w")
            detail.write("level\tcell\tmaster\tclass\tstarts\tends\n")

        results = {}
        for name in levels:
            components = read_components(os.path.join(arguments.build, name, "final.def"), name)
            synthesized = synthesized_names(os.path.join(arguments.build, f"synth-{name}", "netlist.v"), name)
            blocks = {block: module for block, module in modules.items() if block != name}
            final_cells = {plain(instance): cell for cell, instance, _ in modules[name].instances}
            kinds, left_out, prefixes, members, placed = count_kinds(name, components, final_cells, synthesized,
                                                                     liberty, blocks)
            level = Level(name, modules[name], liberty, blocks)
            holds, mixed, chains = trace_holds(level, set(members[HOLD]), detail)
            if sum(holds.values()) != kinds[HOLD]:
                raise CountError(f"{name}: {sum(holds.values())} hold buffers classed of {kinds[HOLD]}")
            synthesis_count = sum(1 for cell in synthesized.values()
                                  if cell not in blocks and not (cell in liberty and liberty[cell]["memory"]))
            results[name] = dict(kinds=kinds, left_out=left_out, prefixes=prefixes, placed=placed,
                                 holds=holds, mixed=mixed, chains=chains, synthesized=synthesis_count)
        if detail is not None:
            detail.close()
    except CountError as error:
        fail(str(error))
    except RecursionError:
        fail("trace too deep, a loop of logic cells?")

    def slice_sum(values):
        return sum(values[name] * copies.get(name, 1) for name in levels)

    short = {"asf_lane": "Lane", "asf_verify": "Verify", "asf_top": "Top"}
    header = ["Kind"] + [short.get(name, name) for name in levels] + ["Slice"]

    # Prefixes found
    rows = []
    labels = sorted({key for name in levels for key in results[name]["prefixes"]},
                    key=lambda key: (KINDS.index(key[1]), key[0]))
    for label, kind in labels:
        counts = {name: results[name]["prefixes"].get((label, kind), 0) for name in levels}
        rows.append([label, kind] + [number(counts[name]) for name in levels])
    print(table("Instance names by prefix", rows, ["Prefix", "Kind"] + [short.get(name, name) for name in levels]))
    print()

    # Table 1
    rows = []
    for kind in KINDS:
        counts = {name: results[name]["kinds"][kind] for name in levels}
        rows.append([kind] + [number(counts[name]) for name in levels] + [number(slice_sum(counts))])
    placed = {name: results[name]["placed"] for name in levels}
    synthesized = {name: results[name]["synthesized"] for name in levels}
    without = {name: placed[name] - results[name]["kinds"][SPARE] for name in levels}
    rows.append(["Placed"] + [number(placed[name]) for name in levels] + [number(slice_sum(placed))])
    rows.append(["Placed without spare cells"] + [number(without[name]) for name in levels] + [number(slice_sum(without))])
    rows.append(["Synthesized"] + [number(synthesized[name]) for name in levels] + [number(slice_sum(synthesized))])
    print(table("Table 1  Placed cells by kind", rows, header))
    print()
    for name in levels:
        if copies.get(name, 1) != 1:
            print(f"The slice counts {name} {copies[name]} times.")
    for name in levels:
        left = results[name]["left_out"]
        groups = ["memories", "taps", "fill", "decaps"] + (["partitions"] if left["partitions"] else [])
        print(f"Left out of {name}: " + ", ".join(f"{group} {number(left[group])}" for group in groups))
    print()

    # Table 2
    rows = []
    for kind in CLASSES:
        counts = {name: results[name]["holds"][kind] for name in levels}
        rows.append([kind] + [number(counts[name]) for name in levels] + [number(slice_sum(counts))])
    totals = {name: sum(results[name]["holds"].values()) for name in levels}
    rows.append(["Total"] + [number(totals[name]) for name in levels] + [number(slice_sum(totals))])
    chains = {name: results[name]["chains"] for name in levels}
    rows.append(["Chains"] + [number(chains[name]) for name in levels] + [number(slice_sum(chains))])
    for side in ("starts", "ends"):
        mixed = {name: results[name]["mixed"][side] for name in levels}
        rows.append([f"Buffers whose {side} differ in kind"] + [number(mixed[name]) for name in levels]
                    + [number(slice_sum(mixed))])
    print(table("Table 2  Hold buffers by path", rows, ["Hold buffers by path"] + header[1:]))
    print()
    print(CLASS_RULE)
    print()

    print(f"FIGURE placed_slice {slice_sum(placed)}")
    print(f"FIGURE placed_slice_without_spares {slice_sum(without)}")
    print(f"FIGURE spare_slice {slice_sum(placed) - slice_sum(without)}")
    print(f"FIGURE synthesized_slice {slice_sum(synthesized)}")
    print(f"FIGURE hold_slice {slice_sum(totals)}")
    for name in levels:
        print(f"FIGURE placed_{name} {placed[name]}")
        print(f"FIGURE spare_{name} {placed[name] - without[name]}")
    print(f"cell_kinds: PASS {slice_sum(placed)} placed cells in the slice, every prefix known, "
          f"{slice_sum(totals)} hold buffers traced")


if __name__ == "__main__":
    main()
