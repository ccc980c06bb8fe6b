#!/usr/bin/env python3
"""Scale the capacitance of register output nets in a SPEF"""

import argparse
import fnmatch
import re
import sys

DRIVER = re.compile(r"^\*I\s+\*(\d+):Q\s+O\b")


def plain(name):
    return name.replace("\\", "")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--pattern", required=True, help="instance names of the registers, as a glob")
    parser.add_argument("--factor", type=float, required=True)
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args()

    # read the name map, then buffer each net until its end
    names = {}
    registers = set()
    scaled = 0
    net = []
    in_map = False
    with open(args.source) as source, open(args.target, "w") as target:
        for line in source:
            if line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and re.match(r"\*[A-Z]", line):
                registers = {key for key, name in names.items() if fnmatch.fnmatchcase(name, args.pattern)}
                in_map = False
            elif in_map:
                fields = line.split()
                if len(fields) == 2:
                    names[fields[0][1:]] = plain(fields[1])
            if line.startswith("*D_NET"):
                net = [line]
                continue
            if net:
                net.append(line)
                if line.startswith("*END"):
                    if any((m := DRIVER.match(item)) and m.group(1) in registers for item in net):
                        net = scale(net, args.factor)
                        scaled += 1
                    target.writelines(net)
                    net = []
                continue
            target.write(line)

    if not scaled:
        sys.exit(f"spef_scale: no net driven by {args.pattern} in {args.source}")
    print(f"spef_scale: capacitance of {scaled} nets driven by {args.pattern} scaled by {args.factor:g}")


def scale(net, factor):
    """Net lines with the total and every capacitance multiplied."""
    header = net[0].split()
    lines = [f"{header[0]} {header[1]} {float(header[2]) * factor:g}\n"]
    section = None
    for line in net[1:]:
        if line.startswith("*"):
            section = line.split()[0]
            lines.append(line)
            continue
        fields = line.split()
        if section == "*CAP" and len(fields) in (3, 4):
            fields[-1] = f"{float(fields[-1]) * factor:g}"
            line = " ".join(fields) + "\n"
        lines.append(line)
    return lines


if __name__ == "__main__":
    main()
