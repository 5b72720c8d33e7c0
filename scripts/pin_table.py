#!/usr/bin/env python3
"""Write the pin table of the block's LEF abstract.

Usage:
  pin_table.py BLOCK.lef OUTPUT.rst

Bits of a bus are listed as one row. A signal pin whose shapes do not touch
the outline, a bus with a missing bit, or a statement that is not read fails
the script.
"""

import os
import re
import sys

from rst_table import table

PIN_STATEMENTS = {"DIRECTION", "USE", "SHAPE", "PORT", "CLASS", "LAYER", "RECT", "END"}
EDGES = ("north", "east", "south", "west")


def read_lef(path):
    """Size of the first macro and the pins with their shapes."""
    size = None
    pins = {}
    pin = None
    layer = None
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split("#")[0].replace(";", " ").split()
            if not words:
                continue
            if pin is None:
                if words[0] == "SIZE" and size is None:
                    size = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = {"name": words[1], "direction": None, "use": "SIGNAL", "shapes": []}
                continue
            if words[0] == "END" and words[1:] == [pin["name"]]:
                pins[pin["name"]] = pin
                pin = None
            elif words[0] == "DIRECTION":
                pin["direction"] = words[1].lower()
            elif words[0] == "USE":
                pin["use"] = words[1]
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                x1, y1, x2, y2 = (float(value) for value in words[-4:])
                pin["shapes"].append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
            elif words[0] not in PIN_STATEMENTS and not words[0].startswith("ANTENNA"):
                raise ValueError(f"{path}:{number}: {words[0]} in pin {pin['name']} is not read")
    if size is None:
        raise ValueError(f"{path}: no SIZE")
    if not pins:
        raise ValueError(f"{path}: no PIN")
    return size, pins


def place(shape, size):
    """Edge of a shape and its centre along that edge."""
    layer, x1, y1, x2, y2 = shape
    width, height = size
    tolerance = 0.001
    if abs(y2 - height) < tolerance:
        return "north", (x1 + x2) / 2
    if abs(x2 - width) < tolerance:
        return "east", (y1 + y2) / 2
    if y1 < tolerance:
        return "south", (x1 + x2) / 2
    if x1 < tolerance:
        return "west", (y1 + y2) / 2
    return None, None


def group(pins, size):
    """One row for each bus or scalar pin, by edge and then along it."""
    buses = {}
    for name, pin in pins.items():
        if pin["use"] != "SIGNAL" and pin["use"] != "CLOCK":
            continue
        if not pin["shapes"]:
            raise ValueError(f"pin {name} has no shape")
        match = re.fullmatch(r"(.+)\[(\d+)\]", name)
        base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        edge, position = place(pin["shapes"][0], size)
        if edge is None:
            raise ValueError(f"pin {name} at {pin['shapes'][0][1:]} is not on the outline")
        buses.setdefault(base, []).append((bit, edge, position, pin["shapes"][0][0], pin["direction"]))

    rows = []
    for base, bits in buses.items():
        bits.sort(key=lambda entry: -1 if entry[0] is None else entry[0])
        indices = [entry[0] for entry in bits]
        if indices != [None] and indices != list(range(len(bits))):
            raise ValueError(f"bus {base} has bits {indices[0]} to {indices[-1]} with gaps")
        edges = sorted({entry[1] for entry in bits}, key=EDGES.index)
        layers = sorted({entry[3] for entry in bits})
        directions = {entry[4] for entry in bits}
        name = base if indices == [None] else f"{base}[{len(bits) - 1}:0]"
        low = min(entry[2] for entry in bits)
        high = max(entry[2] for entry in bits)
        axis = "x" if edges[0] in ("north", "south") else "y"
        position = f"{axis} {low:.2f}" if len(bits) == 1 else f"{axis} {low:.2f} to {high:.2f}"
        rows.append((EDGES.index(edges[0]), low,
                     (name, "/".join(sorted(directions)), ", ".join(edges), ", ".join(layers), position)))
    rows.sort()
    return [row[2] for row in rows]


def supplies(pins):
    rows = []
    for name, pin in sorted(pins.items()):
        if pin["use"] in ("POWER", "GROUND"):
            layers = sorted({shape[0] for shape in pin["shapes"]})
            rows.append((name, pin["use"].lower(), ", ".join(layers), str(len(pin["shapes"]))))
    return rows


def main():
    if len(sys.argv) != 3:
        print(__doc__)
        return 2
    source, output = sys.argv[1:]
    try:
        size, pins = read_lef(source)
        rows = group(pins, size)
    except (OSError, ValueError, IndexError) as error:
        print(f"ERROR {error}")
        return 1
    power = supplies(pins)
    print(f"Reading {source}: {size[0]} by {size[1]} um, {len(pins)} pins, {len(rows)} signal rows, "
          f"{len(power)} supplies")

    lines = [
        f".. Generated by scripts/pin_table.py from {os.path.basename(source)}; do not edit.",
        "",
        f"The abstract is {size[0]:.3f} by {size[1]:.3f} um. Positions are pin centres along the edge, in um from",
        "the lower-left corner: x on the north and south edges, y on the east and west edges. A bus",
        "is given from its lowest to its highest pin.",
        "",
    ]
    lines += table(("pin", "direction", "edge", "layer", "position"), rows)
    if power:
        lines += table(("supply", "use", "layer", "shapes"), power)

    os.makedirs(os.path.dirname(output) or ".", exist_ok=True)
    with open(output, "w") as stream:
        stream.write("\n".join(lines))
    print(f"Wrote {output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
