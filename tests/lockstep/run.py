#!/usr/bin/env python3
"""Lockstep of two releases"""

import argparse
import filecmp
import glob
import os
import re
import shlex
import subprocess
import threading
import time

REPOSITORY = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
HERE = os.path.dirname(os.path.abspath(__file__))
TOP = "bhujia_lzp"
CASE_FILES = ["meta.hex", "frames.hex", "bytes.hex", "cands.hex", "seqs.hex", "seqidx.hex"]
PREFIXES = {"reference": "ref_", "design": "dut_"}


class Failure(Exception):
    pass


def say(message):
    print(message, flush=True)


def simulator_from_tools():
    """The SIM command of tools/tools.mk."""
    path = os.path.join(REPOSITORY, "tools", "tools.mk")
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*SIM\s*[:?]?=\s*(.*\S)\s*$", line)
            if match:
                if "$" in match.group(1):
                    raise Failure(f"SIM in {path} names a make variable: {match.group(1)}")
                return match.group(1)
    raise Failure(f"no SIM in {path}")


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def balanced(text, start):
    """End index just past the parenthesis group opening at start."""
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "(":
            depth += 1
        elif text[index] == ")":
            depth -= 1
            if depth == 0:
                return index + 1
    raise Failure("unbalanced parentheses in the top's header")


def top_ports(tree):
    """Name, direction and width of each port of the top, in order."""
    path = os.path.join(tree, "rtl", TOP + ".sv")
    text = strip_comments(open(path).read())
    match = re.search(r"\bmodule\s+" + TOP + r"\b", text)
    if not match:
        raise Failure(f"no module {TOP} in {path}")
    position = match.end()
    while text[position].isspace():
        position += 1
    if text[position] == "#":
        position = balanced(text, text.index("(", position))
    opening = text.index("(", position)
    body = text[opening + 1:balanced(text, opening) - 1]

    # Walk the ANSI list, where a port without a direction takes the one before it
    ports = []
    direction = None
    width = 1
    for item in body.split(","):
        item = " ".join(item.split())
        if not item:
            continue
        declaration = re.fullmatch(r"(input|output|inout)\s+(?:(?:wire|logic|reg|var)\s+)*(?:signed\s+)?"
                                   r"(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?([A-Za-z_]\w*)", item)
        if declaration:
            direction = declaration.group(1)
            high, low = declaration.group(2), declaration.group(3)
            width = abs(int(high) - int(low)) + 1 if high is not None else 1
            name = declaration.group(4)
        elif re.fullmatch(r"[A-Za-z_]\w*", item) and direction:
            name = item
        else:
            raise Failure(f"{path}: cannot read the port declaration '{item}'")
        ports.append((name, direction, width))
    if not any(direction == "output" for _, direction, _ in ports):
        raise Failure(f"{path}: no output ports found")
    return ports


def copy_renamed(tree, prefix, folder):
    """Copy the RTL and the bench's models with every module and package name prefixed."""
    sources = [os.path.join(tree, "tb", "lzp_fault_pkg.sv")]
    sources += sorted(glob.glob(os.path.join(tree, "tb", "macros", "*.sv")))
    sources += sorted(glob.glob(os.path.join(tree, "rtl", "*.sv")))
    for path in sources:
        if not os.path.isfile(path):
            raise Failure(f"missing {path}")
    texts = {path: open(path).read() for path in sources}

    # Collect the declared names of the whole tree, then rename each use
    names = set()
    for text in texts.values():
        names.update(re.findall(r"^\s*(?:module|macromodule|package|interface|program|primitive)\s+"
                                r"(?:(?:automatic|static)\s+)?([A-Za-z_]\w*)", strip_comments(text), flags=re.M))
    if TOP not in names:
        raise Failure(f"no module {TOP} among the sources of {tree}")
    pattern = re.compile(r"(?<![\w$.])(" + "|".join(sorted(names, key=len, reverse=True)) + r")(?![\w$])")
    os.makedirs(folder, exist_ok=True)
    for stale in glob.glob(os.path.join(folder, "*.sv")):
        os.remove(stale)
    copies = []
    for path in sources:
        copy = os.path.join(folder, prefix + os.path.basename(path))
        with open(copy, "w") as handle:
            handle.write(pattern.sub(lambda match: prefix + match.group(1), texts[path]))
        copies.append(copy)
    return copies, len(names)


def write_ports(ports, path):
    """Both tops' instances and the compare of every output, for the testbench to include."""
    outputs = [(name, width) for name, direction, width in ports if direction == "output"]
    lines = ["// Ports of both designs", ""]
    for side in PREFIXES.values():
        for name, width in outputs:
            if width > 64:
                raise Failure(f"output {name} is wider than 64 bits")
            lines.append(f"  wire [{width - 1}:0] {side}{name};")
        lines.append("")
    for side in PREFIXES.values():
        connections = [f"    .{name} ({side + name if direction == 'output' else name})"
                       for name, direction, _ in ports]
        lines.append(f"  {side}{TOP} u_{side.rstrip('_')} (")
        lines.append(",\n".join(connections))
        lines.append("  );")
        lines.append("")
    lines.append("  function automatic void compare_ports(int clock, bit rising);")
    for name, width in outputs:
        reference = PREFIXES["reference"] + name
        design = PREFIXES["design"] + name
        lines.append(f"    check_port(\"{name}\", {width}, 64'({reference}), 64'({design}), clock, rising);")
    lines.append("  endfunction")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return [name for name, _ in outputs]


