#!/usr/bin/env python3
"""Scan capture on the routed netlist"""

import argparse
import concurrent.futures
import os
import random
import re
import sys
import time

sys.path.insert(0, os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "scan_shift"))
import gate_netlist  # noqa: E402
from gate_netlist import say  # noqa: E402

NAME = "capture simulation"
CHAINS = [str(index) for index in range(16)] + ["boundary"]
MODES = ["internal", "external"]
PATTERN_SEED = 0xCA97
PREAMBLE_SEED = 0x9E3A
BROKEN_MACRO = "u_input.u_hist0.u_macro"

# Functional inputs in the order of the testbench's input word, most significant first
INPUT_FIELDS = [("s_byte_tdata", 64), ("s_byte_tkeep", 8), ("s_byte_tlast", 1), ("s_byte_tvalid", 1),
                ("s_cand_data", 128), ("s_cand_valid", 1), ("m_seq_tready", 1), ("apb_paddr", 12),
                ("apb_psel", 1), ("apb_penable", 1), ("apb_pwrite", 1), ("apb_pwdata", 32), ("apb_pstrb", 4)]

# Boundary registers by the port they sample or drive
BOUNDARY = {
    "u_input.byte_data_b": ("s_byte_tdata", "in"),
    "u_input.byte_keep_b": ("s_byte_tkeep", "in"),
    "u_input.byte_last_b": ("s_byte_tlast", "in"),
    "u_input.byte_valid_b": ("s_byte_tvalid", "in"),
    "u_input.cand_data_b": ("s_cand_data", "in"),
    "u_input.cand_valid_b": ("s_cand_valid", "in"),
    "u_trace.ready_seen": ("m_seq_tready", "in"),
    "u_apb.paddr_q": ("apb_paddr", "in"),
    "u_apb.psel_q": ("apb_psel", "in"),
    "u_apb.penable_q": ("apb_penable", "in"),
    "u_apb.pwrite_q": ("apb_pwrite", "in"),
    "u_apb.pwdata_q": ("apb_pwdata", "in"),
    "u_apb.pstrb_q": ("apb_pstrb", "in"),
    "u_input.s_byte_tready_q": ("s_byte_tready", "out"),
    "u_input.s_cand_ready_q": ("s_cand_ready", "out"),
    "u_trace.m_seq_tdata": ("m_seq_tdata", "out"),
    "u_trace.m_seq_tlast": ("m_seq_tlast", "out"),
    "u_trace.m_seq_tvalid_q": ("m_seq_tvalid", "out"),
    "u_apb.apb_prdata": ("apb_prdata", "out"),
    "u_apb.apb_pready_q": ("apb_pready", "out"),
    "u_apb.apb_pslverr": ("apb_pslverr", "out"),
}
PORT_GROUPS = ["s_byte", "s_cand", "m_seq", "apb"]

# Nets recorded at each capture: before the launch edge, before the capture edge and before the pclk edge
STATE_FIELDS = [("launch", "watched"), ("launch", "sites"), ("launch", "flops"), ("launch", "gates"),
                ("capture", "watched"), ("capture", "sites"), ("capture", "flops"), ("capture", "gates"),
                ("pclk", "sites"), ("pclk", "flops")]

# Fault sites and their faults: the data input of the multiplexer in front of a read data flop and an input of
# the lane offset adder, stuck at a value, and the data input of the code count's lowest bit, slow to change.
# The exclusive-or of an adder passes every change on to its flop. The code count takes the code histogram's
# read data, which the launch edge changes through the memory's test bypass.
FAULT_REGISTERS = [("apb_prdata multiplexer", "u_apb.apb_prdata", "data", "stuck"),
                   ("parse datapath", "u_parse.u_lanes.lane_offset", "xor", "stuck"),
                   ("code count", "u_price.code_count_plus", "input", "slow")]


