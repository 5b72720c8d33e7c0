#!/usr/bin/env python3
"""Add the figures of a layout run to runs/runs.csv.

Usage:
  run_record.py BUILD RUN [--csv runs/runs.csv]

BUILD is the flow's build folder (build/flow). The figures come from the
latest stage that left a corner report (6_final, 5_1_grt or 4_cts), the
global route log and the detailed route log. A figure that
the run did not reach is left empty; a report that cannot be read stops
the script with exit status 2.
"""

import argparse
import csv
import os
import re
import sys

STAGES = [("6_final", "final"), ("5_1_grt", "global route"), ("4_cts", "clock tree")]
COLUMNS = ["run", "stage", "setup_wns_ps", "setup_tns_ps", "hold_wns_ps", "overflow", "drc", "cell_area_um2",
           "utilization_pct", "cells"]


def corner_figures(path):
    with open(path) as stream:
        text = stream.read()
    figures = {}
    cells = re.search(r"cells (\d+), standard-cell area ([\d.]+) um2", text)
    utilization = re.search(r"Design area [\d.]+ um\^2 ([\d.]+)% utilization", text)
    corners = re.findall(r"corner (\w+): setup WNS (-?[\d.]+) ps, TNS (-?[\d.]+) ps; hold WNS (-?[\d.]+) ps", text)
    if not cells or not corners:
        raise ValueError(f"{path}: no cell count or corner slack")
    figures["cells"] = cells.group(1)
    figures["cell_area_um2"] = cells.group(2)
    figures["utilization_pct"] = utilization.group(1) if utilization else ""
    figures["setup_wns_ps"] = min(float(corner[1]) for corner in corners)
    figures["setup_tns_ps"] = min(float(corner[2]) for corner in corners)
    figures["hold_wns_ps"] = min(float(corner[3]) for corner in corners)
    return figures


def overflow(path):
    """Overflow left by the last global or incremental route in the log."""
    if not os.path.exists(path):
        return ""
    with open(path) as stream:
        text = stream.read()
    found = [(match.start(), match.group(1)) for match in
             re.finditer(r"^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)", text, re.M)]
    found += [(match.start(), match.group(1)) for match in
              re.finditer(r"GRT-9010\] \d+ gcell edges exceed the adjusted capacity by (\d+) tracks", text)]
    if not found:
        raise ValueError(f"{path}: no congestion table")
    return max(found)[1]


def drc_count(path):
    """Violations left by the last iteration of detailed routing."""
    if not os.path.exists(path):
        return ""
    with open(path) as stream:
        counts = re.findall(r"DRT-0199\]\s+Number of violations = (\d+)", stream.read())
    if not counts:
        raise ValueError(f"{path}: no violation count")
    return counts[-1]


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("build")
    parser.add_argument("run")
    parser.add_argument("--csv", default="runs/runs.csv")
    arguments = parser.parse_args()
    reports = os.path.join(arguments.build, "reports/asap7/bhujia_lzp/base")
    logs = os.path.join(arguments.build, "logs/asap7/bhujia_lzp/base")

    try:
        row = None
        for stage, label in STAGES:
            path = os.path.join(reports, f"{stage}_corners.txt")
            if os.path.exists(path):
                row = {"run": arguments.run, "stage": label, **corner_figures(path)}
                break
        if row is None:
            raise ValueError(f"no corner report under {reports}")
        row["overflow"] = overflow(os.path.join(logs, "5_1_grt.log"))
        row["drc"] = drc_count(os.path.join(logs, "5_2_route.log"))
        if row["drc"] != "" and row["stage"] == "global route":
            row["stage"] = "detailed route"
    except (OSError, ValueError) as error:
        print(f"ERROR {error}")
        return 2

    rows = []
    if os.path.exists(arguments.csv):
        with open(arguments.csv) as stream:
            rows = [old for old in csv.DictReader(stream) if old["run"] != arguments.run]
    rows.append(row)
    with open(arguments.csv, "w", newline="") as stream:
        writer = csv.DictWriter(stream, fieldnames=COLUMNS)
        writer.writeheader()
        writer.writerows(rows)
    print(", ".join(f"{key} {row[key]}" for key in COLUMNS))
    return 0


if __name__ == "__main__":
    sys.exit(main())