def check_cases(reference, design, names):
    """Case folders of the reference, which the design must hold unchanged."""
    root = os.path.join(reference, "tests", "cases")
    found = sorted(entry for entry in os.listdir(root) if os.path.isdir(os.path.join(root, entry)))
    if not found:
        raise Failure(f"no cases in {root}")
    chosen = names or found
    for name in chosen:
        if name not in found:
            raise Failure(f"no case {name} in {root}")
        for file in CASE_FILES:
            mine = os.path.join(root, name, file)
            theirs = os.path.join(design, "tests", "cases", name, file)
            if not os.path.isfile(mine):
                raise Failure(f"missing {mine}")
            if not os.path.isfile(theirs) or not filecmp.cmp(mine, theirs, shallow=False):
                raise Failure(f"{theirs} is missing or differs from the reference's")
    return root, chosen


def simulate(command, case, log, timeout):
    """Run one case, echo its notes and failures, and return its verdict."""
    say(f"{case}: simulating (log {log})")
    start = time.time()
    lines = []
    with open(log, "w") as handle:
        handle.write(" ".join(shlex.quote(word) for word in command) + "\n")
        try:
            process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        except OSError as error:
            return {"case": case, "failures": [f"simulator did not start: {error}"], "seconds": 0.0,
                    "cycles": None, "beats": None}
        timer = threading.Timer(timeout, process.kill)
        timer.start()
        for line in process.stdout:
            handle.write(line)
            line = line.rstrip("\n")
            lines.append(line)
            if line.startswith(("note:", "fail:", "result:")):
                say(f"  {case}: {line}")
        status = process.wait()
        timer.cancel()
    seconds = time.time() - start

    # Judge the run
    failures = [line for line in lines if line.startswith("fail:")]
    results = [line for line in lines if line.startswith("result:")]
    verdict = {"case": case, "seconds": seconds, "cycles": None, "beats": None}
    if seconds >= timeout:
        failures.append(f"stopped after {timeout} s")
    if status != 0:
        failures.append(f"simulator exit status {status}")
    passed = re.fullmatch(r"result: PASS case \S+: (\d+) cycles compared, (\d+) sequence beats from the reference, "
                          r"(\d+) from the design", results[0]) if len(results) == 1 else None
    if passed:
        verdict["cycles"] = int(passed.group(1))
        verdict["beats"] = (int(passed.group(2)), int(passed.group(3)))
    elif not any(line.startswith("result: FAIL") for line in results):
        failures.append("no result line")
        failures += lines[-5:]
    verdict["failures"] = failures
    return verdict


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference", required=True, help="source tree of the reference release")
    parser.add_argument("--design", required=True, help="source tree of the release under test")
    parser.add_argument("--work", required=True)
    parser.add_argument("--simulator", help="simulator command ending in its top option (default: SIM of tools.mk)")
    parser.add_argument("--case", nargs="+", dest="cases", help="cases to run (default: all)")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=300, help="seconds for one case")
    arguments = parser.parse_args()

    # Check that both tops have the same ports
    simulator = arguments.simulator or simulator_from_tools()
    reference = os.path.abspath(arguments.reference)
    design = os.path.abspath(arguments.design)
    ports = top_ports(reference)
    if top_ports(design) != ports:
        raise Failure(f"the ports of {TOP} differ between {reference} and {design}")

    # Copy both trees with prefixed names, and write the port include
    work = os.path.abspath(arguments.work)
    sources = []
    for side, tree in (("reference", reference), ("design", design)):
        copies, count = copy_renamed(tree, PREFIXES[side], os.path.join(work, side))
        say(f"{side}: {len(copies)} files from {tree}, {count} modules and packages renamed with {PREFIXES[side]}")
        sources += copies
    outputs = write_ports(ports, os.path.join(work, "lockstep_ports.svh"))
    say(f"{TOP}: {len(ports)} ports, comparing the outputs {' '.join(outputs)}")
    cases_root, cases = check_cases(reference, design, arguments.cases)

    # Simulate each case in turn
    logs = os.path.join(work, "logs")
    os.makedirs(logs, exist_ok=True)
    command = shlex.split(simulator) + ["lockstep_tb", "+incdir+" + work] + sources
    command.append(os.path.join(HERE, "lockstep_tb.sv"))
    verdicts = []
    for case in cases:
        plusargs = [f"+case={case}", f"+case_dir={os.path.join(cases_root, case)}", f"+seed={arguments.seed}"]
        verdict = simulate(command + plusargs, case, os.path.join(logs, case + ".log"), arguments.timeout)
        verdicts.append(verdict)
        say(f"{case}: {'FAIL' if verdict['failures'] else 'PASS'} after {verdict['seconds']:.1f} s")

    # Summarize
    say("")
    say(f"{'case':<10} {'result':<7} {'cycles':>9} {'beats':>7} {'seconds':>8}")
    for verdict in verdicts:
        beats = verdict["beats"][0] if verdict["beats"] else "-"
        cycles = verdict["cycles"] if verdict["cycles"] is not None else "-"
        result = "FAIL" if verdict["failures"] else "PASS"
        say(f"{verdict['case']:<10} {result:<7} {cycles:>9} {beats:>7} {verdict['seconds']:>8.1f}")
    say(f"total {sum(verdict['seconds'] for verdict in verdicts):.1f} s")
    failed = [verdict for verdict in verdicts if verdict["failures"]]
    for verdict in failed:
        for failure in verdict["failures"][:6]:
            say(f"  {verdict['case']}: {failure}")
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        status = main()
    except Exception as error:
        say(f"error: {type(error).__name__}: {error}")
        status = 1
    say(f"lockstep: {'FAIL' if status else 'PASS'}")
    raise SystemExit(status)
