#!/usr/bin/env python3
# ==========================================================================
# power_breakdown.py : Sign-off power by unit, kind and clock gate
# ==========================================================================

import argparse
import io
import json
import os
import re
import sys
from collections import Counter, defaultdict, deque

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cell_kinds
import netlist

PERIODS = {"": 0.909, "-1200": 0.833}
MACROS = ["fakeram_256x128", "fakeram_256x64", "fakeram7_64x28"]
FIGURES = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
           "sequential_power_mw", "combinational_power_mw", "macro_power_mw"]
HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
TOLERANCE = 0.001
TOP_GROUPS = 20

SYNTHESIS_GATE = re.compile(r"^clockgate\$_?\d+$")
GATE = re.compile(r"^ICG")
CLOCK_BUFFER = re.compile(r"^(BUF|INV|CKINV|HB)")
INDEX = re.compile(r"\[\d+\]")
ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')

LEVEL_REGISTERS = "Registers at the level's top"
TO_OUTPUTS = "to outputs"
TO_PARTITIONS = "to partition inputs"
UNLOADED = "unloaded logic"
FILL = "Fill and tap cells"
OUTSIDE = {True: "Partitions, from the macro figure", False: "Memory estimates added at sign-off"}
LABELS = set(cell_kinds.KINDS) | {LEVEL_REGISTERS, TO_OUTPUTS, TO_PARTITIONS, UNLOADED, FILL}


class BreakdownError(Exception):
    pass


def fail(message):
    print(f"power_breakdown: FAIL {message}", file=sys.stderr)
    sys.exit(1)


def collapse(text):
    return INDEX.sub("[*]", text)


def milliwatts(value):
    return f"{value * 1e3:.3f}"


def share(part, whole):
    return f"{100 * part / whole:.1f} %" if whole else "-"


def literal(name):
    return f"``{name}``"


# --------------------------------------------------------------------------
# Inputs
# --------------------------------------------------------------------------
def read_figures(path):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        raise BreakdownError(f"cannot read {path}: {error}")
    check = report.get("checks", {}).get("power")
    if not isinstance(check, dict) or not isinstance(check.get("figures"), dict):
        raise BreakdownError(f"{path}: no power check with figures")
    figures = {}
    for name in FIGURES:
        entry = check["figures"].get(name)
        value = entry.get("value") if isinstance(entry, dict) else entry
        if not isinstance(value, (int, float)):
            raise BreakdownError(f"{path}: power figure {name} is missing")
        figures[name] = value / 1e3
    return figures, check.get("status", "unknown")


def read_instances(path):
    rows = []
    try:
        handle = open(path)
    except OSError as error:
        raise BreakdownError(f"cannot read {path}: {error}")
    with handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != HEADER:
            raise BreakdownError(f"{path}: header is not {' '.join(HEADER)}")
        for number, line in enumerate(handle, 2):
            if not line.endswith("\n"):
                raise BreakdownError(f"{path} line {number}: cut short")
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(HEADER):
                raise BreakdownError(f"{path} line {number}: {len(fields)} fields")
            try:
                values = [float(field) for field in fields[2:]]
            except ValueError:
                raise BreakdownError(f"{path} line {number}: unreadable power")
            rows.append((fields[0], fields[1], *values))
    if not rows:
        raise BreakdownError(f"{path}: no instances")
    return rows


def read_activity(path):
    # The file ends in the loop that applies the array, which is skipped
    rates = {}
    depth = 0
    try:
        handle = open(path)
    except OSError as error:
        raise BreakdownError(f"cannot read {path}: {error}")
    with handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if depth or line.startswith("foreach "):
                depth += line.count("{") - line.count("}")
                continue
            if not line.strip():
                continue
            match = ACTIVITY.match(line)
            try:
                rate, _ = float(match.group(2)), float(match.group(3))
            except (AttributeError, ValueError):
                raise BreakdownError(f"{path} line {number}: cannot parse {line[:80]}")
            rates[re.sub(r"\\(.)", r"\1", match.group(1))] = rate
    if depth:
        raise BreakdownError(f"{path}: loop at the end is not closed")
    if not rates:
        raise BreakdownError(f"{path}: no activity")
    return rates


