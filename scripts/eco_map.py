#!/usr/bin/env python3
# ============================================================================
#  eco_map.py    Map a gate-level change onto spare cells
# ============================================================================
"""Usage: eco_map.py CHANGE.toml BASE.def BASE.v OUT_DIR LEF [LEF ...]

Writes OUT_DIR/eco.v (the base netlist with the change), OUT_DIR/edits.tcl
(the same connection edits for the routed database) and OUT_DIR/map.rpt.
"""

import re
import sys
import tomllib
from pathlib import Path

SPARE_NAME = re.compile(r"spare_g(\d{3})_([a-z0-9]+?)(?:_(\d+))?")
TIE_NET = re.compile(r"spare_g\d{3}_(lo|hi)")
BOUNDARY_MASTER = re.compile(r"(DFF|SDF|ICG|DHL|DLL|TIE|ASYNC)")


def fail(message):
    sys.exit(f"eco_map: {message}")


def plain(name):
    return name.replace("\\", "")


def name_pattern(text):
    return re.compile(".*".join(re.escape(part) for part in text.split("*")) + r"\Z")


# ----------------------------------------------------------------------------
#  Views
# ----------------------------------------------------------------------------
def read_lefs(paths):
    masters = {}
    for path in paths:
        master = pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = masters.setdefault(words[1], {"size": (0.0, 0.0), "pins": {}})
            elif master is None:
                continue
            elif words[0] == "SIZE" and pin is None:
                master["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                master["pins"][pin] = {"direction": None, "use": "SIGNAL"}
            elif words[0] == "DIRECTION" and pin:
                master["pins"][pin]["direction"] = words[1]
            elif words[0] == "USE" and pin:
                master["pins"][pin]["use"] = words[1].rstrip(";")
            elif words[0] == "END" and len(words) > 1:
                if pin and words[1] == pin:
                    pin = None
                elif words[1] in masters:
                    master = pin = None
    return masters


def read_def(path):
    units = 1000.0
    cells = {}
    nets = {}
    ports = {}
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("UNITS DISTANCE MICRONS"):
                units = float(text.split()[3])
                continue
            if text.startswith("END "):
                section = None
                continue
            if section is None:
                for name in ("COMPONENTS", "NETS", "PINS"):
                    if text.startswith(name + " "):
                        section = name
                continue
            if text.startswith("- "):
                statement = [text]
            elif statement:
                statement.append(text)
            if not statement or not text.endswith(";"):
                continue
            whole = " ".join(statement)
            statement = []
            words = whole.split()
            if section == "COMPONENTS":
                place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", whole)
                if not place:
                    fail(f"unplaced component {words[1]} in {path}")
                cells[words[1]] = {"master": words[2], "status": place.group(1),
                                   "x": int(place.group(2)) / units, "y": int(place.group(3)) / units,
                                   "orient": place.group(4), "pins": {}}
            elif section == "NETS":
                head = whole.split(" + ")[0]
                nets[words[1]] = re.findall(r"\( (\S+) (\S+) \)", head)
            elif section == "PINS":
                place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", whole)
                net = re.search(r"\+ NET (\S+)", whole)
                ports[words[1]] = {"net": net.group(1) if net else words[1],
                                   "at": (int(place.group(1)) / units, int(place.group(2)) / units) if place else None}
    for net, connections in nets.items():
        for inst, pin in connections:
            if inst == "PIN":
                continue
            if inst not in cells:
                fail(f"net {net} names unknown instance {inst}")
            cells[inst]["pins"][pin] = net
    return cells, nets, ports


# ----------------------------------------------------------------------------
#  Netlist
# ----------------------------------------------------------------------------
class Netlist:
    INSTANCE = re.compile(r"^ (\S+) (\\\S+ |\S+) \(")

    def __init__(self, path):
        self.lines = Path(path).read_text().split("\n")
        self.instances = {}
        self.last_wire = None
        start = None
        for number, line in enumerate(self.lines):
            if line.startswith(" wire "):
                self.last_wire = number
            match = self.INSTANCE.match(line)
            if match and start is None:
                start = (number, match.group(1), match.group(2))
            if start and line.endswith(");"):
                first, master, name = start
                self.instances[plain(name.strip())] = (first, number, master, name)
                start = None
        if self.last_wire is None:
            fail(f"no wire declaration in {path}")

    def pins(self, name):
        first, last, master, _ = self.instances[name]
        text = " ".join(self.lines[first:last + 1])
        body = text[text.index("(") + 1:text.rindex(")")]
        return re.findall(r"\.(\w+)\(([^()]*)\)", body)


def verilog_net(name):
    if "\\" in name:
        return "\\" + plain(name) + " "
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*(\[\d+\])?", name):
        return name
    return "\\" + name + " "


# ----------------------------------------------------------------------------
#  Change
# ----------------------------------------------------------------------------
class Design:
    def __init__(self, cells, nets, ports, masters):
        self.cells = cells
        self.nets = nets
        self.ports = ports
        self.masters = masters
        self.plain_names = {plain(name): name for name in cells}

    def instance(self, text):
        pattern = name_pattern(text)
        found = [name for key, name in self.plain_names.items() if pattern.match(key)]
        if len(found) != 1:
            fail(f"'{text}' matches {len(found)} instances, not one")
        return found[0]

    def pin_ref(self, text):
        inst_text, _, pin = text.rpartition("/")
        inst = self.instance(inst_text)
        if pin not in self.cells[inst]["pins"]:
            fail(f"pin {text} is on no net")
        return inst, pin

    def direction(self, inst, pin):
        master = self.masters.get(self.cells[inst]["master"])
        if master is None or pin not in master["pins"]:
            return None
        return master["pins"][pin]["direction"]

    def driver(self, net):
        for inst, pin in self.nets.get(net, []):
            if inst == "PIN":
                if self.ports.get(pin, {}).get("net", pin) == net or pin == net:
                    return ("PIN", pin)
            elif self.direction(inst, pin) == "OUTPUT":
                return (inst, pin)
        return None

    def loads(self, net):
        return [(inst, pin) for inst, pin in self.nets.get(net, [])
                if inst != "PIN" and self.direction(inst, pin) == "INPUT"]

    def center(self, inst):
        cell = self.cells[inst]
        width, height = self.masters.get(cell["master"], {"size": (0.0, 0.0)})["size"]
        return (cell["x"] + width / 2, cell["y"] + height / 2)

    def is_boundary(self, inst):
        master = self.cells[inst]["master"]
        return master not in self.masters or BOUNDARY_MASTER.match(master) is not None or \
            not master.endswith(("_R", "_L", "_SL"))


def resolve(design, text, new_nets, reads=None):
    """Net name and anchor points of a reference."""
    kind, _, value = text.partition(":")
    if kind == "read":
        nets = (reads or {}).get(value)
        if nets is None or len(nets) != 1:
            fail(f"move {value} does not take its pins from exactly one net")
        net = next(iter(nets))
        source = design.driver(net)
        if source is None or source[0] == "PIN":
            fail(f"the net {net} that move {value} reads has no driving cell")
        return net, [design.center(source[0])]
    if kind == "pin":
        inst, pin = design.pin_ref(value)
        return design.cells[inst]["pins"][pin], [design.center(inst)]
    if kind == "port":
        if value not in design.ports:
            fail(f"no port {value}")
        net = design.ports[value]["net"]
        # Follow the input buffer, and any hold cell ahead of it, so that the
        # new load hangs on the net that the core's own loads share and gets
        # the hold delay that they get.
        while True:
            loads = design.loads(net)
            if len(loads) != 1 or not design.cells[loads[0][0]]["master"].startswith(("BUF", "HB")):
                break
            buffer = loads[0][0]
            outputs = [n for p, n in design.cells[buffer]["pins"].items() if design.direction(buffer, p) == "OUTPUT"]
            if len(outputs) != 1:
                break
            net = outputs[0]
        source = design.driver(net)
        if source and source[0] != "PIN":
            return net, [design.center(source[0])]
        at = design.ports[value]["at"]
        return net, [at] if at else []
    if kind == "tie" and value in ("lo", "hi"):
        return "tie:" + value, []
    if kind == "new":
        name = "eco_" + value
        if name in design.nets:
            fail(f"net {name} already exists in the base")
        new_nets.add(name)
        return name, []
    fail(f"unknown reference {text}")


def buffered(design, net):
    """The net and every net that buffers repeat it into."""
    nets = {net}
    pending = [net]
    while pending:
        for inst, _ in design.loads(pending.pop()):
            if not design.cells[inst]["master"].startswith("BUF"):
                continue
            for out_pin, out_net in design.cells[inst]["pins"].items():
                if design.direction(inst, out_pin) == "OUTPUT" and out_net not in nets:
                    nets.add(out_net)
                    pending.append(out_net)
    return nets


def cone_moves(design, target, source_net):
    """Pins in the combinational fan-in of target that read source_net."""
    inst, pin = target
    sources = buffered(design, source_net)
    moves = []
    cone = set()
    seen = set()
    pending = [design.cells[inst]["pins"][pin]]
    if pending[0] in sources:
        return [target], cone
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        source = design.driver(net)
        if source is None or source[0] == "PIN" or design.is_boundary(source[0]):
            continue
        cone.add(source[0])
        for input_pin, input_net in design.cells[source[0]]["pins"].items():
            if design.direction(source[0], input_pin) != "INPUT":
                continue
            if input_net in sources:
                moves.append((source[0], input_pin))
            else:
                pending.append(input_net)
    if not moves:
        fail(f"no pin in the fan-in of {inst}/{pin} reads {source_net}")

    # A moved pin must change the target alone.
    changed = {cell for cell, _ in moves}
    grown = True
    while grown:
        grown = False
        for cell in list(changed):
            for out_pin, out_net in design.cells[cell]["pins"].items():
                if design.direction(cell, out_pin) != "OUTPUT":
                    continue
                for load in design.loads(out_net):
                    if load == target:
                        continue
                    if load[0] not in cone:
                        fail(f"{cell} also drives {load[0]}/{load[1]}, outside the fan-in of {inst}/{pin}")
                    if load[0] not in changed:
                        changed.add(load[0])
                        grown = True
    return moves, cone


def spares(design):
    found = {}
    for name, cell in design.cells.items():
        match = SPARE_NAME.fullmatch(name)
        if not match:
            continue
        kind = match.group(2)
        if kind in ("tielo", "tiehi"):
            continue
        free = True
        for pin, net in cell["pins"].items():
            direction = design.direction(name, pin)
            if direction == "OUTPUT" or (direction == "INPUT" and not TIE_NET.fullmatch(net)):
                free = False
        if free:
            found.setdefault(kind, []).append(name)
    return found


def main():
    if len(sys.argv) < 6:
        fail(__doc__)
    change_path, def_path, verilog_path, out_dir = sys.argv[1:5]
    change = tomllib.loads(Path(change_path).read_text())
    masters = read_lefs(sys.argv[5:])
    design = Design(*read_def(def_path), masters)
    netlist = Netlist(verilog_path)
    out = Path(out_dir)
    out.mkdir(parents=True, exist_ok=True)

    # ------------------------------------------------------------------------
    #  References
    # ------------------------------------------------------------------------
    # Moves first, since a gate may take the net that a move's pins read.
    new_nets = set()
    moves = []
    reads = {}
    for move in change.get("move", []):
        to_net, _ = resolve(design, move["to"], new_nets)
        if "pin" in move:
            targets = [design.pin_ref(move["pin"])]
        else:
            from_net, _ = resolve(design, move["from"], new_nets)
            targets, _ = cone_moves(design, design.pin_ref(move["cone"]), from_net)
        entries = [(inst, pin, design.cells[inst]["pins"][pin], to_net) for inst, pin in targets]
        moves += entries
        if "name" in move:
            reads[move["name"]] = {old for _, _, old, _ in entries}
    gates = []
    for gate in change.get("gate", []):
        pins = {}
        for pin, text in gate["pins"].items():
            pins[pin] = resolve(design, text, new_nets, reads)
        gates.append({"name": gate["name"], "kind": gate["kind"], "pins": pins, "spare": None})
    if not gates:
        fail(f"{change_path} names no gate")

    # ------------------------------------------------------------------------
    #  Spares by distance
    # ------------------------------------------------------------------------
    free = spares(design)
    for gate in gates:
        if not free.get(gate["kind"]):
            fail(f"no free spare of kind {gate['kind']} for {gate['name']}")

    def target(gate):
        points = []
        for net, anchors in gate["pins"].values():
            points += anchors
            if net in new_nets:
                points += [design.center(inst) for inst, _, _, to in moves if to == net]
                points += [design.center(other["spare"]) for other in gates
                           if other is not gate and other["spare"]
                           and net in [n for n, _ in other["pins"].values()]]
        if not points:
            return None
        return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))

    def choose(gate, taken):
        point = target(gate)
        if point is None:
            fail(f"gate {gate['name']} joins no placed net")
        best = min((s for s in free[gate["kind"]] if s not in taken),
                   key=lambda s: (abs(design.center(s)[0] - point[0]) + abs(design.center(s)[1] - point[1]), s),
                   default=None)
        if best is None:
            fail(f"too few spares of kind {gate['kind']}")
        return best, point

    for rounds in range(8):
        changed = False
        for gate in gates:
            taken = {g["spare"] for g in gates if g is not gate and g["spare"]}
            best, point = choose(gate, taken)
            gate["target"] = point
            if best != gate["spare"]:
                gate["spare"] = best
                changed = True
        if not changed:
            break
    else:
        fail("the choice of spares does not settle")

    # ------------------------------------------------------------------------
    #  Connections
    # ------------------------------------------------------------------------
    # A pin named as tied goes to its own group's tie net. A scan enable
    # left out must already be tied low, or the flop would shift.
    edits = []
    for gate in gates:
        spare = gate["spare"]
        group = SPARE_NAME.fullmatch(spare).group(1)
        master = design.masters[design.cells[spare]["master"]]
        for pin, (net, _) in gate["pins"].items():
            if pin not in master["pins"]:
                fail(f"{design.cells[spare]['master']} of {spare} has no pin {pin}")
            old = design.cells[spare]["pins"].get(pin)
            if net.startswith("tie:"):
                net = f"spare_g{group}_{net[4:]}"
                if net not in design.nets:
                    fail(f"no tie net {net} for {spare}")
            if net != old:
                edits.append((spare, pin, old, net))
        gate["left"] = [(pin, net) for pin, net in design.cells[spare]["pins"].items()
                        if pin not in gate["pins"] and design.direction(spare, pin) == "INPUT"]
        for pin, net in gate["left"]:
            if pin == "SE" and net != f"spare_g{group}_lo":
                fail(f"scan enable of {spare} is on {net}, not on the low tie")
    for inst, pin, old, new in moves:
        edits.append((inst, pin, old, new))

    # A new net needs exactly one driver.
    for net in sorted(new_nets):
        drivers = [(inst, pin) for inst, pin, _, new in edits if new == net and design.direction(inst, pin) == "OUTPUT"]
        if len(drivers) != 1:
            fail(f"new net {net} has {len(drivers)} drivers")

    # ------------------------------------------------------------------------
    #  ECO netlist
    # ------------------------------------------------------------------------
    by_instance = {}
    for inst, pin, _, net in edits:
        by_instance.setdefault(plain(inst), {})[pin] = net
    lines = list(netlist.lines)
    replaced = {}
    for name, changes in by_instance.items():
        if name not in netlist.instances:
            fail(f"instance {name} is not in {verilog_path}")
        first, last, master_name, verilog_name = netlist.instances[name]
        pins = dict(netlist.pins(name))
        for pin, net in changes.items():
            pins[pin] = verilog_net(net)
        body = ",\n    ".join(f".{pin}({net})" for pin, net in pins.items())
        replaced[first] = (last, f" {master_name} {verilog_name.strip()} ({body});")
    text = []
    number = 0
    while number < len(lines):
        if number in replaced:
            last, statement = replaced[number]
            text.append(statement)
            number = last + 1
            continue
        text.append(lines[number])
        if number == netlist.last_wire:
            text += [f" wire {net};" for net in sorted(new_nets)]
        number += 1
    (out / "eco.v").write_text("\n".join(text))

    # ------------------------------------------------------------------------
    #  Database edits
    # ------------------------------------------------------------------------
    tcl = [f"# Written by scripts/eco_map.py from {change_path}", ""]
    tcl += [f"eco_new_net {{{net}}}" for net in sorted(new_nets)]
    tcl.append("")
    for inst, pin, old, new in edits:
        tcl.append(f"eco_connect {{{inst}}} {pin} {{{new}}}")
    (out / "edits.tcl").write_text("\n".join(tcl) + "\n")

    # ------------------------------------------------------------------------
    #  Report
    # ------------------------------------------------------------------------
    report = [f"Spare cells for {change_path} on {def_path}", ""]
    report.append(f"{'gate':<18} {'kind':<6} {'spare':<22} {'master':<22} {'x um':>8} {'y um':>8} {'off um':>7}")
    for gate in gates:
        x, y = design.center(gate["spare"])
        tx, ty = gate["target"]
        report.append(f"{gate['name']:<18} {gate['kind']:<6} {gate['spare']:<22} "
                      f"{design.cells[gate['spare']]['master']:<22} {x:8.2f} {y:8.2f} {abs(x - tx) + abs(y - ty):7.2f}")
    left = [f"{gate['spare']}/{pin} {net}" for gate in gates for pin, net in gate["left"]]
    report += ["", "left tied: " + (", ".join(left) if left else "none")]
    report += ["", f"{'instance':<44} {'pin':<5} {'from net':<24} to net"]
    for inst, pin, old, new in edits:
        report.append(f"{plain(inst):<44} {pin:<5} {old or '-':<24} {new}")
    touched = sorted({net for _, _, old, new in edits for net in (old, new) if net})
    report += ["", "nets touched: " + " ".join(touched)]
    (out / "map.rpt").write_text("\n".join(report) + "\n")
    print("\n".join(report))


if __name__ == "__main__":
    main()
