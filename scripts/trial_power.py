#!/usr/bin/env python3
"""Power of a layout by register group"""

import argparse
import collections
import json
import os
import re
import shlex
import shutil
import subprocess
import sys
import time

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(REPOSITORY, "tests", "scan_shift"))

import gate_netlist  # noqa: E402
from gate_netlist import say  # noqa: E402

STEPS = ["export", "simulate", "power", "table"]
REGISTER_CELLS = ("DFF", "SDF", "DHL", "DLL")
CLOCK_GATE_CELLS = ("ICG",)
MACRO_CELLS = ("fakeram", "fakeregfile")
SYNTHESIS_SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")
TRAILING_INDEX = re.compile(r"(\[\d+\])+$")
CATEGORIES = ["registers", "clock gates", "clock tree", "other logic", "macros"]
SAIF_ORIGINS = {"saif"}


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True, help="design description with the bench")
    parser.add_argument("--odb", required=True, help="layout database with the clock tree")
    parser.add_argument("--sdc", required=True, help="functional constraints")
    parser.add_argument("--config", default=os.path.join(REPOSITORY, "flow", "config.mk"))
    parser.add_argument("--parasitics", default=os.path.join(REPOSITORY, "flow", "parasitics.tcl"))
    parser.add_argument("--router", required=True, help="command that reads the layout database")
    parser.add_argument("--verilate", required=True, help="simulator command that takes Verilator's options")
    parser.add_argument("--sta", default="openroad")
    parser.add_argument("--work", required=True)
    parser.add_argument("--table", help="copy of the group table")
    parser.add_argument("--case", default="workload")
    parser.add_argument("--period", type=float, help="clk period in ns, the design's by default")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--min-annotated", type=float, default=0.98)
    parser.add_argument("--from-step", choices=STEPS, default=STEPS[0])
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=4 * 3600)
    return parser.parse_args()


def run(command, log, cwd=None, env=None, timeout=3600):
    say(f"running {' '.join(command[:3])} ... (log {log})")
    start = time.time()
    with open(log, "w") as handle:
        try:
            status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=cwd,
                                    env=env, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            raise RuntimeError(f"{command[0]} stopped after {timeout} s, see {log}")
        except OSError as error:
            raise RuntimeError(f"{command[0]} did not start: {error}")
    seconds = time.time() - start
    if status != 0:
        with open(log) as handle:
            tail = handle.read().splitlines()[-15:]
        raise RuntimeError(f"{command[0]} ended with status {status} after {seconds:.0f} s:\n  "
                           + "\n  ".join(tail))
    say(f"  done in {seconds:.0f} s")
    return seconds


def read_make_settings(path, names):
    """Values of the named settings of a make include, with continuation lines joined."""
    with open(path) as handle:
        text = re.sub(r"\\\n", " ", handle.read())
    settings = {}
    for line in text.splitlines():
        match = re.match(r"^\s*(?:override\s+)?(?:export\s+)?([A-Z0-9_]+)\s*[:?+]?=\s*(.*?)\s*$", line)
        if match and match.group(1) in names:
            settings[match.group(1)] = match.group(2).split()
    missing = [name for name in names if name not in settings]
    if missing:
        raise RuntimeError(f"{path} does not set {', '.join(missing)}")
    return settings


def platform_files(config):
    """LEF and typical Liberty files of the cells and macros."""
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    platform = os.path.join(flow_home, "platforms", "asap7")
    settings = read_make_settings(config, ["ASAP7_USE_VT", "ADDITIONAL_LEFS", "ADDITIONAL_LIBS"])

    def expand(paths):
        return [path.replace("$(PLATFORM_DIR)", platform) for path in paths]

    tags = {"RVT": "R", "LVT": "L", "SLVT": "SL"}
    lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
    lefs += [os.path.join(platform, "lef", f"asap7sc7p5t_28_{tags[vt]}_1x_220121a.lef")
             for vt in settings["ASAP7_USE_VT"]]
    lefs += expand(settings["ADDITIONAL_LEFS"])
    library = os.path.join(platform, "lib", "NLDM")
    libs = []
    for vt in settings["ASAP7_USE_VT"]:
        libs += sorted(os.path.join(library, name) for name in os.listdir(library)
                       if re.match(rf"asap7sc7p5t_(AO|INVBUF|OA|SEQ|SIMPLE)_{vt}_TT_nldm_\d+\.lib", name))
    macro_libs = expand(settings["ADDITIONAL_LIBS"])
    missing = [path for path in lefs + libs + macro_libs if not os.path.isfile(path)]
    if missing:
        raise RuntimeError(f"missing platform files: {', '.join(missing)}")
    if len(libs) != 5 * len(settings["ASAP7_USE_VT"]):
        raise RuntimeError(f"expected 5 typical cell libraries per threshold voltage, found {len(libs)}")
    return platform, lefs, libs, macro_libs


