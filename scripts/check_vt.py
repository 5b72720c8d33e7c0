#!/usr/bin/env python3
# Threshold-voltage mix check

import argparse
import gzip
import re
import sys
from collections import Counter

CELL = re.compile(r"^[A-Za-z0-9_]+_ASAP7_75t_(R|L|SL)$")
VT_NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}

# Physical-only cells carry no logic, so they do not count towards the mix.
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


# Read the masters of a DEF's components
def def_masters(path):
    masters = []
    declared = None
    inside = False
    statement = ""
    with open_text(path) as stream:
        for line in stream:
            text = line.strip()
            if not inside:
                match = re.match(r"^COMPONENTS\s+(\d+)\s*;", text)
                if match:
                    declared = int(match.group(1))
                    inside = True
                continue
            if text.startswith("END COMPONENTS"):
                break
            statement += " " + text
            if not statement.rstrip().endswith(";"):
                continue
            words = statement.split()
            statement = ""
            if len(words) < 3 or words[0] != "-":
                raise ValueError(f"{path}: cannot read component '{' '.join(words)[:80]}'")
            masters.append(words[2])
    if declared is None:
        raise ValueError(f"{path}: no COMPONENTS section")
    if len(masters) != declared:
        raise ValueError(f"{path}: {len(masters)} components read, {declared} declared")
    return masters


# Read the masters of a flat Verilog netlist
def verilog_masters(path):
    masters = []
    modules = 0
    with open_text(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "module":
                modules += 1
            elif CELL.match(words[0]) or words[0].startswith(("fakeram", "fakeregfile")):
                masters.append(words[0])
    if modules == 0:
        raise ValueError(f"{path}: no module")
    return masters


def main():
    parser = argparse.ArgumentParser(description="Check the SLVT share of the standard cells in a DEF or netlist.")
    parser.add_argument("design", help="a DEF or a flat Verilog netlist, optionally gzipped")
    parser.add_argument("--max-slvt", type=float, default=35.0, help="largest SLVT share in percent")
    args = parser.parse_args()

    # Count cells by threshold voltage
    print(f"Reading {args.design}")
    try:
        if re.search(r"\.def(\.gz)?$", args.design):
            masters = def_masters(args.design)
        else:
            masters = verilog_masters(args.design)
    except (OSError, ValueError) as error:
        print(f"error {error}")
        return 2
    counts = Counter()
    others = Counter()
    for master in masters:
        match = CELL.match(master)
        if match is None:
            others[master] += 1
        elif not PHYSICAL.match(master):
            counts[VT_NAMES[match.group(1)]] += 1
    total = sum(counts.values())
    if total == 0:
        print("error no standard cells found")
        return 2

    # Report the mix
    for vt in ("RVT", "LVT", "SLVT"):
        print(f"{vt:5} {counts[vt]:8d} {100.0 * counts[vt] / total:6.2f}%")
    if others:
        print(f"left out {sum(others.values())} macros and other instances")
    share = 100.0 * counts["SLVT"] / total
    if share > args.max_slvt:
        print(f"fail  SLVT share {share:.2f}% of {total} cells is above {args.max_slvt:g}%")
        return 1
    print(f"pass  SLVT share {share:.2f}% of {total} cells is within {args.max_slvt:g}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
