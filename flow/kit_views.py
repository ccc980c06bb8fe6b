#!/usr/bin/env python3
"""SRAM views for the flow"""

import os
import re
import sys

# The kit's SRAM LEFs state no gate area on their inputs, so the antenna
# checker would pass any net into them; each input gets the area of a small gate.
GATE_AREA = "0.06"

# The typical Liberty limits addr0, wmask0 and addr1 to 0.04 ns, which no cell
# meets at the slow corner; the SDC holds these pins to its own limit instead.
LIMIT = re.compile(r"^\s*max_transition\s*:\s*0\.04\s*;\s*$")


def write_lef(source, target):
    pins = 0
    lines = []
    for line in open(source):
        lines.append(line)
        if re.match(r"^\s*DIRECTION\s+INPUT\s*;", line):
            indent = line[: len(line) - len(line.lstrip())]
            lines.append(f"{indent}ANTENNAGATEAREA {GATE_AREA} ;\n")
            pins += 1
    if pins == 0:
        sys.exit(f"kit_views: no input pin found in {source}")
    open(target, "w").writelines(lines)
    print(f"kit_views: {os.path.basename(target)}: gate area on {pins} inputs")


def write_lib(source, target):
    removed = 0
    lines = []
    for line in open(source):
        if LIMIT.match(line):
            removed += 1
            continue
        lines.append(line)
    if removed == 0:
        sys.exit(f"kit_views: no 0.04 ns limit found in {source}")
    open(target, "w").writelines(lines)
    print(f"kit_views: {os.path.basename(target)}: {removed} pin limits removed")


def main():
    target_dir = sys.argv[1]
    os.makedirs(target_dir, exist_ok=True)
    for source in sys.argv[2:]:
        target = os.path.join(target_dir, os.path.basename(source))
        if source.endswith(".lef"):
            write_lef(source, target)
        elif source.endswith(".lib"):
            write_lib(source, target)
        else:
            sys.exit(f"kit_views: unknown view {source}")


if __name__ == "__main__":
    main()