# Export

def export(arguments, work):
    if not os.path.isfile(arguments.odb):
        raise RuntimeError(f"layout database {arguments.odb} not found")
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    router = shlex.split(arguments.router)
    environment = dict(os.environ, ODB_FILE=os.path.abspath(arguments.odb),
                       DEF_FILE=os.path.join(work, "layout.def"), NETLIST_FILE=os.path.join(work, "layout.v"))
    seconds = run(router + ["-exit", "-no_init", "-threads", str(arguments.jobs),
                            os.path.join(flow_home, "scripts", "write_def.tcl")],
                  os.path.join(work, "export_def.log"), env=environment)
    seconds += run(router + ["-exit", "-no_init", "-threads", str(arguments.jobs),
                             os.path.join(REPOSITORY, "flow", "write_netlist.tcl")],
                   os.path.join(work, "export_netlist.log"), env=environment)
    for name in ("layout.def", "layout.v"):
        if not os.path.isfile(os.path.join(work, name)):
            raise RuntimeError(f"the export wrote no {name}")
    return seconds


# Gate-level simulation

DUMP_MODULE = """// Activity of the design under test
module trial_power_dump;
  string path;
  initial begin
    if (!$value$plusargs("saif=%s", path))
      path = "activity.saif";
    $dumpfile(path);
    $dumpvars(0, {top}.dut);
  end
endmodule

bind {top} trial_power_dump u_trial_power_dump();
"""


def bench_sources(design):
    """Bench files of the design, without the cell and macro models that the netlist set-up supplies."""
    bench = design["bench"]
    files = [os.path.join(REPOSITORY, path) for path in bench["files"]
             if "/macros/" not in path and os.path.basename(path) != "lzp_fault_pkg.sv"]
    includes = [os.path.join(REPOSITORY, path) for path in bench.get("inc", [])]
    data = [os.path.join(REPOSITORY, path) for path in bench.get("data", [])]
    return bench["top"], files, includes, data


def traced_copy(path, directory, switch):
    """Copy of a source that turns tracing on or off for its modules."""
    copy = os.path.join(directory, "traced_" + os.path.basename(path) if switch == "on"
                        else "untraced_" + os.path.basename(path))
    with open(path) as source, open(copy, "w") as target:
        target.write(f"/* verilator tracing_{switch} */\n")
        target.write(source.read())
    return copy


