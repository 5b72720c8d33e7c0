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

The chain rule traces the stitched chains from each scan input port to its
output port through repeaters and lockup latches. To see it fail, cut the
lockup latch of chain 4 out of its input net:
  sed 's/ ( scan_chain_4_lockup_0 D )//' build/flow/place/placed.def > build/flow/place/cut.def
It then prints "FAIL chains: scan_in[4] to scan_out[4] ends at None" and
names the flops left on no chain.

Every chain must begin and end on a clk flop, since the scan ports are timed
against clk. The DEF of a layout stitched with the pclk flops last fails with
"FAIL chain ends: scan_in[6] to scan_out[6] ends on ... (flop, pclk)".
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
LOCKUP_LATCH = re.compile(r"^DLLx\d+_ASAP7_75t_")
REPEATER = re.compile(r"^(BUF|HB|INV|CKINV)")
INVERTER = re.compile(r"^(INV|CKINV)")
SEQUENTIAL = re.compile(r"^(SDF|DFF|DLL|DHL|ICG|fake|TIE)")
FUNCTIONAL_PORT = re.compile(r"^(s_byte_|s_cand_|m_seq_|apb_)")
SCAN_CLOCKS = ("clk", "pclk")
CHAIN_END_CLOCK = "clk"
BOUNDARY_CHAIN = ("scan_bnd_in", "scan_bnd_out")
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


def read_lef_pins(flow_home):
    """Direction of every pin of every cell and macro, by master."""
    pins = {}
    for path in glob.glob(os.path.join(flow_home, "platforms/asap7/lef/*.lef")):
        with open(path) as stream:
            macro = None
            pin = None
            for line in stream:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                    pins[macro] = {}
                elif macro and len(words) >= 2 and words[0] == "PIN":
                    pin = words[1]
                elif macro and pin and len(words) >= 2 and words[0] == "DIRECTION":
                    pins[macro][pin] = words[1]
                elif words[:1] == ["END"] and len(words) == 2 and words[1] == pin:
                    pin = None
    if not pins:
        raise OSError(f"no LEF pins under {flow_home}")
    return pins


def read_def(path):
    """Read units, die, rows, components, pins and nets of a DEF."""
    design = {"rows": [], "components": {}, "pins": {}, "directions": {}, "nets": {}, "units": None, "die": None}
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
        direction = re.search(r"\+ DIRECTION (\w+)", entry)
        design["directions"][words[1]] = direction.group(1) if direction else None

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


def check_outline(floorplan, sizes, report, most_utilization=None):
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
    if most_utilization is not None:
        if utilization <= most_utilization:
            report.passed("utilization", f"{text}, at most {most_utilization}")
        else:
            report.failed("utilization", f"{text}, wanted at most {most_utilization}")
    elif abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE:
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


