#!/usr/bin/env python3
# ==========================================================================
# scan_shift.py : shift a pattern through every scan chain
# ==========================================================================

import argparse
import os
import random
import re
import shutil
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist

SCRIPTS = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(SCRIPTS)
SCAN_FLOP = re.compile(r"^SDF[HL]x\w*_ASAP7_75t_(R|L|SL)$")
WINDOW = 64


def fail(message):
    print(f"scan_shift: FAIL {message}")
    sys.exit(1)


# --------------------------------------------------------------------------
# Cell models
# --------------------------------------------------------------------------
def write_models(folder, kit_models):
    # Combinational cells come from the kit, sequential ones from seq_cells.v,
    # each copied once for every threshold flavour.
    paths = []
    groups = ["AO", "OA", "INVBUF", "SIMPLE"]
    sources = []
    for group in groups:
        found = sorted(name for name in os.listdir(kit_models) if name.startswith(f"asap7sc7p5t_{group}_RVT"))
        if len(found) != 1:
            fail(f"expected one {group} model in {kit_models}, found {len(found)}")
        sources.append(os.path.join(kit_models, found[0]))
    sources.append(os.path.join(SCRIPTS, "seq_cells.v"))
    for flavour in ("R", "L", "SL"):
        for source in sources:
            with open(source) as handle:
                text = handle.read()
            text = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text)
            path = os.path.join(folder, f"{flavour}_{os.path.basename(source)}")
            with open(path, "w") as handle:
                handle.write(text)
            paths.append(path)
    physical = os.path.join(folder, "physical.v")
    with open(physical, "w") as handle:
        for flavour in ("R", "L", "SL"):
            for name in ("TAPCELL", "FILLERxp5", "FILLER", "DECAPx1", "DECAPx2", "DECAPx4", "DECAPx6", "DECAPx10", "TIEHIx1", "TIELOx1"):
                if name.startswith("TIE"):
                    port = "H" if name.startswith("TIEHI") else "L"
                    value = "1'b1" if port == "H" else "1'b0"
                    handle.write(f"module {name}_ASAP7_75t_{flavour} ({port});\n    output {port};\n    assign {port} = {value};\nendmodule\n")
                else:
                    handle.write(f"module {name}_ASAP7_75t_{flavour};\nendmodule\n")
    paths.append(physical)
    return paths


# --------------------------------------------------------------------------
# Testbench
# --------------------------------------------------------------------------
def write_testbench(path, top, module, clocks, held, cycles):
    width = module.ports["scan_in"][1]
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;"]
    for name in module.port_order:
        direction, port_width, _, _ = module.ports[name]
        declared = f"[{port_width - 1}:0] " if port_width > 1 else ""
        if direction == "input":
            value = held.get(name, 0)
            lines.append(f"    reg {declared}{name} = {port_width}'d{value};")
        else:
            lines.append(f"    wire {declared}{name};")
    lines.append(f"    reg [{width - 1}:0] pattern [0:{cycles - 1}];")
    lines.append("    integer cycle;")
    lines.append("    integer outfile;")
    lines.append("")
    connections = ",\n        ".join(f".{name}({name})" for name in module.port_order)
    lines.append(f"    {top} dut (\n        {connections}\n    );")
    lines.append("")
    rise = " ".join(f"{clock} = 1'b1;" for clock in clocks)
    fall = " ".join(f"{clock} = 1'b0;" for clock in clocks)
    lines += [
        "    initial begin",
        "        $readmemb(\"pattern.mem\", pattern);",
        "        outfile = $fopen(\"scan_out.txt\", \"w\");",
        f"        for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
        "            scan_in = pattern[cycle];",
        "            #4;",
        "            $fwrite(outfile, \"%b\\n\", scan_out);",
        f"            #1 {rise}",
        f"            #5 {fall}",
        "        end",
        "        $fclose(outfile);",
        "        $finish;",
        "    end",
        "endmodule",
    ]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# --------------------------------------------------------------------------
