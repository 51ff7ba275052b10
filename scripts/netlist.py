# ==========================================================================
# netlist.py : structural Verilog reading for the checks
# ==========================================================================

import re


class NetlistError(Exception):
    pass


KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg",
            "assign", "supply0", "supply1", "tri", "parameter", "localparam"}

DECLARATION = re.compile(r"^(input|output|inout)\s*(?:wire\s+|reg\s+)?(\[\s*(-?\d+)\s*:\s*(-?\d+)\s*\])?\s*(.*)$", re.S)
INSTANCE = re.compile(r"^(\\\S+|[A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", re.S)


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def statements(body):
    # Escaped names may hold ';', so split only outside them
    out = []
    current = []
    i = 0
    while i < len(body):
        char = body[i]
        if char == "\\":
            end = i
            while end < len(body) and not body[end].isspace():
                end += 1
            current.append(body[i:end])
            i = end
            continue
        if char == ";":
            out.append("".join(current).strip())
            current = []
        else:
            current.append(char)
        i += 1
    tail = "".join(current).strip()
    if tail:
        out.append(tail)
    return [statement for statement in out if statement]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.port_order = []
        self.instances = []


def read_netlists(paths):
    modules = {}
    for path in paths:
        try:
            with open(path) as handle:
                text = strip_comments(handle.read())
        except OSError as error:
            raise NetlistError(f"cannot read {path}: {error}")
        found = re.findall(r"\bmodule\s+(\\\S+|[\w$]+)\s*(?:#\s*\(.*?\)\s*)?\((.*?)\)\s*;(.*?)\bendmodule\b", text, re.S)
        if not found:
            raise NetlistError(f"no module in {path}")
        for name, header, body in found:
            if name in modules:
                raise NetlistError(f"module {name} defined twice")
            module = Module(name)
            module.header = header
            parse_body(module, header, body, path)
            modules[name] = module
    return modules


def parse_body(module, header, body, path):
    # ANSI headers carry the declarations in the port list
    header_parts = [part.strip() for part in re.split(r",(?=\s*(?:input|output|inout)\b)", header) if part.strip()]
    declarations = [part for part in header_parts if DECLARATION.match(part)]
    for statement in declarations + statements(body):
        match = DECLARATION.match(statement)
        if match:
            direction, _, high, low, names = match.groups()
            width = abs(int(high) - int(low)) + 1 if high is not None else 1
            for name in re.split(r"\s*,\s*", names.strip()):
                if not name or name in KEYWORDS:
                    continue
                name = name.split()[-1] if not name.startswith("\\") else name
                module.ports[name] = (direction, width, int(high) if high else 0, int(low) if low else 0)
                module.port_order.append(name)
            continue
        first = statement.split(None, 1)[0] if statement.split() else ""
        if first in KEYWORDS:
            continue
        match = INSTANCE.match(statement)
        if not match:
            raise NetlistError(f"{path}: cannot parse statement in {module.name}: {statement[:120]}")
        cell, instance, connections = match.groups()
        module.instances.append((cell, instance, connections))
    if not module.port_order:
        raise NetlistError(f"{path}: module {module.name} has no port declarations")


def pin_map(connections):
    # Named connections only, as written by the layout tools
    pins = {}
    for pin, net in re.findall(r"\.(\w+)\s*\(\s*((?:\\\S+\s*(?:\[\d+\])?)|[^()]*?)\s*\)", connections, re.S):
        pins[pin] = net.strip()
    return pins


def flat_count(modules, top, predicate):
    # Counts leaf cells below top that satisfy predicate
    total = 0
    for cell, _, _ in modules[top].instances:
        if cell in modules:
            total += flat_count(modules, cell, predicate)
        elif predicate(cell):
            total += 1
    return total


def leaf_cells(modules, top):
    counts = {}
    for cell, _, _ in modules[top].instances:
        if cell in modules:
            for name, count in leaf_cells(modules, cell).items():
                counts[name] = counts.get(name, 0) + count
        else:
            counts[cell] = counts.get(cell, 0) + 1
    return counts