def simulate(arguments, design, work, period):
    simulation = os.path.join(work, "simulation")
    gate_netlist.clean(simulation)
    os.makedirs(simulation)

    # Prepare the netlist and models
    sources = gate_netlist.prepare(os.path.join(work, "layout.v"), simulation)
    netlist_copy = sources[-1]
    with open(netlist_copy) as handle:
        text = gate_netlist.drop_unconnected(handle.read())
    with open(netlist_copy, "w") as handle:
        handle.write(text)
    top, files, includes, data = bench_sources(design)
    dump = os.path.join(simulation, "trial_power_dump.sv")
    with open(dump, "w") as handle:
        handle.write(DUMP_MODULE.replace("{top}", top))

    # Trace the nets of the netlist alone. Tracing every wire inside the cell models makes the run many times
    # slower, and a net's activity holds for every pin on it.
    models = [traced_copy(path, simulation, "off") for path in sources[:-1]]
    netlist_traced = traced_copy(netlist_copy, simulation, "on")

    # Place the case data where the bench looks for it
    for path in data:
        if not os.path.isdir(path):
            raise RuntimeError(f"bench data {path} not found")
        relative = path[path.rindex("tests/"):] if "tests/" in path else os.path.basename(path)
        link = os.path.join(simulation, relative)
        os.makedirs(os.path.dirname(link), exist_ok=True)
        os.symlink(path, link)

    # Build
    build = os.path.join(simulation, "obj")
    command = shlex.split(arguments.verilate) + [
        "--binary", "--timing", "--trace-saif", "--trace-underscore", "--timescale", "1ns/1ps",
        "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD",
        "-Wno-ZERODLY", "--x-initial", "unique", "--x-assign", "unique",
        "--build-jobs", str(arguments.jobs), "-j", str(arguments.jobs),
        "--Mdir", build, "-o", "bench", "--top-module", top]
    command += [f"-I{path}" for path in includes] + files + models + [netlist_traced, dump]
    build_seconds = run(command, os.path.join(simulation, "build.log"), cwd=simulation, timeout=arguments.timeout)

    # Run the case, with its output line by line for progress
    saif = os.path.join(simulation, "activity.saif")
    plusargs = [f"+test={arguments.case}", f"+period_ns={period}", "+verilator+rand+reset+2",
                f"+verilator+seed+{arguments.seed}", f"+saif={saif}"]
    log = os.path.join(simulation, "run.log")
    line_buffered = ["stdbuf", "-oL"] if shutil.which("stdbuf") else []
    run_seconds = run(line_buffered + [os.path.join(build, "bench")] + plusargs, log, cwd=simulation,
                      timeout=arguments.timeout)
    with open(log) as handle:
        lines = handle.read().splitlines()
    if "BENCH PASS" not in lines or any("BENCH FAIL" in line for line in lines):
        raise RuntimeError(f"the bench did not pass on the netlist, see {log}")
    figures = {fields[1]: fields[2] for fields in (line.split() for line in lines)
               if len(fields) == 3 and fields[0] == "FIGURE"}
    if not os.path.isfile(saif) or os.path.getsize(saif) == 0:
        raise RuntimeError(f"the simulation wrote no activity to {saif}")
    say(f"bench passed: {', '.join(f'{name} {value}' for name, value in figures.items())}")
    return build_seconds, run_seconds, figures


# Activity of each pin

SAIF_TOKEN = re.compile(r"[()]|(?:\\.|[^\s()\\])+")


def read_saif(path, scope):
    """Durations of the nets in one scope of a SAIF file: header, {net: {state: time}}."""
    with open(path) as handle:
        text = handle.read()
    tokens = SAIF_TOKEN.findall(text)
    header = {}
    nets = {}
    stack = []
    path_names = []
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == "(":
            keyword = tokens[position + 1]
            if keyword in ("TIMESCALE", "DURATION", "DIVIDER") and not path_names:
                header[keyword] = tokens[position + 2]
            if keyword == "INSTANCE":
                path_names.append(tokens[position + 2].replace("\\", ""))
                stack.append("INSTANCE")
                position += 3
                continue
            if keyword == "NET" and path_names == scope:
                position += 2
                while tokens[position] == "(":
                    name = tokens[position + 1].replace("\\", "")
                    position += 2
                    durations = {}
                    while tokens[position] == "(":
                        durations[tokens[position + 1]] = int(tokens[position + 2])
                        position += 4
                    nets[name] = durations
                    position += 1
                position += 1
                continue
            stack.append(keyword)
            position += 1
            continue
        if token == ")":
            if stack and stack.pop() == "INSTANCE":
                path_names.pop()
        position += 1
    if not nets:
        raise RuntimeError(f"{path} holds no nets in scope {'/'.join(scope)}")
    return header, nets


def plain_net(name):
    return name.strip().lstrip("\\").strip()


def write_pin_saif(netlist, header, nets, scope, path):
    """A SAIF file that gives each cell pin the activity of its net, for the timer to read by instance."""
    found = missing = 0

    def entry(pin, net):
        nonlocal found, missing
        durations = nets.get(plain_net(net))
        if durations is None:
            missing += 1
            return None
        found += 1
        values = " ".join(f"({state} {durations[state]})" for state in ("T0", "T1", "TX", "TC") if state in durations)
        return f"({pin} {values})"

    lines = ["(SAIFILE", '(SAIFVERSION "2.0")', '(DIRECTION "backward")', "(DIVIDER / )",
             f"(TIMESCALE {header.get('TIMESCALE', '1ps')})", f"(DURATION {header['DURATION']})"]
    lines += [f"(INSTANCE {name}" for name in scope]
    for name, (_, pins) in netlist.cells.items():
        entries = []
        for pin, connected in pins.items():
            width = len(connected)
            for bit, net in enumerate(connected):
                if not plain_net(net) or plain_net(net).startswith(("1'b", "1'h")):
                    continue
                pin_name = pin if width == 1 else f"{pin}\\[{width - 1 - bit}\\]"
                line = entry(pin_name, net)
                if line:
                    entries.append(line)
        if entries:
            lines += [f"(INSTANCE {name}", "(NET"] + entries + ["))"]
    lines += [")" for _ in scope] + [")"]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return found, missing


