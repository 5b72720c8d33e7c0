#!/usr/bin/env python3
"""Multiply the capacitance of one clock tree net in a SPEF, for the clock check fault"""

import argparse
import re


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("spef")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--factor", type=float, default=40.0)
    arguments = parser.parse_args()

    with open(arguments.spef) as handle:
        lines = handle.read().split("\n")

    # Read the name map
    names = {}
    for line in lines:
        match = re.match(r"^(\*\d+) (\S+)$", line)
        if match:
            names[match.group(1)] = match.group(2)
    # Take the last tree net of the clock in the file, a leaf rather than the root
    clock_nets = [line.split()[1] for line in lines if line.startswith("*D_NET ")
                  and re.match(rf"^clknet_.*_{arguments.clock}$", names.get(line.split()[1], ""))]
    if not clock_nets:
        raise SystemExit(f"no clock tree net found in {arguments.spef}")
    target = names[clock_nets[-1]]

    inside = False
    scaled = 0
    for index, line in enumerate(lines):
        if line.startswith("*D_NET "):
            fields = line.split()
            inside = fields[1] == clock_nets[-1]
            if inside:
                lines[index] = f"*D_NET {fields[1]} {float(fields[2]) * arguments.factor:g}"
            continue
        if line.startswith("*END"):
            inside = False
            continue
        if inside and line.startswith("*CAP"):
            continue
        if inside:
            fields = line.split()
            if len(fields) in (3, 4) and fields[0].isdigit() and re.match(r"^[0-9.eE+-]+$", fields[-1]):
                if len(fields) == 3:
                    fields[-1] = f"{float(fields[-1]) * arguments.factor:g}"
                    lines[index] = " ".join(fields)
                    scaled += 1
    if scaled == 0:
        raise SystemExit(f"no clock tree net with capacitance found in {arguments.spef}")
    with open(arguments.spef, "w") as handle:
        handle.write("\n".join(lines))
    print(f"multiplied {scaled} capacitances of {target} by {arguments.factor:g}")


if __name__ == "__main__":
    main()
