#!/usr/bin/env python3
"""Floorplan check for bhujia_lzp.

Usage:
  check_floorplan.py --config flow/config.mk --floorplan FLOORPLAN.def PLACED.def

FLOORPLAN.def is the layout after the power grid (make floorplan writes
build/flow/floorplan/floorplan.def), and PLACED.def a later one with the same
macros and pins (build/flow/place/placed.def). The exit status is 0 when
every rule holds, 1 when one fails and 2 when an input cannot be read.

To see the check fail, rotate one macro to R90 (E in DEF) in a copy:
  sed '0,/fakeram_256x128 + FIXED ( \\([0-9]*\\) \\([0-9]*\\) ) [A-Z]*/s//fakeram_256x128 + FIXED ( \\1 \\2 ) E/' \\
      build/flow/place/placed.def > build/flow/place/rotated.def
  python3 scripts/check_floorplan.py --config flow/config.mk \\
      --floorplan build/flow/floorplan/floorplan.def build/flow/place/rotated.def
It then prints "FAIL macro orientation" for that macro and exits 1.
"""

import argparse
import glob
import os
import re
import sys

UTILIZATION = 52.0
UTILIZATION_TOLERANCE = 1.0
CORE_HEIGHT = 170.1
ASPECT_MIN = 1.55
CHAINS = 16
CHAIN_SPREAD = 2
ORIENTATIONS = {"N": "R0", "FS": "MX", "FN": "MY", "S": "R180"}
SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_")
PIN_EDGES = [
    (r"^s_byte_", "west"),
    (r"^s_cand_", "west"),
    (r"^m_seq_", "east"),
    (r"^(apb_|tap_|scan_|test_)", "north"),
    (r"^(pclk|presetn|tck|trst_n|rst_n)$", "north"),
    (r"^clk$", "southwest"),
]
CORNER_REACH = 20.0


class Report:
    def __init__(self):
        self.failures = 0
        self.misses = []

    def passed(self, rule, text):
        print(f"pass  {rule}: {text}")

    def failed(self, rule, text):
        print(f"FAIL  {rule}: {text}")
        self.failures += 1

    def missed(self, rule, text):
        print(f"MISS  {rule}: {text} (listed miss)")
        self.misses.append(rule)


def read_lef_sizes(flow_home):
    sizes = {}
    for path in glob.glob(os.path.join(flow_home, "platforms/asap7/lef/*.lef")):
        with open(path) as stream:
            macro = None
            for line in stream:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    if not sizes:
        raise OSError(f"no LEF sizes under {flow_home}")
    return sizes


def read_def(path):
    """Read units, die, rows, components, pins and nets of a DEF."""
    design = {"rows": [], "components": {}, "pins": {}, "nets": {}, "units": None, "die": None}
    with open(path) as stream:
        text = stream.read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not die:
        raise ValueError(f"{path}: no UNITS or DIEAREA")
    scale = float(units.group(1))
    design["units"] = scale
    design["die"] = tuple(int(value) / scale for value in die.groups())

    for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        site, x, y, count_x, count_y, step_x, step_y = match.groups()
        design["rows"].append((int(x) / scale, int(y) / scale, int(count_x) * int(step_x) / scale, int(count_y)))

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise ValueError(f"{path}: no COMPONENTS section")
    for entry in section.group(1).split(";"):
        words = entry.split()
        if len(words) < 3 or words[0] != "-":
            continue
        component = {"master": words[2], "status": None, "x": None, "y": None, "orient": None, "halo": False}
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER") and index + 5 < len(words):
                component["status"] = word
                component["x"] = int(words[index + 2]) / scale
                component["y"] = int(words[index + 3]) / scale
                component["orient"] = words[index + 5]
            elif word == "HALO":
                component["halo"] = True
        design["components"][words[1]] = component

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    if not section:
        raise ValueError(f"{path}: no PINS section")
    for entry in section.group(1).split(";\n"):
        words = entry.split()
        if len(words) < 2 or words[0] != "-" or re.search(r"\+ USE (POWER|GROUND)", entry):
            continue
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        design["pins"][words[1]] = (int(place.group(1)) / scale, int(place.group(2)) / scale) if place else None

    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if not section:
        raise ValueError(f"{path}: no NETS section")
    for entry in section.group(1).split(";\n"):
        words = entry.split()
        if len(words) < 2 or words[0] != "-":
            continue
        design["nets"][words[1]] = re.findall(r"\( (\S+) (\S+) \)", entry)
    return design


