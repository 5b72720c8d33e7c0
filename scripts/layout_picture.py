#!/usr/bin/env python3
"""Layout picture for the README

  layout_picture.py PLACED.def PICTURE.svg

Draws the die and core outline, each macro with its name, the density of the
placed standard cells, the pins by group and the groups of spare cells, and
writes an SVG. The Makefile turns it into a PNG.
"""

import glob
import os
import re
import sys

SUPPLIES = ("VDD", "VSS")
SCALE = 4.0
BIN = 2.0
MARGIN = 40
PIN_GROUPS = [
    (r"^s_byte_", "s_byte", "#d62728"),
    (r"^s_cand_", "s_cand", "#ff7f0e"),
    (r"^m_seq_", "m_seq", "#2ca02c"),
    (r"^apb_", "APB", "#1f77b4"),
    (r"^(tap_|tck$|trst_n$)", "TAP", "#9467bd"),
    (r"^(scan_|test_)", "scan and test", "#8c564b"),
    (r"^(clk|pclk)$", "clocks", "#e377c2"),
    (r"^(rst_n|presetn)$", "resets", "#7f7f7f"),
]


def read_sizes(flow_home):
    sizes = {}
    lefs = glob.glob(os.path.join(flow_home, "platforms/asap7/lef/*.lef"))
    if not lefs:
        raise SystemExit(f"no LEF found under {flow_home}/platforms/asap7/lef")
    for path in lefs:
        with open(path) as handle:
            text = handle.read()
        for name, width, height in re.findall(r"^MACRO (\S+).*?^\s*SIZE ([\d.]+) BY ([\d.]+)", text, re.M | re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    components = [(name, master, int(x) / units, int(y) / units, orient) for name, master, x, y, orient in
                  re.findall(r"^\s*- (\S+) (\S+)\s.*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", section,
                             re.M)]
    section = text[text.index("\nPINS"):text.index("END PINS")]
    pins = [(name, int(x) / units, int(y) / units) for name, x, y in
            re.findall(r"^\s*- (\S+) \+ NET [^;]*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", section, re.M)
            if name not in SUPPLIES]
    if not components or not pins:
        raise SystemExit(f"{path}: no components or no pins found")
    return die, components, pins


def main():
    if len(sys.argv) != 3:
        print(__doc__)
        return 2
    source, output = sys.argv[1:]
    sizes = read_sizes(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    die, components, pins = read_def(source)
    width, height = die[2] - die[0], die[3] - die[1]
    print(f"Reading {source}: {len(components)} instances, {len(pins)} pins, die {width:.1f} x {height:.1f} um")

    def x_of(x):
        return MARGIN + (x - die[0]) * SCALE

    def y_of(y):
        return MARGIN + (die[3] - y) * SCALE

    # Bin the standard-cell area
    columns, rows = int(width / BIN) + 1, int(height / BIN) + 1
    area = [[0.0] * columns for _ in range(rows)]
    macros = []
    labels = []
    spares = {}
    for name, master, x, y, orient in components:
        spare = re.match(r"(spare_[a-z]+_\d+)_", name)
        if spare:
            spares.setdefault(spare.group(1), []).append((x, y))
        if master not in sizes:
            raise SystemExit(f"no size for {master}")
        cell_width, cell_height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            cell_width, cell_height = cell_height, cell_width
        if master.startswith(("fakeram", "fakeregfile")):
            macros.append((name, x, y, cell_width, cell_height))
        elif not master.startswith(("TAPCELL", "FILLER", "DECAP")):
            area[min(rows - 1, int((y - die[1]) / BIN))][min(columns - 1, int((x - die[0]) / BIN))] += \
                cell_width * cell_height

    # Draw the outline, the cell density, the macros and the pins
    picture_width = width * SCALE + 2 * MARGIN + 190
    picture_height = height * SCALE + 2 * MARGIN
    lines = [f'<svg xmlns="http://www.w3.org/2000/svg" width="{picture_width:.0f}" height="{picture_height:.0f}">',
             f'<rect width="100%" height="100%" fill="white"/>',
             f'<rect x="{x_of(die[0]):.1f}" y="{y_of(die[3]):.1f}" width="{width * SCALE:.1f}" '
             f'height="{height * SCALE:.1f}" fill="#f4f4f4" stroke="black" stroke-width="2"/>']
    for row in range(rows):
        for column in range(columns):
            share = min(1.0, area[row][column] / (BIN * BIN))
            if share <= 0.02:
                continue
            shade = int(235 - 170 * share)
            lines.append(f'<rect x="{x_of(die[0] + column * BIN):.1f}" y="{y_of(die[1] + (row + 1) * BIN):.1f}" '
                         f'width="{BIN * SCALE:.1f}" height="{BIN * SCALE:.1f}" '
                         f'fill="rgb({shade},{shade},{shade})"/>')
    for name, x, y, macro_width, macro_height in macros:
        label = name.replace(".u_macro", "").split(".")[-1].replace("u_", "")
        lines.append(f'<rect x="{x_of(x):.1f}" y="{y_of(y + macro_height):.1f}" width="{macro_width * SCALE:.1f}" '
                     f'height="{macro_height * SCALE:.1f}" fill="#a6d96a" stroke="#1a6600" stroke-width="1.5"/>')
        centre_x, centre_y = x_of(x + macro_width / 2), y_of(y + macro_height / 2)
        labels.append((label, centre_x, centre_y))
    counts = {}
    for name, x, y in pins:
        group = next(((label, colour) for pattern, label, colour in PIN_GROUPS if re.match(pattern, name)), None)
        if group is None:
            raise SystemExit(f"pin {name} belongs to no group")
        counts[group] = counts.get(group, 0) + 1
        lines.append(f'<circle cx="{x_of(x):.1f}" cy="{y_of(y):.1f}" r="3.5" fill="{group[1]}"/>')
    for places in spares.values():
        centre_x = x_of(sum(x for x, _ in places) / len(places))
        centre_y = y_of(sum(y for _, y in places) / len(places))
        lines.append(f'<rect x="{centre_x - 6:.1f}" y="{centre_y - 6:.1f}" width="12" height="12" '
                     f'fill="#2171b5" stroke="#08306b" stroke-width="2"/>')
    for label, centre_x, centre_y in labels:
        box_width = 10.5 * len(label) + 8
        lines.append(f'<rect x="{centre_x - box_width / 2:.1f}" y="{centre_y - 13:.1f}" width="{box_width:.1f}" '
                     f'height="24" fill="white" stroke="#1a6600"/>')
        lines.append(f'<text x="{centre_x:.1f}" y="{centre_y + 5:.1f}" font-family="DejaVu Sans" font-size="17" '
                     f'text-anchor="middle">{label}</text>')
    lines.append(f'<rect x="{x_of(die[0]):.1f}" y="{y_of(die[3]):.1f}" width="{width * SCALE:.1f}" '
                 f'height="{height * SCALE:.1f}" fill="none" stroke="black" stroke-width="2"/>')
    legend_x = x_of(die[2]) + 25
    for index, ((label, colour), count) in enumerate(sorted(counts.items())):
        top = MARGIN + 10 + 28 * index
        lines.append(f'<circle cx="{legend_x:.1f}" cy="{top:.1f}" r="6" fill="{colour}"/>')
        lines.append(f'<text x="{legend_x + 14:.1f}" y="{top + 6:.1f}" font-family="DejaVu Sans" '
                     f'font-size="16">{label} ({count})</text>')
    if spares:
        top = MARGIN + 10 + 28 * len(counts)
        lines.append(f'<rect x="{legend_x - 6:.1f}" y="{top - 6:.1f}" width="12" height="12" fill="#2171b5" '
                     f'stroke="#08306b" stroke-width="2.5"/>')
        lines.append(f'<text x="{legend_x + 14:.1f}" y="{top + 6:.1f}" font-family="DejaVu Sans" '
                     f'font-size="16">spare groups ({len(spares)})</text>')
    lines.append("</svg>")
    with open(output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"Wrote {output}: {len(macros)} macros, {len(pins)} pins in {len(counts)} groups, {len(spares)} spare groups")


if __name__ == "__main__":
    sys.exit(main())
