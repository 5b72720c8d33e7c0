# Functional patch of the routed netlist

import argparse
import glob
import gzip
import random
import re
import sys
from collections import defaultdict

SEQUENTIAL_PREFIXES = ("DFF", "SDF", "ICG", "DLL", "DHL", "ASYNC")
CLOCK_PINS = {"CLK", "clk", "rclk", "wclk"}
WORD_BITS = 1024


def fail(message):
    print(f"cone patch: FAIL: {message}")
    sys.exit(1)


# Read the cell functions of the library
def read_functions(liberty_dir):
    files = sorted(glob.glob(f"{liberty_dir}/asap7sc7p5t_*_SS_nldm_*.lib*"))
    if not files:
        fail(f"no Liberty files in {liberty_dir}")
    cells = {}
    for path in files:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\n  cell \((\S+)\) \{(.*?)\n  \}", text, re.S):
            name, body = match.groups()
            pins = {}
            for pin in re.finditer(r"\n    pin \((\S+)\) \{(.*?)\n    \}", body, re.S):
                pin_name, pin_body = pin.groups()
                direction = re.search(r"direction : (\w+);", pin_body).group(1)
                function = re.search(r'\n      function : "([^"]*)";', pin_body)
                pins[pin_name] = (direction, function.group(1) if function else None)
            cells[name] = pins
    return cells


def compile_function(expression, inputs):
    python = expression.replace("!", "~").replace("*", "&").replace("+", "|")
    python = re.sub(r"\b1\b", "mask", re.sub(r"\b0\b", "zero", python))
    for pin in inputs:
        if not re.fullmatch(r"\w+", pin):
            fail(f"pin name {pin}")
    source = f"lambda mask, zero, {', '.join(inputs) if inputs else '_unused=0'}: ({python}) & mask"
    return eval(source)


class Library:
    def __init__(self, liberty_dir):
        self.cells = read_functions(liberty_dir)
        self.compiled = {}

    def kind(self, master):
        if master.startswith(SEQUENTIAL_PREFIXES) or master not in self.cells:
            return "sequential"
        pins = self.cells[master]
        if any(direction == "output" and function is None for direction, function in pins.values()):
            return "sequential"
        return "combinational"

    # Macros have no cell function: their read data is the only output
    def direction(self, master, pin):
        if master in self.cells:
            return self.cells[master][pin][0]
        if master.startswith("fake"):
            return "output" if pin.split("[")[0].endswith("_out") else "input"
        fail(f"no pin directions for {master}")

    def inputs(self, master):
        return [pin for pin, (direction, _) in self.cells[master].items() if direction == "input"]

    def outputs(self, master):
        return [pin for pin, (direction, _) in self.cells[master].items() if direction == "output"]

    def function(self, master, pin):
        key = (master, pin)
        if key not in self.compiled:
            inputs = self.inputs(master)
            self.compiled[key] = (inputs, compile_function(self.cells[master][pin][1], inputs))
        return self.compiled[key]


# Read a flat netlist
class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        body = text[text.index(");") + 2:text.rindex("endmodule")]
        self.inputs = []
        self.outputs = []
        self.instances = {}
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            declaration = re.fullmatch(r"(input|output|wire)\s*(\[(\d+):(\d+)\])?\s*(\S+)", statement)
            if declaration:
                direction, _, high, low, name = declaration.groups()
                bits = [name] if high is None else \
                    [f"{name}[{index}]" for index in range(min(int(high), int(low)), max(int(high), int(low)) + 1)]
                if direction == "input":
                    self.inputs += bits
                elif direction == "output":
                    self.outputs += bits
                continue
            instance = re.fullmatch(r"(\S+)\s+(\\\S+|[^\s(]+)\s*\((.*)\)", statement, re.S)
            if not instance:
                fail(f"{path}: cannot read '{statement[:80]}'")
            master, name, pins_text = instance.groups()
            pins = {}
            for pin, net in re.findall(r"\.(\w+)\(\s*(\{[^}]*\}|\\\S+|[^()\s]*)\s*\)", pins_text):
                if net.startswith("{"):
                    bits = [bit.strip().lstrip("\\") for bit in net[1:-1].split(",")]
                    for index, bit in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
                elif net:
                    pins[pin] = net.lstrip("\\")
            self.instances[name.lstrip("\\")] = (master, pins)