# Power at the typical corner

def power(arguments, design, work):
    platform, lefs, libs, macro_libs = platform_files(arguments.config)
    power_dir = os.path.join(work, "power")
    os.makedirs(power_dir, exist_ok=True)

    # Copy the macro views with their clock-to-output arcs made combinational
    # The activity propagation does not cross a clock-to-output arc, so a macro's read data and its loads would
    # keep no activity. The copies change only the arc type, not the power tables.
    copies = os.path.join(power_dir, "macros")
    os.makedirs(copies, exist_ok=True)
    for path in macro_libs:
        with open(path) as handle:
            text = handle.read()
        libs.append(os.path.join(copies, os.path.basename(path)))
        with open(libs[-1], "w") as handle:
            handle.write(text.replace("timing_type : rising_edge", "timing_type : combinational"))

    # Give every pin the activity of its net
    scope = [design["bench"]["top"], "dut"]
    header, nets = read_saif(os.path.join(work, "simulation", "activity.saif"), scope)
    with open(os.path.join(work, "layout.v")) as handle:
        netlist = gate_netlist.Netlist(handle.read())
    pin_saif = os.path.join(power_dir, "pins.saif")
    found, missing = write_pin_saif(netlist, header, nets, scope, pin_saif)
    say(f"activity of {len(nets)} simulated nets given to {found} pins, {missing} pins on nets that were not simulated")
    environment = dict(os.environ, PLATFORM_DIR=platform, LEF_FILES=" ".join(lefs), LIB_FILES=" ".join(libs),
                       DEF_FILE=os.path.join(work, "layout.def"), SDC_FILE=os.path.abspath(arguments.sdc),
                       SAIF_FILE=pin_saif, SAIF_SCOPE="/".join(scope),
                       PARASITICS_FILE=os.path.abspath(arguments.parasitics), POWER_DIR=power_dir)
    return run(shlex.split(arguments.sta) + ["-no_splash", "-threads", str(arguments.jobs), "-exit",
                                              os.path.join(REPOSITORY, "scripts", "trial_power.tcl")],
               os.path.join(power_dir, "power.log"), cwd=REPOSITORY, env=environment, timeout=arguments.timeout)


# Register groups and the clock tree

def register_group(name):
    if name.startswith("spare_"):
        return "spare flops"
    if name.startswith("scan_") and "_lockup_" in name:
        return "scan lockup latches"
    return TRAILING_INDEX.sub("", SYNTHESIS_SUFFIX.sub("", name))


def category(kind):
    if kind.startswith(MACRO_CELLS):
        return "macros"
    if kind.startswith(CLOCK_GATE_CELLS):
        return "clock gates"
    if kind.startswith(REGISTER_CELLS):
        return "registers"
    return "other logic"


def clock_tree(netlist, roots):
    """Buffers and inverters of the clock trees, each with its root and its loads."""
    tree = {}
    root_of = {}
    gates = set()
    pending = [(root, None, root) for root in roots]
    seen = set()
    while pending:
        net, driver, root = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for cell, pin in netlist.loads.get(net, []):
            kind = netlist.kind(cell)
            if driver:
                tree[driver].append((cell, pin))
            if netlist.passes(cell) is not None:
                tree.setdefault(cell, [])
                root_of[cell] = root
                pending.append((netlist.pin(cell, "Y"), cell, root))
            elif kind.startswith(CLOCK_GATE_CELLS) and pin == "CLK":
                gates.add(cell)
                pending.append((netlist.pin(cell, "GCLK"), None, root))
    return tree, root_of, gates


def sink_share(netlist, cell, pin, tree, gates, groups):
    if cell in tree:
        return "upper tree"
    if cell in gates:
        return "clock gates"
    kind = netlist.kind(cell)
    if kind.startswith(MACRO_CELLS):
        return "macros"
    if kind.startswith(REGISTER_CELLS) and pin == "CLK":
        return groups[cell]
    return "other loads"


