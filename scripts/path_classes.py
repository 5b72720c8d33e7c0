#!/usr/bin/env python3
"""Sort the failing setup endpoints of a layout into the classes of the design's timing paths.

Usage:
  path_classes.py PATHS.tsv [--top N]

PATHS.tsv is written by scripts/failing_paths.tcl: one row per failing
endpoint with its worst path's slack, arrival, cell count, wire delay,
startpoint and endpoint. Each endpoint falls in the first class whose rule
matches, so the order of CLASSES matters. An endpoint that no rule takes
counts as "others", and every class prints its count, worst and total slack
and its worst path.
"""

import argparse
import re
import sys

# Class name, and a rule on the startpoint and endpoint
CLASSES = [
    ("ports", lambda start, end: "/" not in start or "/" not in end),
    ("back-pointer read loop", lambda start, end: re.match(r"u_trace\.u_bp\d\.", start) is not None
     or re.match(r"u_trace\.(walk|read|next|queue)", end) is not None),
    ("traceback, others", lambda start, end: end.startswith("u_trace.")),
    ("window update", lambda start, end: end.startswith("u_parse.u_window.")),
    ("lanes", lambda start, end: end.startswith("u_parse.u_lanes.")),
    ("repeat path", lambda start, end: "u_repeat." in end or "u_repeat." in start),
    ("price builder", lambda start, end: end.startswith("u_price.") or end.startswith("u_parse.u_price")),
    ("parser, others", lambda start, end: end.startswith("u_parse.")),
    ("input stage", lambda start, end: end.startswith("u_input.")),
]


def read_paths(path):
    rows = []
    with open(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header[:6] != ["slack_ps", "arrival_ps", "cells", "wire_ps", "startpoint", "endpoint"]:
            raise ValueError(f"{path}: unexpected header {header}")
        for number, line in enumerate(stream, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise ValueError(f"{path}:{number}: {len(fields)} fields")
            slack, arrival, cells, wire, start, end = fields
            rows.append((float(slack), float(arrival), int(cells), float(wire), start, end))
    return rows


def classify(start, end):
    for name, rule in CLASSES:
        if rule(start, end):
            return name
    return "others"


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("paths")
    parser.add_argument("--top", type=int, default=0, help="also list the N worst endpoints of each class")
    arguments = parser.parse_args()
    try:
        rows = read_paths(arguments.paths)
    except (OSError, ValueError) as error:
        print(f"ERROR {error}")
        return 2

    classes = {}
    for row in rows:
        classes.setdefault(classify(row[4], row[5]), []).append(row)
    print(f"{len(rows)} failing endpoints in {arguments.paths}")
    print(f"{'class':<24} {'endpoints':>9} {'worst ps':>9} {'total ps':>10} {'cells':>5} {'wire %':>6}  worst path")
    order = [name for name, _ in CLASSES] + ["others"]
    for name in order:
        members = sorted(classes.get(name, []))
        if not members:
            print(f"{name:<24} {0:>9}")
            continue
        slack, arrival, cells, wire, start, end = members[0]
        share = 100.0 * wire / arrival if arrival else 0.0
        print(f"{name:<24} {len(members):>9} {slack:>9.1f} {sum(row[0] for row in members):>10.1f} {cells:>5} "
              f"{share:>6.1f}  {start} -> {end}")
        for row in members[1:arguments.top]:
            print(f"{'':<24} {'':>9} {row[0]:>9.1f} {'':>10} {row[2]:>5} {'':>6}  {row[4]} -> {row[5]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