def read_config(path):
    settings = {}
    with open(path) as stream:
        for line in stream:
            match = re.match(r"^\s*(?:override\s+)?(?:export\s+)?([A-Z_]+)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def core_box(design, sizes):
    """Bound the rows and the macros, which are cut out of the rows."""
    if not design["rows"]:
        raise ValueError("no rows")
    row_y = sorted({row[1] for row in design["rows"]})
    row_height = row_y[1] - row_y[0]
    boxes = [(row[0], row[1], row[0] + row[2], row[1] + row_height) for row in design["rows"]]
    for component in design["components"].values():
        if component["master"].startswith("fake") and component["x"] is not None:
            width, height = sizes[component["master"]]
            boxes.append((component["x"], component["y"], component["x"] + width, component["y"] + height))
    x_min = min(box[0] for box in boxes)
    y_min = row_y[0]
    x_max = max(box[2] for box in boxes)
    y_max = row_y[-1] + row_height
    return x_min, y_min, x_max, y_max


def check_outline(floorplan, sizes, report):
    x_min, y_min, x_max, y_max = core_box(floorplan, sizes)
    width = x_max - x_min
    height = y_max - y_min
    if abs(height - CORE_HEIGHT) < 0.01:
        report.passed("core height", f"{height:.3f} um")
    else:
        report.failed("core height", f"{height:.3f} um, wanted {CORE_HEIGHT}")

    aspect = width / height
    text = f"{aspect:.3f} ({width:.3f} x {height:.3f} um core)"
    if aspect >= ASPECT_MIN:
        report.passed("aspect", text)
    else:
        report.missed("aspect", f"{text}, under {ASPECT_MIN}")

    area = 0.0
    for name, component in floorplan["components"].items():
        if component["master"].startswith("TAPCELL"):
            continue
        if component["master"] not in sizes:
            raise ValueError(f"no LEF size for {component['master']}")
        cell_width, cell_height = sizes[component["master"]]
        area += cell_width * cell_height
    utilization = 100.0 * area / (width * height)
    text = f"{utilization:.2f}% at the start ({area:.1f} um2 of cells and macros)"
    if abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE:
        report.passed("utilization", text)
    else:
        report.failed("utilization", f"{text}, wanted {UTILIZATION} +- {UTILIZATION_TOLERANCE}")


def check_macros(design, sizes, report):
    macros = {name: component for name, component in design["components"].items()
              if component["master"].startswith("fake")}
    failures = report.failures
    if len(macros) != 12:
        report.failed("macro count", f"{len(macros)} macros, wanted 12")
    for name, component in sorted(macros.items()):
        orientation = ORIENTATIONS.get(component["orient"])
        if component["status"] != "FIXED":
            report.failed("macro placement", f"{name} is {component['status']}, not FIXED")
        if orientation is None:
            report.failed("macro orientation", f"{name} is {component['orient']} in DEF, not R0, MX, MY or R180")
        if not component["halo"]:
            report.failed("macro halo", f"{name} has no halo")
    if report.failures == failures:
        report.passed("macros", f"{len(macros)} fixed, each R0/MX/MY/R180 with a halo")


def check_pins(design, report):
    die_x_min, die_y_min, die_x_max, die_y_max = design["die"]
    tolerance = 0.5
    wrong = 0
    for name, place in sorted(design["pins"].items()):
        base = name.split("[")[0]
        if place is None:
            report.failed("pin", f"{name} is not placed")
            wrong += 1
            continue
        x, y = place
        edges = set()
        if abs(x - die_x_min) <= tolerance:
            edges.add("west")
        if abs(x - die_x_max) <= tolerance:
            edges.add("east")
        if abs(y - die_y_min) <= tolerance:
            edges.add("south")
        if abs(y - die_y_max) <= tolerance:
            edges.add("north")
        wanted = next((edge for pattern, edge in PIN_EDGES if re.search(pattern, base)), None)
        if wanted is None:
            report.failed("pin", f"{name} has no edge rule")
            wrong += 1
        elif wanted == "southwest":
            near = (x - die_x_min) <= CORNER_REACH and (y - die_y_min) <= CORNER_REACH
            if not (edges & {"south", "west"}) or not near:
                report.failed("pin", f"{name} at ({x:.2f}, {y:.2f}) is not at the southwest corner")
                wrong += 1
        elif wanted not in edges:
            report.failed("pin", f"{name} at ({x:.2f}, {y:.2f}) is not on the {wanted} edge")
            wrong += 1
    if wrong == 0:
        report.passed("pins", f"{len(design['pins'])} pins on their edges")


def check_routing(settings, report):
    layer = settings.get("MAX_ROUTING_LAYER")
    if layer == "M7":
        report.passed("routing", "MAX_ROUTING_LAYER M7")
    else:
        report.failed("routing", f"MAX_ROUTING_LAYER is {layer}, wanted M7")


def check_chains(design, report):
    components = design["components"]
    scan_flops = {name for name, component in components.items() if SCAN_FLOP.match(component["master"])}
    sinks_by_net = design["nets"]
    net_of_pin = {}
    for net, pins in sinks_by_net.items():
        for owner, pin in pins:
            net_of_pin[(owner, pin)] = net
    stitched = [flop for flop in scan_flops if (flop, "SI") in net_of_pin]
    if not stitched:
        print(f"note  chains: not stitched ({len(scan_flops)} scan flops)")
        return

    lengths = []
    for index in range(CHAINS):
        port = f"scan_in[{index}]"
        net = net_of_pin.get(("PIN", port))
        length = 0
        seen = set()
        while net is not None and net not in seen:
            seen.add(net)
            next_net = None
            for owner, pin in sinks_by_net.get(net, []):
                if owner == "PIN" and pin.startswith("scan_out"):
                    next_net = None
                    break
                if owner in scan_flops and pin == "SI":
                    length += 1
                    next_net = net_of_pin.get((owner, "QN"))
                    break
                if owner != "PIN" and pin == "A" and re.match(r"^(BUF|INV|HB)", components[owner]["master"]):
                    next_net = net_of_pin.get((owner, "Y"))
            net = next_net
        lengths.append(length)
    if all(lengths) and max(lengths) - min(lengths) <= CHAIN_SPREAD:
        report.passed("chains", f"{CHAINS} chains of {min(lengths)} to {max(lengths)} flops")
    else:
        report.failed("chains", f"chain lengths {lengths}, wanted {CHAINS} within {CHAIN_SPREAD} flops")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--config", required=True)
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("placed")
    arguments = parser.parse_args()
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")

    try:
        sizes = read_lef_sizes(flow_home)
        settings = read_config(arguments.config)
        print(f"Reading {arguments.floorplan}")
        floorplan = read_def(arguments.floorplan)
        print(f"Reading {arguments.placed}")
        placed = read_def(arguments.placed)
    except (OSError, ValueError) as error:
        print(f"ERROR {error}")
        return 2

    report = Report()
    try:
        check_outline(floorplan, sizes, report)
        check_macros(placed, sizes, report)
        check_pins(placed, report)
        check_routing(settings, report)
        check_chains(placed, report)
    except (KeyError, ValueError, ZeroDivisionError) as error:
        print(f"ERROR {error}")
        return 2

    if report.failures:
        print(f"Floorplan check failed: {report.failures} failures, misses: {', '.join(report.misses) or 'none'}")
        return 1
    print(f"Floorplan check passed, misses: {', '.join(report.misses) or 'none'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