class Failures:
    """Failure messages with the short causes for the closing line."""

    def __init__(self):
        self.messages = []
        self.causes = []

    def add(self, cause, message):
        self.messages.append((cause, message))
        if cause not in self.causes:
            self.causes.append(cause)

    # Show the first few messages of every cause, so that a flood of one cause cannot hide another
    def finish(self):
        for cause in self.causes:
            messages = [message for other, message in self.messages if other == cause]
            for message in messages[:10]:
                say(f"  {message}")
            if len(messages) > 10:
                say(f"  and {len(messages) - 10} more of {cause}")
        if self.messages:
            say(f"{NAME}: FAIL ({', '.join(self.causes)})")
            sys.exit(1)
        say(f"{NAME}: PASS")
        sys.exit(0)


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--simulator", required=True)
    parser.add_argument("--patterns", type=int, default=128)
    parser.add_argument("--preamble", type=int, default=3)
    parser.add_argument("--reset-cycles", type=int, default=640)
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--break-bypass", nargs="?", const=BROKEN_MACRO, metavar="MACRO")
    parser.add_argument("--timeout", type=int, default=600)
    return parser.parse_args()


def register_name(flop):
    """Register and bit of a flop instance: u_apb.paddr_q[3]$_DFF_P_ gives (u_apb.paddr_q, 3)."""
    match = re.match(r"^(.*?)(?:\[(\d+)\])?\$", flop + "$")
    return match.group(1), int(match.group(2) or 0)


def by_register(flops):
    counts = {}
    for flop in flops:
        register = register_name(flop)[0]
        counts[register] = counts.get(register, 0) + 1
    return ", ".join(f"{register} ({count})" for register, count in sorted(counts.items()))


def reference(net):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*(\[\d+\])?", net):
        return "capture_tb.dut." + net
    return "capture_tb.dut.\\" + net.lstrip("\\") + " "


def record(nets):
    if not nets:
        return '    $fwrite(fd, " -");'
    return '    $fwrite(fd, " %b", {' + ", ".join(reference(net) for net in nets) + "});"