# --------------------------------------------------------------------------
# Grouping
# --------------------------------------------------------------------------
def unit(name, drop):
    # A generate scope goes with the instance under it
    parts = collapse(name).split(".")[:-drop]
    units = []
    index = 0
    while index < len(parts) and len(units) < 2:
        if parts[index].startswith("g_") and index + 1 < len(parts):
            units.append(f"{parts[index]}.{parts[index + 1]}")
            index += 2
        else:
            units.append(parts[index])
            index += 1
    return ".".join(units)


def own_group(name, cell, kind, liberty, partitions):
    # None where the cell takes the unit of the logic it drives
    if cell in partitions or liberty[cell]["memory"]:
        return name
    if kind != cell_kinds.SYNTHESIZED:
        return kind
    if "." in name:
        drop = 2 if GATE.match(cell) and name.count(".") >= 2 else 1
        return unit(name, drop)
    if liberty[cell]["sequential"] and not GATE.match(cell):
        return LEVEL_REGISTERS
    return None


def kind_of(name, cell, synthesized):
    if name in synthesized:
        return cell_kinds.SYNTHESIZED
    if cell_kinds.TIE.match(cell) and re.sub(r"_\d+$", "", name) in synthesized:
        return cell_kinds.SYNTHESIZED
    return next((kind for pattern, kind in cell_kinds.PREFIXES if pattern.match(name)), None)


def gate_unit(level, gate, groups):
    # Unit of most of the registers behind a synthesized clock gate
    found = Counter()
    seen = set()
    queue = deque(level.outputs(gate))
    while queue:
        net = queue.popleft()
        if net in seen:
            continue
        seen.add(net)
        for instance, pin in level.loads.get(net, []):
            if instance == "":
                continue
            role = level.role(level.cells[instance])
            if role == "logic":
                queue.extend(level.outputs(instance))
            elif role in ("register", "memory") and groups.get(instance):
                found[groups[instance]] += 1
    if not found:
        return UNLOADED
    return sorted(found.items(), key=lambda item: (-item[1], item[0]))[0][0]


def attribute(level, groups, pending):
    # Multi-source breadth-first walk back from register and memory inputs,
    # then from outputs and partition inputs; the first unit to reach a cell
    # takes it.
    claimed = {}

    def walk(sources):
        queue = deque(sources)
        while queue:
            net, owner = queue.popleft()
            driver = level.driver.get(net)
            if driver is None or driver[0] == "" or driver[0] in claimed:
                continue
            instance = driver[0]
            if level.role(level.cells[instance]) not in ("logic", "constant"):
                continue
            claimed[instance] = owner
            for net_in in level.inputs(instance):
                queue.append((net_in, owner))

    sources = []
    for instance in sorted(level.cells):
        if level.role(level.cells[instance]) in ("register", "memory"):
            owner = unit(instance, 1) if instance == groups[instance] else groups[instance]
            sources += [(net, owner) for net in level.inputs(instance)]
    walk(sources)
    sources = []
    for net in sorted(level.loads):
        for instance, _ in level.loads[net]:
            if instance == "":
                sources.append((net, TO_OUTPUTS))
            elif level.role(level.cells[instance]) == "partition":
                sources.append((net, TO_PARTITIONS))
    walk(sources)
    for instance in pending:
        groups[instance] = claimed.get(instance, UNLOADED)


# --------------------------------------------------------------------------
# Clock gating
# --------------------------------------------------------------------------
def clock_source(level, net):
    # Back through clock buffers and inverters to a gate, port or other cell
    seen = set()
    while net not in seen:
        seen.add(net)
        driver = level.driver.get(net)
        if driver is None:
            return "undriven", net
        instance, pin = driver
        if instance == "":
            return "port", pin
        cell = level.cells[instance]
        if GATE.match(cell):
            return "gate", instance
        inputs = level.inputs(instance)
        if CLOCK_BUFFER.match(cell) and level.role(cell) == "logic" and len(inputs) == 1:
            net = inputs[0]
            continue
        return "other", instance
    return "loop", net


