"""Gate-level netlist set-up shared by the simulations"""

import os
import re
import shutil
import subprocess
import sys
import threading
import time

REPOSITORY = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
CELL_FILES = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_OA_RVT_TT_201020.v",
              "asap7sc7p5t_INVBUF_RVT_TT_201020.v", "asap7sc7p5t_SIMPLE_RVT_TT_201020.v"]
SEQUENTIAL_FILE = "asap7sc7p5t_SEQ_RVT_TT_220101.v"
MACRO_DIR = os.path.join(REPOSITORY, "tb", "macros")
FAULT_PACKAGE = os.path.join(REPOSITORY, "tb", "lzp_fault_pkg.sv")


def say(message):
    print(message, flush=True)


def cell_dir():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    return os.path.join(flow_home, "platforms", "asap7", "verilog", "stdcell")


def read_chains(path):
    """Chain table and flop order from the generated chain description."""
    chains = {}
    order = {}
    with open(path) as handle:
        lines = handle.read().splitlines()
    for line in lines:
        fields = line.split()
        if len(fields) >= 7 and fields[-1] in ("inverting", "non-inverting") and fields[3].isdigit():
            chains[fields[0]] = {"in": fields[1], "out": fields[2], "flops": int(fields[3]),
                                 "inverting": fields[-1] == "inverting"}
        elif len(fields) == 6 and fields[2] in ("flop", "lockup") and fields[1].isdigit():
            order.setdefault(fields[0], []).append({"kind": fields[2], "name": fields[5]})
    return chains, order


def swap_scan_inputs(text, first, second):
    """Exchange the nets on the SI pins of two flops."""
    nets = []
    for name in (first, second):
        pattern = re.compile(r"(\\" + re.escape(name) + r" \s*\((?:[^;]*?))\.SI\(([^)]*)\)", re.S)
        match = pattern.search(text)
        if not match:
            raise RuntimeError(f"no SI pin found on {name}")
        nets.append(match.group(2))
    for name, net in zip((first, second), reversed(nets)):
        pattern = re.compile(r"(\\" + re.escape(name) + r" \s*\((?:[^;]*?))\.SI\(([^)]*)\)", re.S)
        text = pattern.sub(lambda match: match.group(1) + ".SI(" + net + ")", text, count=1)
    say(f"swapped SI nets of {first} ({nets[0]}) and {second} ({nets[1]})")
    return text


def prepare(netlist, work, swap=None):
    """Write the netlist and cell models for simulation, return the source list."""
    os.makedirs(work, exist_ok=True)
    if not os.path.isfile(netlist):
        raise RuntimeError(f"netlist {netlist} not found")
    cells = cell_dir()
    for name in CELL_FILES + [SEQUENTIAL_FILE]:
        if not os.path.isfile(os.path.join(cells, name)):
            raise RuntimeError(f"cell model {name} not found in {cells}")

    # Map the LVT and SLVT cells onto the RVT models, which have the same function
    with open(netlist) as handle:
        text = handle.read()
    text, count = re.subn(r"^( [A-Za-z0-9]+_ASAP7_75t_)S?L ", r"\1R ", text, flags=re.M)
    say(f"netlist {netlist}: {count} LVT and SLVT instances mapped to the RVT models")
    if swap:
        text = swap_scan_inputs(text, *swap)
    netlist_copy = os.path.join(work, "netlist.v")
    with open(netlist_copy, "w") as handle:
        handle.write(text)

    # Delay flop and latch outputs by 10 ps. Without it a flop behind a
    # deeper clock branch can take its neighbour's new value in the same time step.
    with open(os.path.join(cells, SEQUENTIAL_FILE)) as handle:
        sequential = handle.read()
    sequential, count = re.subn(r"^(\s*)buf \((QN?),", r"\1buf #(0.01) (\2,", sequential, flags=re.M)
    if count == 0:
        raise RuntimeError("no flop or latch output found in the sequential cell models")
    sequential_copy = os.path.join(work, "sequential_cells.v")
    with open(sequential_copy, "w") as handle:
        handle.write(sequential)

    macros = sorted(os.path.join(MACRO_DIR, name) for name in os.listdir(MACRO_DIR)
                    if name.startswith("fake") and name.endswith(".sv"))
    return ([FAULT_PACKAGE] + [os.path.join(cells, name) for name in CELL_FILES]
            + [sequential_copy] + macros + [netlist_copy])


def simulate(command, top, sources, plusargs, log, timeout):
    """Run the simulator, echo its output into log, return (status, lines)."""
    arguments = command.split() + [top] + sources + plusargs
    say(f"simulating {top} (log {log})")
    start = time.time()
    lines = []
    with open(log, "w") as handle:
        try:
            process = subprocess.Popen(arguments, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        except OSError as error:
            say(f"simulator did not start: {error}")
            return 127, lines
        timer = threading.Timer(timeout, process.kill)
        timer.start()
        try:
            for line in process.stdout:
                handle.write(line)
                lines.append(line.rstrip("\n"))
                if line.startswith(("note:", "fail:")):
                    print("  " + line.rstrip("\n"), flush=True)
            status = process.wait()
        finally:
            timer.cancel()
    if time.time() - start >= timeout:
        say(f"simulation stopped after {timeout} s")
        return 124, lines
    say(f"simulation ended with status {status} after {time.time() - start:.0f} s")
    return status, lines


def finish(failures, name):
    for failure in failures[:20]:
        say(f"  {failure}")
    if len(failures) > 20:
        say(f"  and {len(failures) - 20} more")
    say(f"{name}: {'FAIL' if failures else 'PASS'}")
    sys.exit(1 if failures else 0)


def clean(path):
    if os.path.isdir(path):
        shutil.rmtree(path)