def write_hooks(path, watched, gates, sites, flops, faults, slow):
    """The testbench's hook module: planted faults and the nets recorded at each capture."""
    lines = ["// Capture hooks, generated by tests/capture/run.py", "", "module capture_hooks;", ""]
    # Force from an initial block, because the simulator runs many times slower with a force made in a task
    if faults:
        lines += ["  initial begin"] + [f"    force {reference(net)} = 1'b{value};" for net, value in faults]
        lines += ["  end", ""]

    # A slow net keeps its value from before the launch edge until the capture edge has passed
    if slow:
        lines += [f"  logic [{len(slow) - 1}:0] held;", "", "  initial forever begin", "    @(capture_tb.launching);",
                  "    held = {" + ", ".join(reference(net) for net in slow) + "};"]
        lines += [f"    force {reference(net)} = held[{len(slow) - 1 - index}];" for index, net in enumerate(slow)]
        lines += ["    @(capture_tb.captured);"] + [f"    release {reference(net)};" for net in slow]
        lines += ["  end", ""]
    site_nets = [site["net"] for site in sites]
    flop_nets = [net for _, net in flops]
    lines += ["  task automatic record_state(int fd);", record([net for _, net in watched]), record(site_nets),
              record(flop_nets), "  endtask", "",
              "  task automatic record_gates(int fd);", record([net for _, net in gates]), "  endtask", "",
              "  task automatic record_sites(int fd);", record(site_nets), record(flop_nets), "  endtask", "",
              "endmodule", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def classify_boundary(order):
    """Input and output boundary flops as (flop, port, bit), and the flops of no known port."""
    inputs, outputs, unknown = [], [], []
    for entry in order["boundary"]:
        if entry["kind"] != "flop":
            continue
        register, bit = register_name(entry["name"])
        if register not in BOUNDARY:
            unknown.append(entry["name"])
            continue
        port, direction = BOUNDARY[register]
        (inputs if direction == "in" else outputs).append((entry["name"], port, bit))
    return inputs, outputs, unknown


def decode_inputs(word):
    values = {}
    for port, width in reversed(INPUT_FIELDS):
        values[port] = word & ((1 << width) - 1)
        word >>= width
    return values


def find_sites(netlist, order):
    sites = []
    for label, register, rule, fault in FAULT_REGISTERS:
        flops = sorted((name for name in netlist.cells
                        if register_name(name)[0] == register and netlist.kind(name).startswith("SDF")),
                       key=lambda name: register_name(name)[1])
        errors = [f"no scan flops of {register} in the netlist"]
        for flop in flops:
            try:
                if rule == "data":
                    cell, pin, net = netlist.flop_data_input(flop, [other for other in flops if other != flop])
                elif rule == "input":
                    cell, pin, net = flop, "D", netlist.pin(flop, "D")
                else:
                    cell, pin, net = netlist.flop_xor_input(flop)
            except RuntimeError as error:
                errors.append(str(error))
                continue
            clock = next(entry["clock"] for entries in order.values() for entry in entries if entry["name"] == flop)
            sites.append({"label": label, "flop": flop, "cell": cell, "kind": netlist.kind(cell), "pin": pin,
                          "net": net, "clock": clock, "fault": fault})
            break
        else:
            raise RuntimeError(f"no fault site found in front of {register}: {errors[-1]}")
    return sites


def read_response(path, patterns, shift):
    """Unloads as lists of cycles, each a dictionary of chain and character."""
    samples = []
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 2 or len(fields[0]) != 1 or not re.fullmatch(r"[01xzXZ]{16}", fields[1]) \
                    or fields[0] not in "01xzXZ":
                raise RuntimeError(f"unreadable response line in {path}: {line.strip()}")
            samples.append({"boundary": fields[0].lower(),
                            **{str(bit): fields[1][15 - bit].lower() for bit in range(16)}})
    if len(samples) != patterns * shift:
        raise RuntimeError(f"{path}: {len(samples)} samples for {patterns} unloads of {shift} cycles")
    return [samples[pattern * shift:(pattern + 1) * shift] for pattern in range(patterns)]


def read_state(path, patterns, widths):
    """Recorded nets of each capture, a dictionary of strings by the fields of STATE_FIELDS."""
    records = []
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 1 + len(STATE_FIELDS) or fields[0] != str(len(records)):
                raise RuntimeError(f"unreadable state line in {path}: {line[:200].strip()}")
            values = ["" if field == "-" else field.lower() for field in fields[1:]]
            if any(len(value) != widths[kind] or not re.fullmatch(r"[01xz]*", value)
                   for value, (_, kind) in zip(values, STATE_FIELDS)):
                raise RuntimeError(f"unreadable state line in {path}: {line[:200].strip()}")
            records.append(dict(zip(STATE_FIELDS, values)))
    if len(records) != patterns:
        raise RuntimeError(f"{path}: {len(records)} captures recorded for {patterns}")
    return records


class Unload:
    """Where each flop shows in the unload, and the inversions from it to the scan output."""

    def __init__(self, chains, order):
        self.flops = {}
        for name in CHAINS:
            length = chains[name]["flops"]
            parity = int(chains[name]["inverting"])
            entries = [entry for entry in order[name] if entry["kind"] == "flop"]
            if len(entries) != length:
                raise RuntimeError(f"chain {name}: {len(entries)} flops listed, {length} described")
            for index, entry in enumerate(entries):
                # The flop next to the scan output shows first
                self.flops[entry["name"]] = (name, length - 1 - index, parity ^ entry["inversion"])

    def captured(self, unloads):
        """The value each flop captured, a character a pattern."""
        values = {}
        for flop, (chain, cycle, inversion) in self.flops.items():
            bits = [unload[cycle][chain] for unload in unloads]
            values[flop] = "".join(bit if bit not in "01" else str(int(bit) ^ inversion) for bit in bits)
        return values


def differences(first, second, known=False):
    """Flops whose captures differ, anywhere or only where both are known."""
    return sorted(flop for flop in first
                  if any(one != other and (not known or one + other in ("01", "10"))
                         for one, other in zip(first[flop], second[flop])))


def flop_states(run, flops, edge):
    """The state of each scan flop before an edge, a character a pattern, from its recorded QN."""
    states = {}
    for index, (flop, _) in enumerate(flops):
        bits = "".join(values[(edge, "flops")][index] for values in run["state"])
        states[flop] = bits.translate(str.maketrans("01", "10"))
    return states


def changed(before, after):
    """Flops whose known state changed, with the number of changes."""
    counts = {}
    for flop, values in before.items():
        count = sum(1 for one, other in zip(values, after[flop]) if one + other in ("01", "10"))
        if count:
            counts[flop] = count
    return counts


def judge(run, inputs, outputs, pattern_inputs, watched, gates, flops, clocks, failures):
    name = run["name"]
    captured = run["captured"]
    captures = len(run["state"])

    # Unknown bits anywhere in the unload
    unknown = {flop: value for flop, value in captured.items() if re.search(r"[xz]", value)}
    count = sum(len(re.findall(r"[xz]", value)) for value in unknown.values())
    if unknown:
        first = min(unknown, key=lambda flop: re.search(r"[xz]", unknown[flop]).start())
        failures.add("unknown bits", f"{name}: {count} unknown bits in the unload at {len(unknown)} flops, "
                                     f"first {first} in pattern {re.search(r'[xz]', unknown[first]).start()}")
        say(f"{name}: unknown captures at {by_register(unknown)}")

    # Scan flops that the launch edge left unknown, which the unload cannot show
    loaded, launched, taken = (flop_states(run, flops, edge) for edge in ("launch", "capture", "pclk"))
    unknown = [flop for flop, value in launched.items() if re.search(r"[xz]", value)]
    if unknown:
        failures.add("unknown bits", f"{name}: {len(unknown)} scan flops unknown after the launch edge, "
                                     f"{by_register(unknown)}")

    # Recorded clk flops against the unload
    differing = [flop for flop, value in taken.items() if clocks[flop] == "clk" and value != captured[flop]]
    if differing:
        failures.add("records", f"{name}: {len(differing)} clk flops recorded after the capture edge differ from "
                                f"the unload, first {differing[0]}")

    # Transitions launched and captured at speed
    launch_changes = changed(loaded, launched)
    capture_changes = changed(launched, taken)
    say(f"{name}: the launch edge changed {len(launch_changes)} scan flops, "
        f"{sum(launch_changes.values()) / captures:.0f} a pattern; the capture edge changed "
        f"{len(capture_changes)}, {sum(capture_changes.values()) / captures:.0f} a pattern")
    for edge, counts in (("launch", launch_changes), ("capture", capture_changes)):
        if not counts:
            failures.add("no capture at speed", f"{name}: no scan flop changed at the {edge} edge")

    # Non-scan flops, latches and clock gates, which must be known at both edges
    for edge in ("launch", "capture"):
        for kind, label, elements in (("watched", "non-scan flops and latches", watched),
                                      ("gates", "clock gates", gates)):
            unknown = {element: [pattern for pattern, values in enumerate(run["state"])
                                 if values[(edge, kind)][index] not in "01"]
                       for index, (element, _) in enumerate(elements)}
            unknown = {element: hits for element, hits in unknown.items() if hits}
            if unknown:
                first = min(unknown, key=lambda element: unknown[element][0])
                failures.add("unknown state", f"{name}: {len(unknown)} {label} unknown at the {edge} edge, "
                                              f"{by_register(unknown)}, first {first} in pattern {unknown[first][0]}")
    moved = [element for index, (element, _) in enumerate(watched)
             if any(values[("launch", "watched")][index] != values[("capture", "watched")][index]
                    for values in run["state"])]
    opened = [(gate, sum(values[(edge, "gates")][index] == "1"
                         for values in run["state"] for edge in ("launch", "capture")))
              for index, (gate, _) in enumerate(gates)]
    say(f"{name}: {len(moved)} of {len(watched)} non-scan flops and latches change between the edges"
        + (f" ({by_register(moved)})" if moved else "") + "; clock gates open at "
        + ", ".join(f"{gate} {count}" for gate, count in opened) + f" of {2 * captures} edges")

    # Boundary flops against the constant 1 or the value driven on their port
    rules = []
    if run["mode"] == "internal":
        rules += [("input", "1", flop, None, bit) for flop, _, bit in inputs]
    else:
        rules += [("input", "their ports", flop, port, bit) for flop, port, bit in inputs]
        # The APB output flops capture from the registers in external test too.
        rules += [("output", "1", flop, None, bit) for flop, port, bit in outputs if not port.startswith("apb_")]
    ports = [decode_inputs(word) for word in pattern_inputs]
    wrong = {}
    for direction, value, flop, port, bit in rules:
        expected = "".join(str(values[port] >> bit & 1) if port else "1" for values in ports)
        if captured[flop] != expected:
            wrong.setdefault((direction, value), []).append(flop)
    for (direction, value), flops in wrong.items():
        failures.add("boundary values", f"{name}: {direction} boundary flops do not capture {value}: "
                                        f"{by_register(flops)}")
    say(f"{name}: {count} unknown bits, {len(rules)} boundary flops checked in {len(ports)} patterns, "
        f"{sum(len(flops) for flops in wrong.values())} wrong")


def main():
    arguments = parse_arguments()
    start = time.time()
    failures = Failures()
    work = os.path.abspath(arguments.work)
    gate_netlist.clean(work)
    os.makedirs(work)

    # Read the chains and the netlist
    chains, order = gate_netlist.read_chains(arguments.chains)
    missing = [name for name in CHAINS if name not in chains or name not in order]
    if missing:
        raise RuntimeError(f"chain description {arguments.chains} lacks chains {', '.join(missing)}")
    shift = max(chains[name]["flops"] for name in CHAINS)
    unload = Unload(chains, order)
    if not os.path.isfile(arguments.netlist):
        raise RuntimeError(f"netlist {arguments.netlist} not found")
    with open(arguments.netlist) as handle:
        netlist = gate_netlist.Netlist(handle.read())
    scan_flops = {name for name in netlist.cells if netlist.kind(name).startswith("SDFH")}
    say(f"netlist: {len(netlist.cells)} cells, {len(scan_flops)} scan flops; chains: {len(unload.flops)} flops, "
        f"{shift} shift cycles a load")
    if scan_flops != set(unload.flops):
        raise RuntimeError(f"netlist has {len(scan_flops)} scan flops, the chains describe {len(unload.flops)}, "
                           f"{len(set(unload.flops) - scan_flops)} of them missing")

    # Sort the boundary flops by port
    inputs, outputs, strangers = classify_boundary(order)
    if strangers:
        raise RuntimeError(f"boundary flops of no known port: {by_register(strangers)}")
    for direction, flops in (("input", inputs), ("output", outputs)):
        groups = [f"{group} {sum(1 for _, port, _ in flops if port.startswith(group + '_'))}" for group in PORT_GROUPS]
        say(f"{direction} boundary flops: {', '.join(groups)}, {len(flops)} in all")

    # Find the non-scan state and the fault sites
    watched = sorted((name, netlist.pin(name, "QN" if "QN" in netlist.cells[name][1] else "Q"))
                     for name in netlist.cells if netlist.kind(name).startswith(("DFF", "DLL", "DHL")))
    gates = sorted((name, netlist.pin(name, "GCLK")) for name in netlist.cells if netlist.kind(name).startswith("ICG"))
    say(f"recording {len(watched)} non-scan flops and latches and {len(gates)} clock gates at each capture")
    sites = find_sites(netlist, order)
    for site in sites:
        say(f"fault site, {site['label']}: net {site['net']} at pin {site['pin']} of {site['cell']} "
            f"({site['kind']}) in front of {site['flop']}")
    flop_outputs = sorted((name, netlist.pin(name, "QN")) for name in scan_flops)
    clocks = {entry["name"]: entry["clock"] for entries in order.values() for entry in entries
              if entry["kind"] == "flop"}

    # Write the netlist copy without physical cells, damaged on request
    def edit(text):
        text = gate_netlist.drop_unconnected(text)
        return gate_netlist.break_bypass(text, arguments.break_bypass) if arguments.break_bypass else text

    sources = gate_netlist.prepare(arguments.netlist, work, edit=edit)
    testbench = os.path.join(os.path.dirname(os.path.abspath(__file__)), "capture_tb.sv")

    # Draw the loads, the unload's shift-in bits and the functional inputs, the preamble's ahead
    generator = random.Random(PATTERN_SEED)
    pattern_words = [generator.getrandbits(17) for _ in range((arguments.patterns + 1) * shift)]
    pattern_inputs = [generator.getrandbits(255) for _ in range(arguments.patterns)]
    generator = random.Random(PREAMBLE_SEED)
    preamble_words = [generator.getrandbits(17) for _ in range(arguments.preamble * shift)]
    preamble_inputs = [generator.getrandbits(255) for _ in range(arguments.preamble)]
    for suffix, words, values in (("", pattern_words, pattern_inputs),
                                  ("_preamble", preamble_words + pattern_words, preamble_inputs + pattern_inputs)):
        with open(os.path.join(work, f"scan{suffix}.hex"), "w") as handle:
            handle.writelines(f"{word:05x}\n" for word in words)
        with open(os.path.join(work, f"inputs{suffix}.hex"), "w") as handle:
            handle.writelines(f"{word:064x}\n" for word in values)
    widths = {"watched": len(watched), "sites": len(sites), "flops": len(flop_outputs), "gates": len(gates)}

    def simulate(run):
        folder = os.path.join(work, re.sub(r"\W+", "_", run["name"]).strip("_"))
        os.makedirs(folder)
        hooks = os.path.join(folder, "capture_hooks.sv")
        write_hooks(hooks, watched, gates, sites, flop_outputs, run.get("faults", []), run.get("slow", []))
        suffix = "_preamble" if run.get("preamble") else ""
        plusargs = [f"+scan={os.path.join(work, 'scan' + suffix + '.hex')}",
                    f"+inputs={os.path.join(work, 'inputs' + suffix + '.hex')}",
                    f"+response={os.path.join(folder, 'response.txt')}", f"+state={os.path.join(folder, 'state.txt')}",
                    f"+shift={shift}", f"+patterns={arguments.patterns}", f"+preamble={run.get('preamble', 0)}",
                    f"+reset_cycles={arguments.reset_cycles}"]
        if run["mode"] == "external":
            plusargs.append("+extest")
        if run.get("fill"):
            plusargs.append(f"+macro_fill={run['fill']}")
        status, _ = gate_netlist.simulate(arguments.simulator, "capture_tb", sources + [hooks, testbench], plusargs,
                                          os.path.join(folder, "simulation.log"), arguments.timeout, run["name"])
        if status != 0:
            raise RuntimeError(f"simulator exit status {status}")
        run["captured"] = unload.captured(read_response(os.path.join(folder, "response.txt"),
                                                        arguments.patterns, shift))
        run["state"] = read_state(os.path.join(folder, "state.txt"), arguments.patterns, widths)

    def simulate_all(batch):
        with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
            for run, future in [(run, pool.submit(simulate, run)) for run in batch]:
                try:
                    future.result()
                except (RuntimeError, OSError) as error:
                    failures.add("simulation", f"{run['name']}: {error}")

    # Simulate the scenarios of both modes
    runs = []
    for mode in MODES:
        runs += [{"name": f"{mode}, macros unknown", "mode": mode},
                 {"name": f"{mode}, macro fill 1", "mode": mode, "fill": 1},
                 {"name": f"{mode}, macro fill 2", "mode": mode, "fill": 2},
                 {"name": f"{mode}, random start", "mode": mode, "preamble": arguments.preamble}]
    say(f"{len(runs)} scenarios of {arguments.patterns} patterns, reset held {arguments.reset_cycles} cycles, "
        f"up to {arguments.jobs} at once")
    simulate_all(runs)
    if failures.messages:
        failures.finish()

    # Judge each scenario, then compare the scenarios of a mode
    for run in runs:
        judge(run, inputs, outputs, pattern_inputs, watched, gates, flop_outputs, clocks, failures)
    for mode in MODES:
        unknown, first, second, random_start = [run for run in runs if run["mode"] == mode]
        for one, other, cause in ((unknown, first, "macro contents"), (unknown, second, "macro contents"),
                                  (first, second, "macro contents"), (unknown, random_start, "starting state")):
            differing = differences(one["captured"], other["captured"])
            if not differing:
                say(f"{other['name']}: unload identical to {one['name']}")
                continue
            known = differences(one["captured"], other["captured"], known=True)
            flop = (known or differing)[0]
            pattern = next(index for index, (bit, other_bit)
                           in enumerate(zip(one["captured"][flop], other["captured"][flop]))
                           if bit != other_bit and (not known or bit + other_bit in ("01", "10")))
            first = (f"first {flop} in pattern {pattern} "
                     f"({one['captured'][flop][pattern]} against {other['captured'][flop][pattern]})")
            if known:
                failures.add(cause, f"{other['name']}: unload depends on the {cause}, differs from {one['name']} "
                                    f"at {len(known)} flops, {first}")
            else:
                failures.add("unknown bits", f"{other['name']}: unload differs from {one['name']} only where one "
                                             f"of them is unknown, at {len(differing)} flops, {first}")

    # Plant each stuck-at fault at the value its net has less often at its capture edge in the good internal test,
    # and hold each slow net at its value from before the launch edge until the capture edge has passed
    good = runs[0]
    faults = []
    for index, site in enumerate(sites):
        edge = "capture" if site["clock"] == "clk" else "pclk"
        seen = "".join(values[(edge, "sites")][index] for values in good["state"])
        if site["fault"] == "stuck":
            value = 0 if seen.count("1") > seen.count("0") else 1
            faults.append({"name": f"internal, stuck-at-{value} on {site['net']}", "mode": "internal",
                           "faults": [(site["net"], value)], "site": site,
                           "unseen": f"the net was 1 at {seen.count('1')} of {arguments.patterns} captures"})
            continue
        if site["clock"] != "clk":
            raise RuntimeError(f"slow site {site['net']} ({site['label']}) is captured on {site['clock']}, "
                               f"not at speed")
        before = "".join(values[("launch", "sites")][index] for values in good["state"])
        transitions = sum(1 for one, other in zip(before, seen) if one + other in ("01", "10"))
        say(f"{site['label']}: net {site['net']} changes between the edges in {transitions} of "
            f"{arguments.patterns} patterns")
        faults.append({"name": f"internal, slow transition on {site['net']}", "mode": "internal",
                       "slow": [site["net"]], "site": site,
                       "unseen": f"the net changed between the edges in {transitions} of {arguments.patterns} "
                                 f"patterns"})
    simulate_all(faults)
    for fault in faults:
        if "captured" not in fault:
            continue
        site = fault["site"]
        differing = differences(good["captured"], fault["captured"], known=True)
        patterns = {index for flop in differing
                    for index, pair in enumerate(zip(good["captured"][flop], fault["captured"][flop]))
                    if "".join(pair) in ("01", "10")}
        if differing:
            say(f"{fault['name']} ({site['label']}, pin {site['pin']} of {site['cell']}): unload changed at "
                f"{len(differing)} flops in {len(patterns)} of {arguments.patterns} patterns, first {differing[0]}")
        else:
            failures.add("fault unseen", f"{fault['name']} ({site['label']}): unload unchanged, {fault['unseen']}")

    say(f"run time {time.time() - start:.0f} s")
    failures.finish()


if __name__ == "__main__":
    try:
        main()
    except (RuntimeError, OSError) as error:
        say(f"  {error}")
        say(f"{NAME}: FAIL (error)")
        sys.exit(1)
