#!/usr/bin/env python3
# ==========================================================================
# xprop.py : no unknown control output after reset
# ==========================================================================

import argparse
import os
import re
import shlex
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CONTROLS = ["bc_ready", "rec_valid", "hreadyout", "hresp", "irq"]
RESET_NS = 64
RUN_CYCLES = 400


def fail(message):
    print(f"xprop: FAIL {message}")
    sys.exit(1)


def module_names(path):
    with open(path) as handle:
        return set(re.findall(r"^\s*module\s+(\w+)", handle.read(), re.M))


def write_models(folder, kit_models):
    # The threshold flavours share the kit's primitives, so the copies drop them
    paths = []
    for name in sorted(os.listdir(kit_models)):
        if not re.match(r"asap7sc7p5t_(AO|OA|INVBUF|SIMPLE|SEQ)_RVT_\w+\.v$", name):
            continue
        with open(os.path.join(kit_models, name)) as handle:
            text = handle.read()
        for flavour in ("R", "L", "SL"):
            copy = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text)
            if flavour != "R":
                copy = re.sub(r"^primitive\b.*?^endprimitive\b", "", copy, flags=re.S | re.M)
            path = os.path.join(folder, f"{flavour}_{name}")
            with open(path, "w") as handle:
                handle.write(copy)
            paths.append(path)
    if len(paths) != 15:
        fail(f"expected five cell model files in {kit_models}, found {len(paths) // 3}")
    empty = os.path.join(kit_models, "empty.v")
    if os.path.exists(empty):
        with open(empty) as handle:
            text = handle.read()
        path = os.path.join(folder, "physical.v")
        with open(path, "w") as handle:
            for flavour in ("R", "L", "SL"):
                handle.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text))
        paths.append(path)
    return paths


def write_testbench(path, top, module):
    lines = ["`timescale 1ps/1ps", "module xprop_tb;"]
    for name in module.port_order:
        direction, width, _, _ = module.ports[name]
        declared = f"[{width - 1}:0] " if width > 1 else ""
        if direction == "input":
            lines.append(f"    reg {declared}{name} = {width}'d0;")
        else:
            lines.append(f"    wire {declared}{name};")
    lines.append("    integer misses = 0;")
    lines.append("    reg checking = 1'b0;")
    connections = ",\n        ".join(f".{name}({name})" for name in module.port_order)
    lines.append(f"\n    {top} dut (\n        {connections}\n    );\n")
    lines.append("    always #500 clk = ~clk;")
    if "hclk" in module.ports:
        lines.append("    always #1000 hclk = ~hclk;")
    checks = []
    for name in CONTROLS:
        checks.append(f"        if (checking && $isunknown({name})) begin\n"
                      f"            misses = misses + 1;\n"
                      f"            if (misses <= 20)\n"
                      f"                $display(\"XPROP UNKNOWN {name} at %0t ps\", $time);\n"
                      f"        end")
    lines.append("    always @(negedge clk) begin\n" + "\n".join(checks) + "\n    end")
    resets = [name for name in ("rst_n", "hresetn") if name in module.ports]
    release = " ".join(f"{name} = 1'b1;" for name in resets)
    lines += [
        "    initial begin",
        f"        #{RESET_NS * 1000};",
        f"        {release}",
        "        checking = 1'b1;",
        f"        #{RUN_CYCLES * 1000};",
        "        if (misses != 0)",
        "            $error(\"XPROP %0d unknown samples\", misses);",
        "        else",
        "            $display(\"XPROP CLEAN\");",
        "        $finish;",
        "    end",
        "endmodule",
    ]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Four-state reset check of the slice's control outputs")
    parser.add_argument("--top", default="asf_top")
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--build", required=True)
    parser.add_argument("--simulator", default=os.environ.get("XPROP_SIMULATOR"),
                        help="command that compiles and runs; {files} is the file list, {top} the testbench")
    parser.add_argument("--models", default=os.path.join(ROOT, "tb", "models"))
    parser.add_argument("--kit-models", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "verilog", "stdcell"))
    parser.add_argument("--timeout", type=int, default=1800)
    arguments = parser.parse_args()

    if not arguments.simulator:
        fail("no simulator command given")
    try:
        modules = netlist.read_netlists(arguments.netlist)
    except netlist.NetlistError as error:
        fail(str(error))
    if arguments.top not in modules:
        fail(f"top module {arguments.top} not found")
    module = modules[arguments.top]
    missing = [name for name in CONTROLS + ["clk", "rst_n"] if name not in module.ports]
    if missing:
        fail(f"{arguments.top} lacks {' '.join(missing)}")

    build = os.path.abspath(arguments.build)
    os.makedirs(os.path.join(build, "cells"), exist_ok=True)
    if not os.path.isdir(arguments.kit_models):
        fail(f"cell models not found in {arguments.kit_models}")
    files = write_models(os.path.join(build, "cells"), arguments.kit_models)
    defined = set(modules)
    for path in files:
        defined |= module_names(path)
    if os.path.isdir(arguments.models):
        for name in sorted(os.listdir(arguments.models)):
            path = os.path.join(arguments.models, name)
            if name.endswith(".v") and not module_names(path) & defined:
                files.append(path)
    testbench = os.path.join(build, "xprop_tb.v")
    write_testbench(testbench, arguments.top, module)
    files += [os.path.abspath(path) for path in arguments.netlist] + [testbench]
    file_list = os.path.join(build, "files.f")
    with open(file_list, "w") as handle:
        handle.write("\n".join(files) + "\n")

    command = shlex.split(arguments.simulator.format(files=file_list, top="xprop_tb"))
    log_path = os.path.join(build, "xprop.log")
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(command, cwd=build, stdout=log, stderr=subprocess.STDOUT, timeout=arguments.timeout)
    except subprocess.TimeoutExpired:
        fail(f"simulation timed out after {arguments.timeout} s")
    except OSError as error:
        fail(f"cannot start the simulator: {error}")
    with open(log_path) as handle:
        log = handle.read()
    unknown = re.findall(r"XPROP UNKNOWN (\w+) at (\d+) ps", log)
    for name, time in unknown[:10]:
        print(f"  {name} unknown at {int(time) / 1000:.1f} ns")
    names = sorted({name for name, _ in unknown})
    total = re.search(r"XPROP (\d+) unknown samples", log)
    count = int(total.group(1)) if total else len(unknown)
    print(f"FIGURE xprop_unknown_samples {count}")
    if unknown or total:
        fail(f"{count} unknown samples on {' '.join(names)} after reset, see {log_path}")
    if result.returncode != 0 or "XPROP CLEAN" not in log:
        fail(f"simulation did not finish cleanly (exit {result.returncode}), see {log_path}")
    print(f"xprop: PASS {len(CONTROLS)} control outputs known for {RUN_CYCLES} cycles after reset")


if __name__ == "__main__":
    main()
