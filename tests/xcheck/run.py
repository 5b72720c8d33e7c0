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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", default=os.path.join(REPOSITORY, "rtl"))
    parser.add_argument("--work", required=True)
    parser.add_argument("--simulator", required=True)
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
    log = os.path.join(arguments.work, "simulation.log")
    command = arguments.simulator.split() + ["xcheck_tb"] + sources
    say(f"simulating xcheck_tb (log {log})")
    start = time.time()
    lines = []
    with open(log, "w") as handle:
        try:
            process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        except OSError as error:
            finish([f"simulator did not start: {error}"])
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
    say(f"simulation ended with status {status} after {elapsed:.0f} s")

    # Judge the run
    reported = sum(line.startswith("fail:") for line in lines)
    failures = [f"{reported} failure lines from the testbench"] if reported else []
    results = [line for line in lines if line.startswith("result:")]
    if elapsed >= arguments.timeout:
        failures.append(f"simulation stopped after {arguments.timeout} s")
    if status != 0:
        failures.append(f"simulator exit status {status}")
    if len(results) != 1:
        failures.append("no result line")
        failures += lines[-5:]
    else:
        say(results[0])
    finish(failures)


if __name__ == "__main__":
    try:
        main()
    except OSError as error:
        finish([str(error)])
