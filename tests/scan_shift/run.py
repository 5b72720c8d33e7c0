#!/usr/bin/env python3
"""Scan shift on the routed netlist"""

import argparse
import os
import random
import re

import gate_netlist
from gate_netlist import say

CHAINS = [str(index) for index in range(16)] + ["boundary"]
MARGIN = 64


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--simulator", required=True)
    parser.add_argument("--swap", nargs=2, metavar="FLOP")
    parser.add_argument("--timeout", type=int, default=1200)
    return parser.parse_args()


def main():
    arguments = parse_arguments()
    work = os.path.abspath(arguments.work)
    gate_netlist.clean(work)
    os.makedirs(work)

    # Read the expected chains
    chains, _ = gate_netlist.read_chains(arguments.chains)
    missing = [name for name in CHAINS if name not in chains]
    if missing:
        gate_netlist.finish([f"chain description {arguments.chains} lacks chains {', '.join(missing)}"], "scan shift")
    longest = max(chains[name]["flops"] for name in CHAINS)
    say(f"chains: {len(CHAINS)}, longest {longest} flops, "
        f"{sum(chains[name]['flops'] for name in CHAINS)} flops in all")

    # Count the scan flops in the netlist against the description
    with open(arguments.netlist) as handle:
        scan_flops = len(re.findall(r"^ SDFH\w+ ", handle.read(), flags=re.M))
    described = sum(chains[name]["flops"] for name in CHAINS)
    failures = []
    if scan_flops != described:
        failures.append(f"netlist has {scan_flops} scan flops, the chains describe {described}")

    # Write a random pattern per chain, longer than the longest chain
    pattern_length = longest + MARGIN
    cycles = pattern_length + longest + 1
    generator = random.Random(0x5CA9)
    patterns = {name: [generator.getrandbits(1) for _ in range(cycles)] for name in CHAINS}
    stimulus = os.path.join(work, "stimulus.hex")
    with open(stimulus, "w") as handle:
        for cycle in range(cycles):
            word = sum(patterns[name][cycle] << bit for bit, name in enumerate(CHAINS))
            handle.write(f"{word:05x}\n")

    # Simulate the shift
    swap = tuple(arguments.swap) if arguments.swap else None
    sources = gate_netlist.prepare(arguments.netlist, work, swap)
    response = os.path.join(work, "response.txt")
    testbench = os.path.join(os.path.dirname(os.path.abspath(__file__)), "scan_shift_tb.sv")
    status, _ = gate_netlist.simulate(arguments.simulator, "scan_shift_tb", [testbench] + sources,
                                      [f"+stimulus={stimulus}", f"+response={response}", f"+cycles={cycles}"],
                                      os.path.join(work, "simulation.log"), arguments.timeout)
    if status != 0:
        gate_netlist.finish(failures + [f"simulator exit status {status}"], "scan shift")

    # Read the outputs after each edge
    samples = []
    with open(response) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 2 or len(fields[1]) != 16:
                gate_netlist.finish(failures + [f"unreadable response line: {line.strip()}"], "scan shift")
            samples.append({"boundary": fields[0], **{str(bit): fields[1][15 - bit] for bit in range(16)}})
    if len(samples) != cycles + 1:
        gate_netlist.finish(failures + [f"{len(samples)} samples for {cycles} cycles"], "scan shift")

    # Compare each output with its input a chain length earlier
    for name in CHAINS:
        length = chains[name]["flops"]
        inversion = int(chains[name]["inverting"])
        wrong = []
        for edge in range(length, length + pattern_length):
            expected = str(patterns[name][edge - length] ^ inversion)
            if samples[edge][name] != expected:
                wrong.append(edge)
        known = next((edge for edge in range(cycles + 1) if samples[edge][name] in "01"), None)
        if wrong:
            failures.append(f"chain {name}: {len(wrong)} of {pattern_length} bits wrong, first after edge {wrong[0]}, "
                            f"expected length {length}, first known output after edge {known}")
        else:
            say(f"chain {name}: {pattern_length} bits out after {length} edges, "
                f"{'inverted' if inversion else 'not inverted'}")

    gate_netlist.finish(failures, "scan shift")


if __name__ == "__main__":
    try:
        main()
    except (RuntimeError, OSError) as error:
        gate_netlist.finish([str(error)], "scan shift")