def read_table(path):
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        return [dict(zip(header, line.rstrip("\n").split("\t"))) for line in handle]


def table(arguments, design, work):
    power_dir = os.path.join(work, "power")
    with open(os.path.join(work, "layout.v")) as handle:
        netlist = gate_netlist.Netlist(handle.read())
    instances = read_table(os.path.join(power_dir, "instances.tsv"))
    pins = read_table(os.path.join(power_dir, "pins.tsv"))
    failures = []

    # Match the power table to the netlist
    powers = {}
    for row in instances:
        powers[row["instance"]] = (float(row["internal"]), float(row["switching"]), float(row["leakage"]))
    logic = [name for name in netlist.cells if netlist.cells[name][1]]
    missing = [name for name in logic if name not in powers]
    if missing:
        failures.append(f"{len(missing)} connected cells of the netlist have no power, first {missing[0]}")

    # Group the registers and find the trees
    groups = {name: register_group(name) for name in netlist.cells
              if netlist.kind(name).startswith(REGISTER_CELLS)}
    roots = [clock["port"] for clock in design["clocks"]]
    tree, root_of, gates = clock_tree(netlist, roots)
    say(f"clock trees from {', '.join(roots)}: {len(tree)} buffers and inverters, {len(gates)} clock gates")

    # Check the annotation
    tree_pins = set()
    for cell in tree:
        tree_pins.update(f"{cell}/{pin}" for pin in netlist.cells[cell][1])
    counted = annotated = 0
    origins = collections.Counter()
    unannotated = []
    clock_unannotated = []
    clock_density = collections.defaultdict(list)
    for row in pins:
        if row["net"] == "-":
            continue
        counted += 1
        origins[row["origin"]] += 1
        if row["origin"] in SAIF_ORIGINS:
            annotated += 1
        else:
            unannotated.append(row["pin"])
        if row["pin"] in tree_pins:
            if row["origin"] not in SAIF_ORIGINS:
                clock_unannotated.append(row["pin"])
            elif row["direction"] == "output":
                clock_density[root_of[row["pin"].rsplit("/", 1)[0]]].append(float(row["density"]))
    share = annotated / counted if counted else 0.0
    say(f"annotated pins: {annotated} of {counted} connected pins ({100 * share:.2f}%), origins "
        + ", ".join(f"{origin} {count}" for origin, count in origins.most_common()))
    with open(os.path.join(power_dir, "unannotated.txt"), "w") as handle:
        handle.write("".join(f"{pin}\n" for pin in unannotated))
    if share < arguments.min_annotated:
        failures.append(f"only {100 * share:.2f}% of the pins carry simulated activity, "
                        f"below {100 * arguments.min_annotated:.0f}%")
    if clock_unannotated:
        failures.append(f"{len(clock_unannotated)} clock tree pins without simulated activity, "
                        f"first {clock_unannotated[0]}")
    for clock, densities in sorted(clock_density.items()):
        say(f"clock tree from {clock}: {len(densities)} outputs, "
            f"{min(densities) / 1e6:.1f} to {max(densities) / 1e6:.1f} toggles per us")

    # Sum by category and by register group
    totals = {name: [0.0, 0.0, 0.0] for name in CATEGORIES}
    by_group = collections.defaultdict(lambda: {"registers": 0, "register": [0.0, 0.0, 0.0], "tree": 0.0})
    for name, values in powers.items():
        if name not in netlist.cells:
            kind = next(row["cell"] for row in instances if row["instance"] == name)
            part = category(kind)
        elif name in tree:
            part = "clock tree"
        else:
            part = category(netlist.kind(name))
        totals[part] = [total + value for total, value in zip(totals[part], values)]
        if name in groups:
            entry = by_group[groups[name]]
            entry["registers"] += 1
            entry["register"] = [total + value for total, value in zip(entry["register"], values)]

    # Share each leaf buffer among the loads on its net
    tree_share = collections.Counter()
    for cell, loads in tree.items():
        if not loads or all(load in tree for load, _ in loads):
            tree_share["upper tree"] += sum(powers.get(cell, (0.0,)))
            continue
        cell_power = sum(powers.get(cell, (0.0,)))
        for load, pin in loads:
            tree_share[sink_share(netlist, load, pin, tree, gates, groups)] += cell_power / len(loads)
    for group, value in tree_share.items():
        if group in by_group:
            by_group[group]["tree"] += value

    # Write the table
    rows = sorted(((group, entry["registers"], sum(entry["register"]), entry["tree"])
                   for group, entry in by_group.items()), key=lambda row: -(row[2] + row[3]))
    table_path = os.path.join(work, "registers.tsv")
    with open(table_path, "w") as handle:
        handle.write("group\tregisters\tregister mW\tclock-tree mW\ttotal mW\n")
        for group, count, register, share_of_tree in rows:
            handle.write(f"{group}\t{count}\t{register * 1e3:.4f}\t{share_of_tree * 1e3:.4f}\t"
                         f"{(register + share_of_tree) * 1e3:.4f}\n")
    with open(os.path.join(work, "registers_detail.tsv"), "w") as handle:
        handle.write("group\tregisters\tinternal mW\tswitching mW\tleakage mW\tclock-tree mW\n")
        for group, count, _, share_of_tree in rows:
            internal, switching, leakage = by_group[group]["register"]
            handle.write(f"{group}\t{count}\t{internal * 1e3:.4f}\t{switching * 1e3:.4f}\t{leakage * 1e3:.5f}\t"
                         f"{share_of_tree * 1e3:.4f}\n")
    if arguments.table:
        os.makedirs(os.path.dirname(os.path.abspath(arguments.table)), exist_ok=True)
        with open(table_path) as source, open(arguments.table, "w") as target:
            target.write(source.read())

    summary = {
        "annotated_pins": annotated, "connected_pins": counted, "annotated_share": share,
        "origins": dict(origins),
        "tree_cells": len(tree), "clock_gates": sorted(gates),
        "totals_mw": {name: {"internal": values[0] * 1e3, "switching": values[1] * 1e3,
                             "leakage": values[2] * 1e3, "total": sum(values) * 1e3}
                      for name, values in totals.items()},
        "total_mw": sum(sum(values) for values in totals.values()) * 1e3,
        "tree_share_mw": {name: value * 1e3 for name, value in tree_share.items() if name not in by_group},
        "tree_share_groups_mw": sum(value for name, value in tree_share.items() if name in by_group) * 1e3,
        "groups": len(rows), "registers": sum(row[1] for row in rows),
    }

    # Report the totals
    say("power by category at the typical corner (mW): internal, switching, leakage, total")
    for name in CATEGORIES:
        values = summary["totals_mw"][name]
        say(f"  {name:12s} {values['internal']:9.3f} {values['switching']:9.3f} {values['leakage']:9.4f} "
            f"{values['total']:9.3f}")
    say(f"  {'total':12s} {summary['total_mw']:39.3f}")
    say("clock tree by load (mW): groups {:.3f}, ".format(summary["tree_share_groups_mw"])
        + ", ".join(f"{name} {value:.3f}" for name, value in sorted(summary["tree_share_mw"].items())))
    say(f"{len(rows)} register groups, {summary['registers']} registers, table {table_path}")
    return summary, failures