def clock_net(level, instance):
    clocks = level.liberty[level.cells[instance]]["clocks"]
    nets = [net for pin, net in level.clock_pins.get(instance, []) if pin in clocks]
    if len(nets) != 1:
        raise BreakdownError(f"{level.name}: {instance} has {len(nets)} clock pins connected")
    return nets[0]


def gate_root(level, gate):
    seen = set()
    while gate not in seen:
        seen.add(gate)
        kind, where = clock_source(level, clock_net(level, gate))
        if kind == "port":
            return where
        if kind != "gate":
            raise BreakdownError(f"{level.name}: clock of gate {gate} comes from {kind} {where}")
        gate = where
    raise BreakdownError(f"{level.name}: clock gates {gate} form a loop")


def rate_of(rates, key):
    if key not in rates:
        raise BreakdownError(f"no activity for {key}")
    return rates[key]


def gating(level, rates, period, spares):
    full_rate = 2 / (period * 1e-9)
    clock_rate = rate_of(rates, "clk")
    if abs(clock_rate / full_rate - 1) > 0.01:
        raise BreakdownError(f"clk toggles {clock_rate:.4g} per second in the activity, "
                             f"the period of {period} ns gives {full_rate:.4g}")
    references = {"clk": full_rate}
    flops = {}
    memories = {}
    for instance, cell in level.cells.items():
        if cell not in level.liberty or instance in spares:
            continue
        entry = level.liberty[cell]
        if entry["memory"]:
            memories[instance] = clock_source(level, clock_net(level, instance))
        elif entry["sequential"] and not GATE.match(cell):
            flops[instance] = clock_source(level, clock_net(level, instance))

    behind = Counter(where for kind, where in flops.values() if kind == "gate")
    gates = sorted(instance for instance, cell in level.cells.items() if GATE.match(cell) and instance not in spares)
    rows = defaultdict(lambda: {"gates": 0, "flops": 0, "weighted": 0.0, "plain": 0.0})
    for gate in gates:
        root = gate_root(level, gate)
        if root not in references:
            references[root] = rate_of(rates, root)
        enabled = rate_of(rates, f"{gate}.GCLK") / references[root]
        group = "clockgate$*" if SYNTHESIS_GATE.match(gate) else collapse(gate)
        row = rows[(group, root)]
        row["gates"] += 1
        row["flops"] += behind[gate]
        row["weighted"] += enabled * behind[gate]
        row["plain"] += enabled

    memory_rows = []
    for memory in sorted(memories):
        kind, where = memories[memory]
        root = gate_root(level, where) if kind == "gate" else where
        if kind not in ("gate", "port"):
            raise BreakdownError(f"{level.name}: clock of memory {memory} comes from {kind} {where}")
        if root not in references:
            references[root] = rate_of(rates, root)
        pin = next(iter(level.liberty[level.cells[memory]]["clocks"]))
        enabled = rate_of(rates, f"{memory}.{pin}") / references[root]
        memory_rows.append((memory, where if kind == "gate" else None, root, enabled))
    sources = Counter(kind for kind, _ in flops.values())
    return dict(flops=len(flops), sources=sources, gates=len(gates), idle=sum(1 for gate in gates if not behind[gate]),
                rows=rows, memories=memory_rows, references=references, spares=len(spares))


