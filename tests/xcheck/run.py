#!/usr/bin/env python3
"""Four-state check of the control outputs"""

import argparse
import glob
import os
import subprocess
import threading
import time

REPOSITORY = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))


def say(message):
    print(message, flush=True)


def finish(failures):
    for failure in failures[:20]:
        say(f"  {failure}")
    say(f"xcheck: {'FAIL' if failures else 'PASS'}")
    raise SystemExit(1 if failures else 0)


# Both runs hold each reset for its shortest assertion. In the second, clk starts after the second rising edge
# of pclk, so that rst_n is low across exactly one rising edge of clk.
RUNS = [("clocks from zero", []), ("late clk", ["+clk_start_ns=16"])]


def simulate(arguments, command, label, plusargs):
    """Run one simulation, echo its notes, return its failures."""
    log = os.path.join(arguments.work, label.replace(" ", "_") + ".log")
    say(f"{label}: simulating xcheck_tb {' '.join(plusargs)} (log {log})")
    start = time.time()
    lines = []
    with open(log, "w") as handle:
        try:
            process = subprocess.Popen(command + plusargs, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        except OSError as error:
            return [f"{label}: simulator did not start: {error}"]
        timer = threading.Timer(arguments.timeout, process.kill)
        timer.start()
        for line in process.stdout:
            handle.write(line)
            lines.append(line.rstrip("\n"))
            if line.startswith(("note:", "fail:")):
                say("  " + line.rstrip("\n"))
        status = process.wait()
        timer.cancel()
    elapsed = time.time() - start
    say(f"{label}: simulation ended with status {status} after {elapsed:.0f} s")

    # Judge the run
    reported = sum(line.startswith("fail:") for line in lines)
    failures = [f"{label}: {reported} failure lines from the testbench"] if reported else []
    results = [line for line in lines if line.startswith("result:")]
    if elapsed >= arguments.timeout:
        failures.append(f"{label}: simulation stopped after {arguments.timeout} s")
    if status != 0:
        failures.append(f"{label}: simulator exit status {status}")
    if len(results) != 1:
        failures.append(f"{label}: no result line")
        failures += lines[-5:]
    else:
        say(f"{label}: {results[0]}")
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", default=os.path.join(REPOSITORY, "rtl"))
    parser.add_argument("--work", required=True)
    parser.add_argument("--simulator", required=True)
    parser.add_argument("--plusargs", nargs="+", help="one run with these plusargs in place of the standard runs")
    parser.add_argument("--timeout", type=int, default=600)
    arguments = parser.parse_args()

    # Collect the RTL, the macro models and the testbench
    rtl = sorted(glob.glob(os.path.join(arguments.rtl, "*.sv")))
    if not rtl:
        finish([f"no RTL in {arguments.rtl}"])
    macros = sorted(glob.glob(os.path.join(REPOSITORY, "tb", "macros", "*.sv")))
    testbench = os.path.join(os.path.dirname(os.path.abspath(__file__)), "xcheck_tb.sv")
    sources = [os.path.join(REPOSITORY, "tb", "lzp_fault_pkg.sv")] + macros + rtl + [testbench]
    say(f"RTL: {len(rtl)} files from {arguments.rtl}, {len(macros)} macro models")

    # Simulate in four states from X
    os.makedirs(arguments.work, exist_ok=True)
    command = arguments.simulator.split() + ["xcheck_tb", "+incdir+" + os.path.join(REPOSITORY, "tb")] + sources
    runs = [("custom", arguments.plusargs)] if arguments.plusargs else RUNS
    failures = []
    for label, plusargs in runs:
        failures += simulate(arguments, command, label, plusargs)
    finish(failures)


if __name__ == "__main__":
    try:
        main()
    except OSError as error:
        finish([str(error)])