def register_key(name):
    return name.split("$")[0]


# Describe each net by its driver, and each register pin by its key
class Design:
    def __init__(self, netlist, library, keep):
        self.netlist = netlist
        self.library = library
        self.driver = {}
        self.leaves = {}
        self.gates = []
        self.roots = {}
        self.clocks = {}
        self.names = {}
        self.kinds = {}
        for net in netlist.inputs:
            self.leaves[net] = ("port", net)
        for name, (master, pins) in netlist.instances.items():
            kept = any(re.fullmatch(pattern, name) for pattern in keep)
            kind = "kept" if kept else library.kind(master)
            if kind == "combinational":
                outputs = library.outputs(master)
                for pin in outputs:
                    if pin in pins:
                        self.driver[pins[pin]] = (name, pin)
                self.gates.append(name)
                continue
            key = register_key(name)
            if key in self.names:
                fail(f"two registers named {key}")
            self.names[key] = name
            self.kinds[key] = kind
            for pin, net in pins.items():
                direction = library.direction(master, pin)
                if direction == "output" or kind == "kept":
                    self.leaves[net] = (kind, key, pin)
                elif pin in CLOCK_PINS:
                    self.clocks[key] = net
                else:
                    self.roots[(key, pin)] = net
        for port in netlist.outputs:
            self.roots[("output", port)] = port

    # Evaluate every net for one set of leaf values
    def evaluate(self, leaf_value):
        values = {net: leaf_value(leaf) for net, leaf in self.leaves.items()}
        pending = list(self.gates)
        mask = (1 << WORD_BITS) - 1
        instances = self.netlist.instances
        while pending:
            waiting = []
            for name in pending:
                master, pins = instances[name]
                inputs = self.library.inputs(master)
                nets = [pins.get(pin) for pin in inputs]
                if any(net is not None and net not in values for net in nets):
                    waiting.append(name)
                    continue
                arguments = [values[net] if net is not None else 0 for net in nets]
                for pin in self.library.outputs(master):
                    if pin in pins:
                        _, function = self.library.function(master, pin)
                        values[pins[pin]] = function(mask, 0, *arguments)
            if len(waiting) == len(pending):
                fail(f"combinational loop or undriven net at {waiting[0]}")
            pending = waiting
        return values

    def cone(self, net, gates, leaves):
        stack = [net]
        while stack:
            net = stack.pop()
            if net in self.leaves:
                leaves.add(net)
                continue
            if net not in self.driver:
                fail(f"net {net} has no driver")
            name, _ = self.driver[net]
            if name in gates:
                continue
            gates.add(name)
            master, pins = self.netlist.instances[name]
            stack += [pins[pin] for pin in self.library.inputs(master) if pin in pins]


def leaf_words(leaf, round_index, seed):
    generator = random.Random(f"{seed}/{round_index}/{leaf}")
    depth = round_index // 2
    words = [generator.getrandbits(WORD_BITS) for _ in range(depth + 1)]
    value = words[0]
    for word in words[1:]:
        value = value & word if round_index % 2 == 0 else value | word
    return value


def tcl_name(name):
    return "{" + name + "}"


