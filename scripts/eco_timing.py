#!/usr/bin/env python3
# ============================================================================
#  eco_timing.py    Timing before and after a drilled change
# ============================================================================
"""Usage: eco_timing.py FOLDER CHECK [CHECK ...]

Reads FOLDER/before_CHECK.txt and FOLDER/after_CHECK.txt, as the ECO
stage's check step writes them, and FOLDER/paths_CORNER.rpt.
"""

import re
import sys
from pathlib import Path

FIELDS = ("setup wns", "setup tns", "fails", "hold wns", "hold tns", "fails", "slew", "cap", "fanout")


def read(path, check):
    if not path.is_file():
        sys.exit(f"eco_timing: no figures in {path}")
    words = path.read_text().split()
    mode, corner = check.split("_")
    if len(words) != 11 or words[:2] != [mode, corner]:
        sys.exit(f"eco_timing: unreadable figures in {path}")
    return [float(word) for word in words[2:]]


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    folder = Path(sys.argv[1])
    lines = [f"{'':<7} {'mode':<6} {'corner':<6} " + " ".join(f"{field:>9}" for field in FIELDS)]
    failing = 0
    for when in ("before", "after"):
        for check in sys.argv[2:]:
            figures = read(folder / f"{when}_{check}.txt", check)
            mode, corner = check.split("_")
            lines.append(f"{when:<7} {mode:<6} {corner:<6} "
                         + " ".join(f"{value:9.1f}" if index in (0, 1, 3, 4) else f"{int(value):9d}"
                                    for index, value in enumerate(figures)))
            if when == "after" and (figures[2] + figures[5] + figures[6] + figures[7] + figures[8]) > 0:
                failing += 1

    # Worst slack of the paths through the change, at each corner
    lines += ["", "Worst slack through the change (ps)"]
    for corner in ("slow", "fast"):
        path = folder / f"paths_{corner}.rpt"
        if not path.is_file():
            sys.exit(f"eco_timing: no path report {path}")
        text = path.read_text()
        slacks = {}
        for block in re.split(r"\n(?=Startpoint:)", text):
            kind = re.search(r"Path Type: (max|min)", block)
            slack = re.search(r"(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", block)
            if kind and slack:
                side = "setup" if kind.group(1) == "max" else "hold"
                slacks[side] = min(slacks.get(side, float("inf")), float(slack.group(1)))
        if set(slacks) != {"setup", "hold"}:
            sys.exit(f"eco_timing: no setup or hold path in {path}")
        lines.append(f"{corner:<6} setup {slacks['setup']:8.1f}   hold {slacks['hold']:8.1f}")
        if min(slacks.values()) < 0:
            failing += 1
    lines.append("")
    lines.append("TIMING " + ("FAIL" if failing else "PASS"))
    print("\n".join(lines))
    sys.exit(1 if failing else 0)


if __name__ == "__main__":
    main()