# --------------------------------------------------------------------------
# One configuration
# --------------------------------------------------------------------------
def breakdown(build, config, liberty):
    level_name = re.sub(r"-1200$", "", config)
    if level_name not in cell_kinds.LEVELS:
        raise BreakdownError(f"no level for configuration {config}")
    period = PERIODS[config[len(level_name):]]
    folder = os.path.join(build, "signoff", config)
    figures, status = read_figures(os.path.join(folder, "report.json"))
    rows = read_instances(os.path.join(folder, "power", "instances.tsv"))
    rates = read_activity(os.path.join(folder, "activity", "activity.tcl"))

    modules = cell_kinds.read_module(os.path.join(build, level_name, "final.v"), level_name)
    module = modules[level_name]
    partitions = {}
    for cell in sorted({cell for cell, _, _ in module.instances}):
        if cell in cell_kinds.LEVELS and cell != level_name:
            path = os.path.join(build, cell, "final.v")
            partitions[cell] = cell_kinds.read_module(path, cell, traced=False)[cell]
    level = cell_kinds.Level(level_name, module, liberty, partitions)
    level.clock_pins = {}
    for cell, instance, connections in module.instances:
        if cell in liberty and liberty[cell]["sequential"]:
            level.clock_pins[cell_kinds.plain(instance)] = [
                (pin, net) for pin, text in netlist.pin_map(connections).items() for net in cell_kinds.bus_nets(text)]
    synthesized = cell_kinds.synthesized_names(os.path.join(build, f"synth-{level_name}", "netlist.v"), level_name)

    # Every row known and matched to the netlist
    kinds = {}
    groups = {}
    fill = set()
    for name, cell, *_ in rows:
        if any(pattern.match(cell) for pattern, _ in cell_kinds.LEFT_OUT):
            fill.add(name)
            continue
        if cell not in liberty and cell not in partitions:
            raise BreakdownError(f"{config}: {name} is of cell {cell}, which is in no Liberty file and no partition")
        if level.cells.get(name) != cell:
            raise BreakdownError(f"{config}: {name} ({cell}) is not so in {level_name}/final.v")
        if cell in partitions or liberty[cell]["memory"]:
            kind = None
        else:
            kind = kind_of(name, cell, synthesized)
            if kind is None:
                raise BreakdownError(f"{config}: no kind for {name}")
        kinds[name] = kind
        groups[name] = own_group(name, cell, kind, liberty, partitions)
    missing = sorted(set(level.cells) - set(kinds))
    if missing:
        raise BreakdownError(f"{config}: {len(missing)} instance(s) of the netlist have no power row, first {missing[0]}")

    for instance in sorted(groups):
        if groups[instance] is None and SYNTHESIS_GATE.match(instance):
            groups[instance] = gate_unit(level, instance, groups)
    attribute(level, groups, [instance for instance in sorted(groups) if groups[instance] is None])
    for name in fill:
        groups[name] = FILL

    # Powers by group and kind
    instance_total = sum(row[5] for row in rows)
    memory_power = sum(row[5] for row in rows if row[1] in liberty and liberty[row[1]]["memory"])
    by_group = defaultdict(lambda: [0, 0.0])
    by_kind = defaultdict(lambda: [0, 0.0])
    power = {}
    for name, cell, internal, switching, leakage, total in rows:
        power[name] = total
        by_group[groups[name]][0] += 1
        by_group[groups[name]][1] += total
        if name in fill:
            label = FILL
        elif cell in partitions:
            label = "Partitions"
        elif liberty[cell]["memory"]:
            label = "Memories"
        else:
            label = kinds[name]
        by_kind[label][0] += 1
        by_kind[label][1] += total
    grouped = sum(power for _, power in by_group.values())
    if abs(grouped - instance_total) > TOLERANCE * instance_total:
        raise BreakdownError(f"{config}: groups add up to {grouped * 1e3:.4f} mW, instances {instance_total * 1e3:.4f} mW")

    # The instances must carry the report's own split
    for figure, column in (("internal_power_mw", 2), ("switching_power_mw", 3), ("leakage_power_mw", 4)):
        summed = sum(row[column] for row in rows)
        if abs(summed - figures[figure]) > TOLERANCE * max(figures[figure], 1e-9):
            raise BreakdownError(f"{config}: instances give {summed * 1e3:.4f} mW of {figure}, "
                                 f"the report {figures[figure] * 1e3:.4f}")
    outside = figures["power_mw"] - instance_total
    if abs(outside - (figures["macro_power_mw"] - memory_power)) > TOLERANCE * figures["power_mw"]:
        raise BreakdownError(f"{config}: total less instances is {outside * 1e3:.4f} mW, "
                             f"macro figure less memories {(figures['macro_power_mw'] - memory_power) * 1e3:.4f}")

    holds = [name for name, kind in kinds.items() if kind == cell_kinds.HOLD]
    detail = io.StringIO()
    classes, _, _ = cell_kinds.trace_holds(level, set(holds), detail)
    hold_power = defaultdict(float)
    for line in detail.getvalue().splitlines():
        fields = line.split("\t")
        hold_power[fields[3]] += power[fields[1]]
    spares = {name for name, kind in kinds.items() if kind == cell_kinds.SPARE}

    return dict(config=config, level=level_name, period=period, status=status, figures=figures,
                memory_power=memory_power, instance_total=instance_total, groups=by_group, kinds=by_kind,
                holds=classes, hold_power=hold_power, gating=gating(level, rates, period, spares),
                partitions=bool(partitions))