class Netlist:
    """Connectivity of a DEF, with pin directions from the LEF."""

    def __init__(self, design, lef_pins):
        self.components = design["components"]
        self.directions = design["directions"]
        self.lef_pins = lef_pins
        self.pins_of_net = design["nets"]
        self.net_of_pin = {}
        for net, pins in self.pins_of_net.items():
            for owner, pin in pins:
                self.net_of_pin[(owner, pin)] = net

    def master(self, owner):
        return self.components[owner]["master"] if owner in self.components else ""

    def direction(self, owner, pin):
        if owner == "PIN":
            # A port that drives the net is an input of the block
            return {"INPUT": "OUTPUT", "OUTPUT": "INPUT"}.get(self.directions.get(pin))
        return self.lef_pins.get(self.master(owner), {}).get(pin)

    def pins(self, owner, direction):
        for pin, pin_direction in self.lef_pins.get(self.master(owner), {}).items():
            if pin_direction == direction and (owner, pin) in self.net_of_pin:
                yield pin

    def clock_of(self, owner):
        """Port that clocks a cell, through repeaters and clock gates."""
        net = self.net_of_pin.get((owner, "CLK"))
        for _ in range(64):
            if net is None:
                return None
            driver = next(((name, pin) for name, pin in self.pins_of_net.get(net, [])
                           if self.direction(name, pin) == "OUTPUT"), None)
            if driver is None:
                return None
            name, pin = driver
            if name == "PIN":
                return pin
            master = self.master(name)
            if REPEATER.match(master):
                net = self.net_of_pin.get((name, "A"))
            elif master.startswith("ICG"):
                net = self.net_of_pin.get((name, "CLK"))
            else:
                return None
        return None

    def next_stage(self, net):
        """First scan input, lockup latch or port behind a net, through repeaters, with the inversions passed."""
        front = [(net, 0)]
        seen = {net}
        for _ in range(32):
            following = []
            for current, parity in front:
                for owner, pin in self.pins_of_net.get(current, []):
                    master = self.master(owner)
                    if owner == "PIN" and self.directions.get(pin) == "OUTPUT":
                        if pin.startswith("scan_"):
                            return owner, pin, parity
                    elif pin == "SI" and SCAN_FLOP.match(master):
                        return owner, pin, parity
                    elif pin == "D" and LOCKUP_LATCH.match(master):
                        return owner, pin, parity
                    elif pin == "A" and REPEATER.match(master):
                        output = self.net_of_pin.get((owner, "Y"))
                        if output and output not in seen:
                            seen.add(output)
                            following.append((output, parity ^ bool(INVERTER.match(master))))
            front = following
            if not front:
                break
        return None

    def trace(self, start, end):
        """Flops and lockup latches of the chain from port start, with the inversion count at each one's input."""
        chain = {"start": start, "end": end, "elements": [], "reached": None, "inverted": 0}
        net = self.net_of_pin.get(("PIN", start))
        parity = 0
        seen = set()
        while net is not None:
            stage = self.next_stage(net)
            if stage is None:
                break
            owner, pin, flips = stage
            parity ^= flips
            if owner == "PIN":
                chain["reached"] = pin
                break
            if owner in seen:
                break
            seen.add(owner)
            kind = "flop" if pin == "SI" else "lockup"
            chain["elements"].append({"name": owner, "kind": kind, "clock": self.clock_of(owner), "inverted": parity})
            if kind == "flop":
                parity ^= 1
                net = self.net_of_pin.get((owner, "QN"))
            else:
                net = self.net_of_pin.get((owner, "Q"))
        chain["inverted"] = parity
        return chain

    def port_flops(self, port):
        """Scan flops that a functional port reaches through the fewest cells."""
        net = self.net_of_pin.get(("PIN", port))
        forward = self.directions.get(port) == "INPUT"
        front = [net] if net else []
        seen = set(front)
        for _ in range(8):
            flops = set()
            following = []
            for current in front:
                for owner, pin in self.pins_of_net.get(current, []):
                    if owner == "PIN":
                        continue
                    master = self.master(owner)
                    direction = self.direction(owner, pin)
                    if direction != ("INPUT" if forward else "OUTPUT"):
                        continue
                    if SCAN_FLOP.match(master):
                        if not forward or pin == "D":
                            flops.add(owner)
                        continue
                    if SEQUENTIAL.match(master):
                        continue
                    for other in self.pins(owner, "OUTPUT" if forward else "INPUT"):
                        other_net = self.net_of_pin[(owner, other)]
                        if other_net not in seen:
                            seen.add(other_net)
                            following.append(other_net)
            if flops:
                return flops
            front = following
        return set()


def chain_ports(count):
    ports = [(f"scan_in[{index}]", f"scan_out[{index}]") for index in range(count)]
    return ports + [BOUNDARY_CHAIN]


def trace_chains(netlist):
    return [netlist.trace(start, end) for start, end in chain_ports(CHAINS)]