def main():
    arguments = parse_arguments()
    work = os.path.abspath(arguments.work)
    os.makedirs(work, exist_ok=True)
    design = json.load(open(arguments.design))
    period = arguments.period or next(clock["period_ns"] for clock in design["clocks"] if clock["port"] == "clk")
    first = STEPS.index(arguments.from_step)
    times_path = os.path.join(work, "times.json")
    times = json.load(open(times_path)) if first > 0 and os.path.isfile(times_path) else {}

    def record(**values):
        times.update(values)
        with open(times_path, "w") as handle:
            json.dump(times, handle, indent=1)

    try:
        if first <= 0:
            record(export_s=export(arguments, work))
        if first <= 1:
            build_seconds, run_seconds, figures = simulate(arguments, design, work, period)
            record(build_s=build_seconds, run_s=run_seconds, figures=figures)
        if first <= 2:
            record(power_s=power(arguments, design, work))
        start = time.time()
        summary, failures = table(arguments, design, work)
        record(table_s=time.time() - start)
    except (RuntimeError, OSError, KeyError, ValueError, IndexError) as error:
        gate_netlist.finish([str(error)], "trial power")
    summary["times"] = times
    summary["period_ns"] = period
    with open(os.path.join(work, "summary.json"), "w") as handle:
        json.dump(summary, handle, indent=1)
    gate_netlist.finish(failures, "trial power")


if __name__ == "__main__":
    main()
