#!/usr/bin/env python3
"""Compare the signal pins of two abstracts.

Usage:
  compare_pins.py REFERENCE.lef LAYOUT.lef

Every signal pin must have the same direction, layer and shapes in both, and
neither may have a pin that the other lacks. The supplies are left out, since
their straps follow the grid. Each difference is printed, and any fails.
"""

import re
import sys

PIN = re.compile(r"^  PIN (\S+)\n(.*?)^  END \1$", re.M | re.S)
SUPPLY = re.compile(r"USE (POWER|GROUND)")


def read_pins(path):
    with open(path) as stream:
        text = stream.read()
    pins = {}
    for match in PIN.finditer(text):
        body = match.group(2)
        if SUPPLY.search(body):
            continue
        direction = re.search(r"DIRECTION (\S+)", body)
        shapes = tuple(re.findall(r"LAYER (\S+) ;\s+RECT\s+([^;]+);", body))
        pins[match.group(1)] = (direction.group(1) if direction else "", shapes)
    if not pins:
        raise ValueError(f"{path}: no signal pins")
    return pins


def main():
    if len(sys.argv) != 3:
        print(__doc__)
        return 2
    try:
        reference = read_pins(sys.argv[1])
        layout = read_pins(sys.argv[2])
    except (OSError, ValueError) as error:
        print(f"fail  pins: {error}")
        return 1
    differences = []
    for name in sorted(set(reference) | set(layout)):
        if name not in layout:
            differences.append(f"{name} missing")
        elif name not in reference:
            differences.append(f"{name} not in the reference")
        elif reference[name] != layout[name]:
            differences.append(f"{name} {reference[name]} became {layout[name]}")
    for line in differences[:20]:
        print(f"  {line}")
    if differences:
        print(f"fail  pins: {len(differences)} of {len(reference)} pins differ from {sys.argv[1]}")
        return 1
    print(f"pass  pins: all {len(reference)} signal pins as in {sys.argv[1]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