def check_chains(design, lef_pins, report):
    components = design["components"]
    scan_flops = {name for name, component in components.items() if SCAN_FLOP.match(component["master"])}
    netlist = Netlist(design, lef_pins)
    stitched = [flop for flop in scan_flops if (flop, "SI") in netlist.net_of_pin]
    if not stitched:
        print(f"note  chains: not stitched ({len(scan_flops)} scan flops)")
        return

    chains = trace_chains(netlist)
    failures = report.failures
    placed = {}
    for chain in chains:
        label = f"{chain['start']} to {chain['end']}"
        if chain["reached"] != chain["end"]:
            report.failed("chains", f"{label} ends at {chain['reached']} after {len(chain['elements'])} cells")
        previous = None
        latch = None
        for element in chain["elements"]:
            if element["clock"] not in SCAN_CLOCKS:
                report.failed("chain clocks", f"{element['name']} in {label} is clocked by {element['clock']}")
            if element["kind"] == "lockup":
                if previous is None or latch is not None or element["clock"] != previous["clock"]:
                    report.failed("lockup", f"{element['name']} in {label} is not clocked by the flop before it")
                latch = element
                continue
            if element["name"] in placed:
                report.failed("chains", f"{element['name']} is on {placed[element['name']]} and {label}")
            placed[element["name"]] = label
            if previous is not None and (previous["clock"] != element["clock"]) != (latch is not None):
                report.failed("lockup", f"{label} passes from {previous['name']} ({previous['clock']}) to "
                              f"{element['name']} ({element['clock']}) {'through' if latch else 'without'} a latch")
            previous = element
            latch = None
        for end, element in (("begins", chain["elements"][:1]), ("ends", chain["elements"][-1:])):
            for cell in element:
                if cell["kind"] != "flop" or cell["clock"] != CHAIN_END_CLOCK:
                    report.failed("chain ends", f"{label} {end} on {cell['name']} ({cell['kind']}, "
                                  f"{cell['clock']}), not on a {CHAIN_END_CLOCK} flop")

    missing = scan_flops - set(placed)
    if missing:
        report.failed("chains", f"{len(missing)} scan flops on no chain, such as {sorted(missing)[0]}")

    boundary = set()
    for port, direction in design["directions"].items():
        if FUNCTIONAL_PORT.match(port) and direction in ("INPUT", "OUTPUT"):
            boundary |= netlist.port_flops(port)
    boundary_chain = {element["name"] for element in chains[-1]["elements"] if element["kind"] == "flop"}
    if boundary != boundary_chain:
        report.failed("boundary chain", f"{len(boundary_chain - boundary)} flops that no port reaches, "
                      f"{len(boundary - boundary_chain)} port flops elsewhere")

    lengths = [sum(element["kind"] == "flop" for element in chain["elements"]) for chain in chains[:-1]]
    latches = sum(element["kind"] == "lockup" for chain in chains for element in chain["elements"])
    if not all(lengths) or max(lengths) - min(lengths) > CHAIN_SPREAD:
        report.failed("chains", f"chain lengths {lengths}, wanted {CHAINS} within {CHAIN_SPREAD} flops")
    if report.failures == failures:
        report.passed("chains", f"{CHAINS} chains of {min(lengths)} to {max(lengths)} flops, boundary chain of "
                      f"{len(boundary_chain)}, {latches} lockup latches, all {len(scan_flops)} scan flops")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--config", required=True)
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--max-utilization", type=float,
                        help="judge the starting utilization against this ceiling in percent, not the outline's figure")
    parser.add_argument("placed")
    arguments = parser.parse_args()
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")

    try:
        sizes = read_lef_sizes(flow_home)
        lef_pins = read_lef_pins(flow_home)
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
        check_outline(floorplan, sizes, report, arguments.max_utilization)
        check_macros(placed, sizes, report)
        check_pins(placed, report)
        check_routing(settings, report)
        check_chains(placed, lef_pins, report)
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
