#!/usr/bin/env python3
# ============================================================================
#  eco_placement.py    Instances and pins of a drilled DEF against the base
# ============================================================================
"""Usage: eco_placement.py BASE.def DRILLED.def [REPORT]"""

import re
import sys


def stop(message):
    """A check that cannot run ends with 2, never as a pass or a plain fail."""
    print(message, file=sys.stderr)
    sys.exit(2)

PLACE = re.compile(r"\+ (PLACED|FIXED|FIRM|COVER|UNPLACED)(?: \( (-?\d+) (-?\d+) \) (\S+))?")


def read(path):
    sections = {"COMPONENTS": {}, "PINS": {}}
    header = {}
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if section is None:
                for key in ("DIEAREA", "UNITS DISTANCE"):
                    if text.startswith(key):
                        header[key] = text
                for key in sections:
                    if text.startswith(key + " "):
                        section = key
                continue
            if text.startswith("END " + section):
                section = None
                continue
            if text.startswith("- "):
                statement = [text]
            elif statement:
                statement.append(text)
            if statement and text.endswith(";"):
                whole = " ".join(statement)
                statement = []
                words = whole.split()
                place = PLACE.search(whole)
                if section == "COMPONENTS":
                    if not place:
                        stop(f"eco_placement: component {words[1]} of {path} has no placement")
                    sections[section][words[1]] = (words[2],) + place.groups()
                else:
                    sections[section][words[1]] = (re.sub(r"\s+", " ", whole),)
    if not sections["COMPONENTS"]:
        stop(f"eco_placement: no component in {path}")
    return header, sections


def main():
    if len(sys.argv) not in (3, 4):
        stop(__doc__)
    base_header, base = read(sys.argv[1])
    drilled_header, drilled = read(sys.argv[2])

    findings = []
    for key in sorted(set(base_header) | set(drilled_header)):
        if base_header.get(key) != drilled_header.get(key):
            findings.append(("header", key, base_header.get(key), drilled_header.get(key)))

    counts = {"added": 0, "removed": 0, "moved": 0, "resized": 0, "flipped": 0, "status": 0, "pins": 0}
    before = base["COMPONENTS"]
    after = drilled["COMPONENTS"]
    for name in sorted(set(before) | set(after)):
        if name not in after:
            counts["removed"] += 1
            findings.append(("removed", name, before[name][0], "-"))
            continue
        if name not in before:
            counts["added"] += 1
            findings.append(("added", name, "-", after[name][0]))
            continue
        master, status, x, y, orient = before[name]
        new_master, new_status, new_x, new_y, new_orient = after[name]
        if new_master != master:
            counts["resized"] += 1
            findings.append(("resized", name, master, new_master))
        if (new_x, new_y) != (x, y):
            counts["moved"] += 1
            findings.append(("moved", name, f"{x} {y}", f"{new_x} {new_y}"))
        if new_orient != orient:
            counts["flipped"] += 1
            findings.append(("flipped", name, orient, new_orient))
        if new_status != status:
            counts["status"] += 1
            findings.append(("status", name, status, new_status))
    if base["PINS"] != drilled["PINS"]:
        for name in sorted(set(base["PINS"]) | set(drilled["PINS"])):
            if base["PINS"].get(name) != drilled["PINS"].get(name):
                counts["pins"] += 1
                findings.append(("pin", name, "", ""))

    lines = [f"instances {len(before)} in the base, {len(after)} drilled; pins {len(base['PINS'])}"]
    lines.append("  ".join(f"{key} {value}" for key, value in counts.items()))
    for kind, name, old, new in findings[:50]:
        lines.append(f"{kind:<8} {name} {old} -> {new}")
    if len(findings) > 50:
        lines.append(f"... {len(findings) - 50} more")
    lines.append("PLACEMENT " + ("FAIL" if findings else "PASS"))
    text = "\n".join(lines) + "\n"
    if len(sys.argv) == 4:
        with open(sys.argv[3], "w") as handle:
            handle.write(text)
    print(text, end="")
    sys.exit(1 if findings else 0)


if __name__ == "__main__":
    main()
