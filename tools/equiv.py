#!/usr/bin/env python3
# Equivalence of a layout netlist with the RTL

import argparse
import glob
import json
import os
import re
import shutil
import subprocess
import sys
import time

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")


def log(text):
    print(f"equiv: {text}", flush=True)


# Liberty of every cell that synthesis may pick, macros last
def liberty_files(macros):
    lib_dir = os.path.join(PLATFORM, "lib", "NLDM")
    files = []
    for vt in ("RVT", "LVT", "SLVT"):
        files += sorted(glob.glob(os.path.join(lib_dir, f"asap7sc7p5t_*_{vt}_SS_nldm_*.lib*")))
    files += [os.path.join(lib_dir, f"{macro}.lib") for macro in macros]
    missing = [path for path in files if not os.path.isfile(path)]
    if not files or missing:
        raise SystemExit(f"equiv: missing Liberty {missing or lib_dir}")
    return files


# Copy the netlist without the given outputs, with open scan inputs driven from a port
# The checker refuses an open input pin. A free port that the RTL never reads stands in for the
# unstitched chains, so a scan input that still mattered with scan_en low would show as a difference.
def prepare_netlist(source, target, removed_ports, scan_driver):
    with open(source) as stream:
        text = stream.read()

    # Drop the outputs from the port list and keep them as wires
    start = text.index("module ")
    end = text.index(");", start)
    head, port_list = text[start:end].split("(", 1)
    ports = [port.strip() for port in port_list.split(",")]
    missing = [port for port in removed_ports if port not in ports]
    if missing:
        raise SystemExit(f"equiv: the netlist has no port {' '.join(missing)}")
    kept = [port for port in ports if port not in removed_ports]
    text = text[:start] + head + "(" + ", ".join(kept) + text[end:]
    for port in removed_ports:
        pattern = r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?" + re.escape(port) + r"\s*;)"
        text, count = re.subn(pattern, r"\1wire\2", text, count=1, flags=re.M)
        if count != 1:
            raise SystemExit(f"equiv: cannot find the declaration of {port}")

    # Drive every unconnected scan input
    tied = 0

    def tie(match):
        nonlocal tied
        statement = match.group(0)
        if re.search(r"\.SI\s*\(\s*\S", statement):
            return statement
        tied += 1
        statement = re.sub(r",?\s*\.SI\s*\(\s*\)", "", statement)
        return statement[:-2].rstrip() + f",\n    .SI({scan_driver}));"

    text = re.sub(r"^\s*SDF\w+\s+(?:\\\S+|\w+)\s*\([^;]*\);", tie, text, flags=re.M)
    with open(target, "w") as stream:
        stream.write(text)
    return tied


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def main():
    parser = argparse.ArgumentParser(description="Prove a layout netlist equal to the RTL.")
    parser.add_argument("--design", default="design.json", help="the design description")
    parser.add_argument("--netlist", required=True, help="the flat netlist to prove")
    parser.add_argument("--stages", required=True, help="the inner stages that synthesis wrote")
    parser.add_argument("--work", required=True, help="the working folder, emptied first")
    parser.add_argument("--hold", action="append", default=[], metavar="PORT=VALUE", help="an input held constant")
    parser.add_argument("--remove-port", action="append", default=[], help="an output left out of both designs")
    parser.add_argument("--scan-driver", default="scan_in[0]", help="the port that drives open scan inputs")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--budget", type=int, default=900, help="wall-clock budget in seconds")
    parser.add_argument("rtl", nargs="+", help="the RTL sources, as synthesis read them")
    args = parser.parse_args()

    with open(args.design) as stream:
        design = json.load(stream)
    top = design["top"]
    clocks = [clock["port"] for clock in design["clocks"]]
    libraries = liberty_files(design.get("macros", []))
    for path in [args.netlist, args.stages] + args.rtl:
        if not os.path.exists(path):
            raise SystemExit(f"equiv: missing {path}")

    # Lay out the working folder
    # The checker refuses inputs reached through a symbolic link or lying in its own folder,
    # so it runs in the resolved folder with every input one level below.
    work = os.path.realpath(args.work)
    inputs = os.path.join(work, "in")
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(inputs)
    log(f"working in {work}")

    # Write the reference
    reference = os.path.join(inputs, "ref.v")
    command = ["gatesyn", "ref", "--top", top, "--threads", str(args.threads),
               "--findings", os.path.join(inputs, "findings.txt"), "-o", reference]
    for path in libraries:
        command += ["--lib", path]
    for port in args.remove_port:
        command += ["--remove-port", port]
    command += [os.path.abspath(path) for path in args.rtl]
    log(f"writing the reference from {len(args.rtl)} RTL files")
    with open(os.path.join(work, "ref.log"), "w") as stream:
        result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        print(open(os.path.join(work, "ref.log")).read()[-3000:])
        log(f"FAIL: the reference was not written (exit {result.returncode})")
        return 1

    # Copy the netlist and the stages
    log(f"copying {args.netlist}")
    tied = prepare_netlist(args.netlist, os.path.join(inputs, "net.v"), args.remove_port, args.scan_driver)
    log(f"removed outputs {' '.join(args.remove_port) or 'none'}, drove {tied} open scan inputs from {args.scan_driver}")
    try:
        shutil.copytree(args.stages, os.path.join(inputs, "stages"), copy_function=os.link)
    except OSError:
        shutil.rmtree(os.path.join(inputs, "stages"), ignore_errors=True)
        shutil.copytree(args.stages, os.path.join(inputs, "stages"))

    # Write the job
    constants = ", ".join(f"{name}: {value}" for name, value in (item.split("=", 1) for item in args.hold))
    job = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{top}'",
        f"verilog_design2_top: '{top}'",
        f"liberty_files: {quoted(libraries)}",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        f"clock: {quoted(clocks)}",
        # Glitches and crossings go unchecked with several clocks, and sign-off covers them
        "control_rule: off",
        f"constants: {{{constants}}}",
        "hints: ['in/stages']",
        f"threads: {args.threads}",
        f"budget_wall_s: {args.budget}",
        "report_json: report.json",
        "log_file: eqcheck.log",
    ]
    with open(os.path.join(work, "job.yaml"), "w") as stream:
        stream.write("\n".join(job) + "\n")

    # Run the check
    log(f"proving {top} with clocks {' '.join(clocks)}, {args.threads} threads, budget {args.budget} s")
    started = time.monotonic()
    with open(os.path.join(work, "run.log"), "w") as stream:
        process = subprocess.Popen(["eqcheck", "--config", "job.yaml"], cwd=work,
                                   stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            stream.write(line)
            if "Verdict" in line or "search is at work" in line or "diagnosis" in line:
                print(line.rstrip(), flush=True)
        status = process.wait()
    elapsed = time.monotonic() - started

    # Only exit 0 is a proof
    # Exit 2 is no answer within the budget, which can hide a real difference.
    if status == 0:
        log(f"PASS: equivalent in {elapsed:.0f} s")
        return 0
    log(f"FAIL: eqcheck exit {status} after {elapsed:.0f} s (see {work}/run.log)")
    return 1


if __name__ == "__main__":
    sys.exit(main())