# --------------------------------------------------------------------------
# Report
# --------------------------------------------------------------------------
def table(sentence, header, rows, numeric_from=1):
    widths = [max(len(str(row[index])) for row in rows + [header]) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        cells = [f"{text:>{widths[index]}}" if index >= numeric_from else f"{text:<{widths[index]}}"
                 for index, text in enumerate(row)]
        return "  ".join(cells).rstrip()

    return "\n".join([sentence, "", rule, line(header), rule] + [line(row) for row in rows] + [rule, ""])


def section(result, number):
    figures = result["figures"]
    total = figures["power_mw"]
    config = result["config"]
    rest = figures["macro_power_mw"] - result["memory_power"]
    out = []
    title = f"{number}. {config}, {result['period']} ns"
    out += [title, "-" * len(title), ""]
    out.append(f"The power check of this run has the status {result['status']}.")
    out.append("")

    # Table 1
    rest_label = "Partitions' power" if result["partitions"] else "Memory estimates added at sign-off"
    items = [("Total", total),
             ("Internal", figures["internal_power_mw"]),
             ("Switching", figures["switching_power_mw"]),
             ("Leakage", figures["leakage_power_mw"]),
             ("Clock", figures["clock_power_mw"]),
             ("Sequential", figures["sequential_power_mw"]),
             ("Combinational", figures["combinational_power_mw"]),
             ("Macro", figures["macro_power_mw"]),
             ("Macro, memories' Liberty power", result["memory_power"]),
             (f"Macro, {rest_label[0].lower()}{rest_label[1:]}", rest),
             ("Logic, total less macro", total - figures["macro_power_mw"])]
    rows = [[label, milliwatts(value), share(value, total)] for label, value in items]
    out.append(table(f"Table {number}.1 splits the sign-off power of {config} as the power check reports it.",
                     ["Component", "mW", "Share"], rows))

    # Table 2
    ranked = sorted(result["groups"].items(), key=lambda item: (-item[1][1], item[0]))
    rows = []
    for group, (cells, power) in ranked[:TOP_GROUPS]:
        shown = group if group in LABELS else literal(group)
        rows.append([shown, f"{cells:,}", milliwatts(power), share(power, total)])
    others = ranked[TOP_GROUPS:]
    if others:
        power = sum(power for _, (_, power) in others)
        rows.append([f"Other {len(others)} groups", f"{sum(cells for _, (cells, _) in others):,}", milliwatts(power),
                     share(power, total)])
    rows.append([OUTSIDE[result["partitions"]], "", milliwatts(rest), share(rest, total)])
    rows.append(["Total", f"{sum(cells for cells, _ in result['groups'].values()):,}", milliwatts(total), "100.0 %"])
    out.append(table(f"Table {number}.2 ranks the {TOP_GROUPS} instance groups of {config} that draw the most power.",
                     ["Group", "Cells", "mW", "Share"], rows))
    out.append("Memories are grouped by instance, named cells by their first two units of hierarchy with generate "
               "indices collapsed, cells inserted by layout by kind, and unnamed synthesized cells by the unit of "
               f"the nearest register or memory input they feed ({TO_OUTPUTS}, {TO_PARTITIONS} or {UNLOADED} "
               "where they reach none).")
    out.append("")

    # Table 3
    gating = result["gating"]
    gated = gating["sources"]["gate"]
    references = ", ".join(f"{clock} {rate:.4g}" for clock, rate in sorted(gating["references"].items()))
    rows = [["Flops", f"{gating['flops']:,}", "100.0 %"],
            ["Flops behind a clock gate", f"{gated:,}", share(gated, gating["flops"])],
            ["Flops on a free-running clock", f"{gating['sources']['port']:,}", share(gating["sources"]["port"], gating["flops"])]]
    for kind in sorted(set(gating["sources"]) - {"gate", "port"}):
        rows.append([f"Flops clocked from {kind} cells", f"{gating['sources'][kind]:,}",
                     share(gating["sources"][kind], gating["flops"])])
    rows.append(["Clock gates", f"{gating['gates']:,}", ""])
    rows.append(["Clock gates with no flops behind", f"{gating['idle']:,}", ""])
    out.append(table(f"Table {number}.3 counts the flops of {config} behind a clock gate, spare cells aside "
                     f"({gating['spares']} spare cells).", ["Flops", "Count", "Share"], rows))
    rows = []
    for (group, clock), row in sorted(gating["rows"].items(), key=lambda item: (-item[1]["flops"], item[0])):
        enabled = row["weighted"] / row["flops"] if row["flops"] else row["plain"] / row["gates"]
        rows.append([literal(group), clock, f"{row['gates']:,}", f"{row['flops']:,}", f"{100 * enabled:.1f} %"])
    for memory, gate, clock, enabled in result["gating"]["memories"]:
        rows.append([literal(memory), clock, literal(collapse(gate)) if gate else "not gated", "memory",
                     f"{100 * enabled:.1f} %"])
    if rows:
        out.append(table(f"Table {number}.3a gives each gate group and memory the share of clock edges it passes "
                         f"(toggles per second at full rate: {references}).",
                         ["Gate group or memory", "Clock", "Gates", "Flops", "Enabled"], rows, numeric_from=2))
        out.append("The enabled share of a group is the toggle rate of its gated clocks over twice the clock "
                   "frequency, weighted by the flops behind each gate.")
        out.append("")

    # Table 4
    rows = []
    labels = cell_kinds.KINDS + ["Memories", "Partitions", FILL]
    for label in labels:
        cells, power = result["kinds"].get(label, (0, 0.0))
        if cells or label in cell_kinds.KINDS:
            rows.append([label, f"{cells:,}", milliwatts(power), share(power, total)])
    out.append(table(f"Table {number}.4 gives the cells of {config} by kind.", ["Kind", "Cells", "mW", "Share"], rows))
    rows = []
    for kind in cell_kinds.CLASSES:
        rows.append([kind, f"{result['holds'][kind]:,}", milliwatts(result["hold_power"][kind]),
                     share(result["hold_power"][kind], total)])
    out.append(table(f"Table {number}.4a gives the hold buffers of {config} by path.",
                     ["Hold buffers by path", "Cells", "mW", "Share"], rows))
    return "\n".join(out)


def main():
    parser = argparse.ArgumentParser(description="Sign-off power by unit, kind and clock gate")
    parser.add_argument("--build", required=True)
    parser.add_argument("--config", action="append", required=True)
    arguments = parser.parse_args()

    results = []
    try:
        liberty = cell_kinds.read_liberty(cell_kinds.default_liberty(MACROS))
        for config in arguments.config:
            results.append(breakdown(arguments.build, config, liberty))
    except (BreakdownError, cell_kinds.CountError) as error:
        fail(str(error))
    except RecursionError:
        fail("hold trace too deep, a loop of logic cells?")

    title = "Sign-off power breakdown"
    text = ["=" * len(title), title, "=" * len(title), "",
            f"Read from the sign-off runs in {arguments.build} by scripts/power_breakdown.py.", ""]
    for number, result in enumerate(results, 1):
        text.append(section(result, number))
    print("\n".join(text).rstrip())
    print(f"power_breakdown: PASS {len(results)} configuration(s), every group adds up to its instances",
          file=sys.stderr)


if __name__ == "__main__":
    main()
