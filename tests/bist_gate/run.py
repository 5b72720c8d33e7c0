#!/usr/bin/env python3
"""Memory BIST on the routed netlist"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "scan_shift"))

import gate_netlist  # noqa: E402
from gate_netlist import REPOSITORY, say  # noqa: E402


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--bist", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--simulator", required=True)
    parser.add_argument("--fault-macro", type=int, default=10)
    parser.add_argument("--fault-bit", type=int, default=20)
    parser.add_argument("--fault-expected", type=int)
    parser.add_argument("--timeout", type=int, default=1800)
    return parser.parse_args()


def read_macros(path):
    macros = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^(\d+)\s+(u_\S+)\s+(\S+)\s*$", line)
            if match:
                macros[int(match.group(1))] = match.group(2)
    return macros


def run(arguments, sources, label, plusargs, expected):
    work = os.path.abspath(arguments.work)
    testbench = os.path.join(os.path.dirname(os.path.abspath(__file__)), "bist_gate_tb.sv")
    say(f"{label}: expecting fail bits {expected:03x}")
    include = "+incdir+" + os.path.join(REPOSITORY, "tb")
    status, lines = gate_netlist.simulate(arguments.simulator, "bist_gate_tb", [include, testbench] + sources,
                                          plusargs + [f"+expected={expected:03x}"],
                                          os.path.join(work, f"{label}.log"), arguments.timeout)
    results = [line for line in lines if line.startswith("result:")]
    failures = [f"{label}: {line[6:]}" for line in lines if line.startswith("fail:")]
    if status != 0:
        failures.append(f"{label}: simulator exit status {status}")
    if len(results) != 1:
        failures.append(f"{label}: no result line")
    else:
        say(f"{label}: {results[0]}")
    return failures


def main():
    arguments = parse_arguments()
    work = os.path.abspath(arguments.work)
    gate_netlist.clean(work)

    # Read the macro order of the BIST mask
    macros = read_macros(arguments.bist)
    if sorted(macros) != list(range(12)):
        gate_netlist.finish([f"{arguments.bist} lists macro bits {sorted(macros)}, expected 0 to 11"], "BIST")
    fault_macro = macros.get(arguments.fault_macro)
    if fault_macro is None:
        gate_netlist.finish([f"no macro at bit {arguments.fault_macro}"], "BIST")
    say(f"macros: {len(macros)}, fault in bit {arguments.fault_macro} ({fault_macro})")

    sources = gate_netlist.prepare(arguments.netlist, work)

    # Run every macro clean, then one with a stuck read bit
    failures = run(arguments, sources, "clean", ["+mask=fff"], 0)
    expected = 1 << arguments.fault_macro if arguments.fault_expected is None else arguments.fault_expected
    failures += run(arguments, sources, "fault", ["+mask=fff", f"+fault_macro=dut.{fault_macro}",
                                                  f"+fault_bit={arguments.fault_bit}", "+fault_value=1"], expected)
    gate_netlist.finish(failures, "BIST")


if __name__ == "__main__":
    try:
        main()
    except (RuntimeError, OSError) as error:
        gate_netlist.finish([str(error)], "BIST")