def main():
    parser = argparse.ArgumentParser(description="Find the register inputs whose function changed and write their cones as layout edits")
    parser.add_argument("--old", required=True, help="netlist synthesized from the released RTL")
    parser.add_argument("--new", required=True, help="netlist synthesized from the changed RTL")
    parser.add_argument("--liberty-dir", required=True)
    parser.add_argument("--keep", action="append", default=[], help="regular expression of cells instantiated by the RTL that keep their names")
    parser.add_argument("--rounds", type=int, default=16)
    parser.add_argument("--seed", default="1")
    parser.add_argument("--tcl", required=True, help="layout edits to write")
    parser.add_argument("--report", required=True, help="list of changed register inputs to write")
    arguments = parser.parse_args()

    library = Library(arguments.liberty_dir)
    print("cone patch: reading the netlists")
    old = Design(Netlist(arguments.old), library, arguments.keep)
    new = Design(Netlist(arguments.new), library, arguments.keep)
    print(f"cone patch: {len(old.gates)} and {len(new.gates)} gates, {len(old.roots)} and {len(new.roots)} register inputs")

    # Refuse what an ECO on the routed layout cannot take
    removed = sorted(set(old.names) - set(new.names))
    if removed:
        fail(f"{len(removed)} registers removed, the first {removed[0]}")
    for key, net in new.clocks.items():
        if key in old.clocks and old.leaves.get(old.clocks[key]) != new.leaves.get(net):
            fail(f"clock of {key} changed from {old.clocks[key]} to {net}")
        if key not in old.clocks and net not in new.netlist.inputs:
            fail(f"new register {key} is clocked by {net}, not by a clock port")
    added = sorted(key for key in set(new.names) - set(old.names) if new.kinds[key] != "kept")

    # Compare the function of every register input by simulation of both netlists with equal leaf values
    signatures = {"old": defaultdict(list), "new": defaultdict(list)}
    for round_index in range(arguments.rounds):
        for label, design in (("old", old), ("new", new)):
            values = design.evaluate(lambda leaf: leaf_words(leaf, round_index, arguments.seed))
            for root, net in design.roots.items():
                signatures[label][root].append(values[net])
        print(f"cone patch: round {round_index + 1} of {arguments.rounds}")
    changed = sorted(root for root in new.roots if signatures["new"][root] != signatures["old"].get(root))

    # Gather the cones of the changed inputs in the new netlist
    gates = set()
    leaves = set()
    for root in changed:
        new.cone(new.roots[root], gates, leaves)

    with open(arguments.report, "w") as report:
        report.write(f"# Register inputs whose function changed, from {arguments.rounds} rounds of {WORD_BITS} random patterns\n")
        for key, pin in changed:
            report.write(f"{key} {pin}\n")
        for key in added:
            report.write(f"added {key} {new.netlist.instances[new.names[key]][0]}\n")
        report.write(f"gates {len(gates)}\n")

    # Write the edits: new registers, leaves, gates, then the changed inputs
    with open(arguments.tcl, "w") as tcl:
        tcl.write("# Generated by eco/cone_patch.py from the synthesized netlists. Do not edit.\n")
        for key in added:
            master, _ = new.netlist.instances[new.names[key]]
            tcl.write(f"eco::register {master} {tcl_name(new.names[key])} {tcl_name(new.clocks[key])}\n")
        for net in sorted(leaves):
            leaf = new.leaves[net]
            if leaf[0] == "port":
                tcl.write(f"eco::port_leaf {tcl_name(net)} {tcl_name(leaf[1])}\n")
            elif leaf[0] == "kept":
                name = new.names[leaf[1]]
                master, _ = new.netlist.instances[name]
                tcl.write(f"eco::kept_leaf {tcl_name(net)} {master} {tcl_name(name)} {leaf[2]}\n")
            else:
                name = old.names.get(leaf[1], new.names[leaf[1]])
                tcl.write(f"eco::cell_leaf {tcl_name(net)} {tcl_name(name)} {leaf[2]}\n")
        for name in sorted(gates):
            master, pins = new.netlist.instances[name]
            connections = " ".join(f"{pin} {tcl_name(net)}" for pin, net in sorted(pins.items()))
            tcl.write(f"eco::gate {master} {tcl_name(name)} {{{connections}}}\n")
        for key, pin in changed:
            net = new.roots[(key, pin)]
            if key == "output":
                tcl.write(f"eco::output_root {tcl_name(pin)} {tcl_name(net)}\n")
            else:
                name = old.names.get(key, new.names[key])
                tcl.write(f"eco::root {tcl_name(name)} {pin} {tcl_name(net)}\n")

    print(f"cone patch: {len(changed)} register inputs changed, {len(added)} registers added, {len(gates)} gates and {len(leaves)} leaves in their cones")
    for key, pin in changed[:40]:
        print(f"  {key} {pin}")


if __name__ == "__main__":
    main()
