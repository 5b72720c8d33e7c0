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
            order.setdefault(fields[0], []).append({"kind": fields[2], "clock": fields[3],
                                                    "inversion": int(fields[4]), "name": fields[5]})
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


def prepare(netlist, work, swap=None, edit=None):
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
    if edit:
        text = edit(text)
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


def simulate(command, top, sources, plusargs, log, timeout, label=""):
    """Run the simulator, echo its output into log, return (status, lines)."""
    arguments = command.split() + [top] + sources + plusargs
    prefix = f"{label}: " if label else ""
    say(f"{prefix}simulating {top} (log {log})")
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
                    print("  " + prefix + line.rstrip("\n"), flush=True)
            status = process.wait()
        finally:
            timer.cancel()
    if time.time() - start >= timeout:
        say(f"{prefix}simulation stopped after {timeout} s")
        return 124, lines
    say(f"{prefix}simulation ended with status {status} after {time.time() - start:.0f} s")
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


# Netlist connectivity
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN", "rd_out", "rdata_out"}
INSTANCE = re.compile(r"^ (\w+) (\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")


class Netlist:
    """Cells of a flat netlist with the driver and loads of each net."""

    def __init__(self, text):
        self.cells = {}
        self.spans = {}
        self.driver = {}
        self.loads = {}
        for match in INSTANCE.finditer(text):
            kind, name, body = match.groups()
            name = name.lstrip("\\")
            pins = {}
            for pin, connection in PIN.findall(body):
                nets = [net.strip() for net in connection.strip().strip("{}").split(",")]
                pins[pin] = nets
                for net in nets:
                    if pin in OUTPUT_PINS:
                        self.driver[net] = (name, pin)
                    else:
                        self.loads.setdefault(net, []).append((name, pin))
            self.cells[name] = (kind, pins)
            self.spans[name] = match.span()

    def kind(self, name):
        return self.cells[name][0]

    def pin(self, name, pin):
        return self.cells[name][1][pin][0]

    def passes(self, name):
        """0 for a buffer, 1 for an inverter, None for any other cell."""
        kind = self.kind(name)
        if kind.startswith(("BUF", "HB", "CKBUF")):
            return 0
        if kind.startswith(("INV", "CKINV")):
            return 1
        return None

    def root(self, net):
        """Follow buffers and inverters back from net: (root net, inversions)."""
        inversions = 0
        for _ in range(64):
            driver = self.driver.get(net)
            if driver is None or self.passes(driver[0]) is None:
                return net, inversions
            inversions ^= self.passes(driver[0])
            net = self.pin(driver[0], "A")
        raise RuntimeError(f"buffer loop behind net {net}")

    def inputs(self, name):
        return {pin: nets[0] for pin, nets in self.cells[name][1].items()
                if pin not in OUTPUT_PINS and len(nets) == 1}

    def flop_data_input(self, flop, siblings):
        """The data input of the multiplexer in front of flop's D pin: (cell, pin, net).

        The hold input is the one that leads back to the flop's own output, a select
        input leads back to the same root as an input of a sibling flop's multiplexer,
        and the data input is the remaining one."""
        own = self.pin(flop, "QN")
        driver = self.driver.get(self.pin(flop, "D"))
        if driver is None:
            raise RuntimeError(f"nothing drives the D pin of {flop}")
        shared = set()
        for sibling in siblings:
            other = self.driver.get(self.pin(sibling, "D"))
            if other:
                shared.update(self.root(net)[0] for net in self.inputs(other[0]).values())
        data = []
        for pin, net in sorted(self.inputs(driver[0]).items()):
            root = self.root(net)[0]
            if root != own and root not in shared:
                data.append((driver[0], pin, net))
        if len(data) != 1:
            raise RuntimeError(f"{len(data)} data inputs found on {driver[0]} ({self.kind(driver[0])}) "
                               f"in front of {flop}")
        return data[0]

    def flop_xor_input(self, flop):
        """Input A of the exclusive-or gate that drives flop's D pin: (cell, pin, net).
        Every change at that pin reaches the flop."""
        driver = self.driver.get(self.pin(flop, "D"))
        if driver is None or not self.kind(driver[0]).startswith(("XOR", "XNOR")):
            raise RuntimeError(f"no exclusive-or gate drives the D pin of {flop}")
        return driver[0], "A", self.pin(driver[0], "A")

    def macro_bypass_selects(self, macro, port="test_mode"):
        """Input pins of the cells that take the macro's read data and follow port:
        a list of (cell, pin, inversions from port)."""
        if macro not in self.cells:
            raise RuntimeError(f"no macro instance {macro}")
        pins = self.cells[macro][1]
        outputs = pins.get("rd_out") or pins.get("rdata_out")
        if not outputs:
            raise RuntimeError(f"{macro} has no read data pins")
        selects = []
        seen = set()
        pending = list(outputs)
        while pending:
            net = pending.pop()
            for cell, pin in self.loads.get(net, []):
                if cell in seen:
                    continue
                seen.add(cell)
                if self.passes(cell) is not None:
                    pending.append(self.pin(cell, "Y"))
                    continue
                for other, other_net in self.inputs(cell).items():
                    root, inversions = self.root(other_net)
                    if root == port:
                        selects.append((cell, other, inversions))
        return selects

    def tie(self, text, ties):
        """Return text with the given (cell, pin) connections replaced by constants."""
        pieces = []
        last = 0
        by_cell = {}
        for cell, pin, value in ties:
            by_cell.setdefault(cell, []).append((pin, value))
        for cell in sorted(by_cell, key=lambda name: self.spans[name][0]):
            start, end = self.spans[cell]
            body = text[start:end]
            for pin, value in by_cell[cell]:
                body, count = re.subn(r"\." + pin + r"\([^()]*\)", f".{pin}(1'b{value})", body)
                if count != 1:
                    raise RuntimeError(f"pin {pin} of {cell} not found once")
            pieces += [text[last:start], body]
            last = end
        pieces.append(text[last:])
        return "".join(pieces)


def drop_unconnected(text):
    """Leave out instances without connections, such as tap cells, which have no model."""
    kinds = {}

    def drop(match):
        kinds[match.group(1)] = kinds.get(match.group(1), 0) + 1
        return ""

    text = re.sub(r"^ (\w+) (?:\\\S+|\w+)\s*\(\s*\);\n", drop, text, flags=re.M)
    if kinds:
        say("instances without connections left out: "
            + ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items())))
    return text


def break_bypass(text, macro):
    """Tie the test-mode selects behind one SRAM macro to their functional values,
    so that the macro's read data reaches the logic in test mode."""
    netlist = Netlist(text)
    selects = netlist.macro_bypass_selects(macro)
    if not selects:
        raise RuntimeError(f"no test-mode select found behind {macro}")
    say(f"bypass of {macro} broken: {len(selects)} select pins on "
        f"{len({cell for cell, _, _ in selects})} cells tied to their functional values")
    return netlist.tie(text, [(cell, pin, inversions) for cell, pin, inversions in selects])


if __name__ == "__main__":
    # Damage a netlist in place: gate_netlist.py break-bypass NETLIST MACRO
    if len(sys.argv) != 4 or sys.argv[1] != "break-bypass":
        sys.exit("usage: gate_netlist.py break-bypass NETLIST MACRO")
    with open(sys.argv[2]) as handle:
        damaged = break_bypass(handle.read(), sys.argv[3])
    with open(sys.argv[2], "w") as handle:
        handle.write(damaged)