# Chain matching
# --------------------------------------------------------------------------
def windows(bits):
    # Value of each WINDOW-bit stretch, keyed to its start
    table = {}
    value = 0
    mask = (1 << WINDOW) - 1
    for index, bit in enumerate(bits):
        value = ((value << 1) | bit) & mask
        if index >= WINDOW - 1:
            table.setdefault(value, index - WINDOW + 1)
    return table


def match_chain(inputs, output, cycles):
    tail = output[cycles - WINDOW:]
    value = int("".join(map(str, tail)), 2)
    inverse = value ^ ((1 << WINDOW) - 1)
    found = []
    for index, table in inputs.items():
        for polarity, key in ((0, value), (1, inverse)):
            start = table[0].get(key)
            if start is None:
                continue
            length = cycles - WINDOW - start
            stimulus = table[1]
            if all(output[t] == stimulus[t - length] ^ polarity for t in range(length, cycles)):
                found.append((index, length, polarity))
    return found


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation of a stitched netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True, help="netlist file, repeat for each level")
    parser.add_argument("--build", required=True, help="work folder")
    parser.add_argument("--models", default=os.path.join(ROOT, "tb", "models"), help="memory and wrapper models")
    parser.add_argument("--kit-models", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "verilog", "stdcell"))
    parser.add_argument("--clock", action="append", help="clock input, default clk and hclk where present")
    parser.add_argument("--hold", action="append", default=[], help="PORT=VALUE held during the shift")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    try:
        modules = netlist.read_netlists(arguments.netlist)
    except netlist.NetlistError as error:
        fail(str(error))
    if arguments.top not in modules:
        fail(f"top module {arguments.top} not found")
    module = modules[arguments.top]
    for port in ("scan_in", "scan_out", "scan_en"):
        if port not in module.ports:
            fail(f"{arguments.top} has no port {port}")
    if module.ports["scan_in"][1] != module.ports["scan_out"][1]:
        fail("scan_in and scan_out differ in width")
    chains = module.ports["scan_in"][1]

    clocks = arguments.clock or [name for name in ("clk", "hclk") if name in module.ports]
    if not clocks:
        fail("no clock input")
    held = {"scan_en": 1}
    for name in ("test_mode",):
        if name in module.ports:
            held[name] = 1
    for name, (direction, width, _, _) in module.ports.items():
        if direction == "input" and width == 1 and (name.endswith("_n") or name.endswith("resetn")):
            held[name] = 1
    for item in arguments.hold:
        name, _, value = item.partition("=")
        if name not in module.ports or not value.isdigit():
            fail(f"bad --hold {item}")
        held[name] = int(value)

    scan_flops = netlist.flat_count(modules, arguments.top, lambda cell: bool(SCAN_FLOP.match(cell)))
    if scan_flops == 0:
        fail("no scan flops in the netlist")
    cycles = scan_flops + 4 * WINDOW

    # Build folder
    build = os.path.abspath(arguments.build)
    os.makedirs(build, exist_ok=True)
    model_folder = os.path.join(build, "cells")
    os.makedirs(model_folder, exist_ok=True)
    if not os.path.isdir(arguments.kit_models):
        fail(f"cell models not found in {arguments.kit_models}")
    model_files = write_models(model_folder, arguments.kit_models)
    wrapper_models = []
    if os.path.isdir(arguments.models):
        defined = set(modules)
        for path in model_files:
            with open(path) as handle:
                defined |= set(re.findall(r"^\s*module\s+(\w+)", handle.read(), re.M))
        for name in sorted(os.listdir(arguments.models)):
            path = os.path.join(arguments.models, name)
            with open(path) as handle:
                names = set(re.findall(r"^\s*module\s+(\w+)", handle.read(), re.M))
            if name.endswith(".v") and not names & defined:
                wrapper_models.append(path)
    testbench = os.path.join(build, "scan_shift_tb.v")
    write_testbench(testbench, arguments.top, module, clocks, held, cycles)

    generator = random.Random(arguments.seed)
    stimulus = [[generator.getrandbits(1) for _ in range(cycles)] for _ in range(chains)]
    with open(os.path.join(build, "pattern.mem"), "w") as handle:
        for cycle in range(cycles):
            handle.write("".join(str(stimulus[chain][cycle]) for chain in reversed(range(chains))) + "\n")

    # Compile and run
    if shutil.which("verilator") is None:
        fail("verilator not found")
    object_folder = os.path.join(build, "obj")
    command = ["verilator", "--binary", "--timing", "-j", str(arguments.threads), "--build-jobs", str(arguments.threads),
               "--x-initial", "unique", "--x-assign", "unique", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-SPECIFYIGN", "-Wno-MULTIDRIVEN", "--top-module", "scan_shift_tb", "-Mdir", object_folder,
               "-o", "scan_shift_sim", testbench] + model_files + wrapper_models + [os.path.abspath(path) for path in arguments.netlist]
    log_path = os.path.join(build, "verilator.log")
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(command, cwd=build, stdout=log, stderr=subprocess.STDOUT, timeout=arguments.timeout)
    except subprocess.TimeoutExpired:
        fail(f"compile timed out after {arguments.timeout} s")
    if result.returncode != 0:
        fail(f"compile failed (exit {result.returncode}), see {log_path}")
    output_path = os.path.join(build, "scan_out.txt")
    if os.path.exists(output_path):
        os.remove(output_path)
    try:
        with open(os.path.join(build, "run.log"), "w") as log:
            result = subprocess.run([os.path.join(object_folder, "scan_shift_sim"), "+verilator+rand+reset+2",
                                     f"+verilator+seed+{arguments.seed}"], cwd=build, stdout=log,
                                    stderr=subprocess.STDOUT, timeout=arguments.timeout)
    except subprocess.TimeoutExpired:
        fail(f"simulation timed out after {arguments.timeout} s")
    if result.returncode != 0:
        fail(f"simulation failed (exit {result.returncode})")

    # Outputs, scan_out[0] last on each line
    observed = [[] for _ in range(chains)]
    with open(output_path) as handle:
        lines = handle.read().split()
    if len(lines) != cycles:
        fail(f"expected {cycles} samples, read {len(lines)}")
    for line in lines:
        if len(line) != chains or set(line) - {"0", "1"}:
            fail(f"unreadable sample {line!r}")
        for chain in range(chains):
            observed[chain].append(int(line[chains - 1 - chain]))

    inputs = {index: (windows(stimulus[index]), stimulus[index]) for index in range(chains)}
    failures = []
    used = {}
    total = 0
    print(f"{'chain':<8}{'from':<14}{'length':>8}  {'polarity':<10}")
    for output in range(chains):
        found = match_chain(inputs, observed[output], cycles)
        if len(found) != 1:
            failures.append(f"scan_out[{output}] {'matches no input' if not found else 'matches several inputs'}")
            print(f"{output:<8}{'broken':<14}{'-':>8}  -")
            continue
        index, length, polarity = found[0]
        if index in used:
            failures.append(f"scan_in[{index}] reaches scan_out[{used[index]}] and scan_out[{output}]")
        used[index] = output
        total += length
        print(f"{output:<8}{f'scan_in[{index}]':<14}{length:>8}  {'inverted' if polarity else 'true':<10}")
        print(f"FIGURE scan_chain_{output}_length {length}")
    print(f"FIGURE scan_chains {chains}")
    print(f"FIGURE scan_flops {scan_flops}")
    print(f"FIGURE scan_flops_on_chains {total}")
    if total != scan_flops and not failures:
        failures.append(f"{scan_flops} scan flops, {total} on chains")
    if failures:
        for item in failures:
            print(f"  {item}")
        print(f"scan_shift: FAIL {len(failures)} problem(s), {chains} chains, {total} of {scan_flops} scan flops shifted")
        sys.exit(1)
    print(f"scan_shift: PASS {chains} chains, {total} of {scan_flops} scan flops shifted")


if __name__ == "__main__":
    main()
