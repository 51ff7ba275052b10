#!/usr/bin/env python3
# ============================================================================
#  eco_bad_def.py    Drilled DEF with a placed or a moved cell
# ============================================================================
"""Usage: eco_bad_def.py added|moved DRILLED.def OUT.def

added: a BUFx2 is placed where fillers stood, as an ECO with a new cell
would do. moved: the first spare that the change uses moves four sites
along its row.
"""

import re
import sys

COMPONENT = re.compile(r"^    - (\S+) (\S+) (.*)\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+) ;$")
SITE = 54
BUFFER_WIDTH = 1000


def main():
    if len(sys.argv) != 4 or sys.argv[1] not in ("added", "moved"):
        sys.exit(__doc__)
    kind, source, target = sys.argv[1:]
    with open(source) as handle:
        lines = handle.read().split("\n")

    # A spare in use shares a net with the change's own nets.
    used = None
    text = "\n".join(lines)
    for net in re.finditer(r"^    - eco_\S+((?:\s+\( \S+ \S+ \))+)", text, re.M):
        match = re.search(r"\( (spare_g\d{3}_\w+) \w+ \)", net.group(1))
        if match:
            used = match.group(1)
            break
    if used is None:
        sys.exit(f"eco_bad_def: no spare on a net of the change in {source}")

    out = []
    count_line = None
    removed = 0
    anchor = None
    for number, line in enumerate(lines):
        match = COMPONENT.match(line)
        if line.startswith("COMPONENTS "):
            count_line = len(out)
        if match and kind == "moved" and match.group(1) == used:
            x = int(match.group(5)) - 4 * SITE
            line = line.replace(f"( {match.group(5)} {match.group(6)} )", f"( {x} {match.group(6)} )")
        if match and kind == "added" and match.group(2).startswith("FILLER"):
            x, y = int(match.group(5)), int(match.group(6))
            if anchor is None:
                anchor = (x, y, match.group(7))
            if y == anchor[1] and anchor[0] <= x < anchor[0] + BUFFER_WIDTH:
                removed += 1
                continue
        out.append(line)
    if kind == "added":
        if anchor is None or count_line is None:
            sys.exit(f"eco_bad_def: no filler in {source}")
        x, y, orient = anchor
        # After the filler count goes the new cell, ahead of the first
        # component.
        total = int(out[count_line].split()[1]) - removed + 1
        out[count_line] = f"COMPONENTS {total} ;"
        out.insert(count_line + 1, f"    - eco_selftest_buffer BUFx2_ASAP7_75t_R + PLACED ( {x} {y} ) {orient} ;")
    with open(target, "w") as handle:
        handle.write("\n".join(out))
    print(f"{kind}: {used if kind == 'moved' else 'eco_selftest_buffer'} in {target}")


if __name__ == "__main__":
    main()
