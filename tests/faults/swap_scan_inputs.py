#!/usr/bin/env python3
"""Swap the scan inputs of two flops of chain 0 in the routed netlist, for the scan shift fault"""

import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scan_shift"))
import gate_netlist  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("chains")
    parser.add_argument("--positions", type=int, nargs=2, default=(10, 20))
    arguments = parser.parse_args()

    # Find the two flops in the chain description
    _, order = gate_netlist.read_chains(arguments.chains)
    chain = order.get("0", [])
    names = [chain[position]["name"] for position in arguments.positions if position < len(chain)]
    if len(names) != 2:
        raise SystemExit(f"chain 0 has no flops at positions {arguments.positions} in {arguments.chains}")

    # Rewrite the netlist in place
    with open(arguments.netlist) as handle:
        text = handle.read()
    text = gate_netlist.swap_scan_inputs(text, *names)
    with open(arguments.netlist, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
