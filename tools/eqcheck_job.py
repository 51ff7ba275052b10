#!/usr/bin/env python3
# ==========================================================================
# eqcheck_job.py : equivalence job and scan-free netlist copy
# ==========================================================================
"""Usage: eqcheck_job.py LEVEL NETLIST FOLDER STAGES|none LIB [LIB ...] [--clock NAME ...] [--set 'KEY: VALUE' ...]"""

import re
import sys

arguments = sys.argv[1:]
options = {"--clock": [], "--set": []}
for flag, values in options.items():
    while flag in arguments:
        index = arguments.index(flag)
        values.append(arguments[index + 1])
        del arguments[index:index + 2]
clocks = options["--clock"]
level, netlist, folder, stages = arguments[0:4]
libraries = arguments[4:]
clocks = clocks or ["clk"]

# Netlist copy without the scan outputs
with open(netlist) as handle:
    text = handle.read()
header_end = text.index(");")
header = text[:header_end]
cleaned = re.sub(r"\n\s*scan_out,", "", header)
if cleaned == header:
    cleaned = re.sub(r",\s*scan_out\s*$", "", header)
if cleaned == header:
    sys.exit(f"eqcheck_job: no scan_out port in the header of {netlist}")
text = cleaned + text[header_end:]
text, count = re.subn(r"\boutput (\[\d+:0\] )?scan_out;", r"wire \1scan_out;", text, count=1)
if count != 1:
    sys.exit(f"eqcheck_job: no scan_out declaration in {netlist}")
with open(f"{folder}/in/net.v", "w") as handle:
    handle.write(text)

# Job. A changed netlist that no synthesis wrote has no stages that lead
# to it, and stale ones misguide the search, so 'none' gives no hints.
hints = "[]" if stages == "none" else f"['{stages}']"
quoted = ", ".join(f"'{library}'" for library in libraries)
job = f"""input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: {level}
verilog_design2_top: {level}
liberty_files: [{quoted}]
mode: replace
golden_x: free
coarse_cells: true
clock: [{", ".join(clocks)}]
constants: {{scan_en: 0}}
hints: {hints}
report_json: report.json
log_file: eqcheck.log
budget_wall_s: 1200
threads: 4
"""
# Several clocks need the control rule off; crossings are then unchecked.
if len(clocks) > 1:
    job += "control_rule: off\n"
# A key given with --set replaces the one above.
for line in options["--set"]:
    key = line.split(":")[0].strip()
    job, count = re.subn(rf"^{re.escape(key)}:.*$", lambda match: line, job, flags=re.M)
    if count == 0:
        job += line + "\n"
with open(f"{folder}/job.yaml", "w") as handle:
    handle.write(job)
