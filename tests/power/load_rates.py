#!/usr/bin/env python3
"""Load rates of register groups"""

import argparse
import json
import os
import re
import shlex
import subprocess
import threading
import time

REPOSITORY = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
PROBE_MODULE = "load_rate_probe"
PROBE_FILE = "load_rate_probe.sv"
PROGRESS_CYCLES = 50000


def say(message):
    print(message, flush=True)


def finish(failures):
    for failure in failures[:30]:
        say(f"  {failure}")
    say(f"load rates: {'FAIL' if failures else 'PASS'}")
    raise SystemExit(1 if failures else 0)


def make_variable(makefile, name):
    """Return a variable of a make include, with $(NAME) references to its own variables expanded."""
    values = {}
    with open(makefile) as handle:
        for line in handle:
            match = re.match(r"\s*([A-Za-z_][A-Za-z0-9_]*)\s*(?::=|\?=|=)\s*(.*?)\s*$", line)
            if match:
                values[match.group(1)] = match.group(2)
    if name not in values:
        raise SystemExit(f"load rates: FAIL\n  {name} is not set in {makefile}")

    def expand(text, depth=0):
        if depth > 10:
            return text
        return re.sub(r"\$\((\w+)\)", lambda match: expand(values.get(match.group(1), ""), depth + 1), text)

    return expand(values[name])


def read_groups(path):
    """Parse the groups file into (name, registers, expression) rows."""
    groups = []
    failures = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.rstrip("\n")
            if not text.strip() or text.lstrip().startswith("#"):
                continue
            fields = text.split("\t")
            if len(fields) != 3 or not all(field.strip() for field in fields):
                failures.append(f"{path}:{number}: expected name, register count and expression, separated by tabs")
                continue
            name, count, expression = (field.strip() for field in fields)
            if not re.fullmatch(r"\d+", count):
                failures.append(f"{path}:{number}: register count '{count}' is not a whole number")
                continue
            if ";" in expression:
                failures.append(f"{path}:{number}: expression holds a semicolon")
                continue
            if any(name == group[0] for group in groups):
                failures.append(f"{path}:{number}: group {name} is given twice")
                continue
            groups.append((name, int(count), expression))
    if not groups and not failures:
        failures.append(f"{path}: no groups")
    return groups, failures


def pick_plusargs(bench, case):
    """Return the plusargs entry of the bench whose test list or run name is the case."""
    matches = []
    for entry in bench.get("plusargs") or []:
        words = entry.split()
        run_name = ",".join(word.lstrip("+") for word in words)
        tests = [test for word in words if word.startswith("+test=") for test in word[6:].split(",")]
        if case == run_name or case in tests:
            matches.append(entry)
    return matches


def write_probe(path, bench_top, dut, clock, reset, groups):
    """Write the probe module and its bind, one expression a line so that messages name the group."""
    def resolve(expression):
        return expression.replace("$dut", dut)

    lines = [
        "// Load-rate probe, written by tests/power/load_rates.py",
        "",
        f"module {PROBE_MODULE};",
        "",
        f"  localparam int GROUPS = {len(groups)};",
        "",
        "  longint cycles = 0;",
        "  longint loads [GROUPS];",
        "  longint unknowns [GROUPS];",
        "  logic [GROUPS-1:0] sample;",
        "  logic [GROUPS-1:0] unknown;",
        "",
        "  initial begin",
        "    foreach (loads[i]) begin",
        "      loads[i] = 0;",
        "      unknowns[i] = 0;",
        "    end",
    ]
    for index, (name, _, expression) in enumerate(groups):
        lines.append(f"    if ($bits({resolve(expression)}) != 1)  // group {name}")
        lines.append(f"      $display(\"LOAD_RATES width {index} %0d\", $bits({resolve(expression)}));  // group {name}")
    lines += [
        "  end",
        "",
        "  // Sample before the edge's own updates",
        f"  always @(posedge {resolve(clock)}) begin",
    ]
    for index, (name, _, expression) in enumerate(groups):
        lines.append(f"    unknown[{index}] = $isunknown({resolve(expression)});  // group {name}")
        lines.append(f"    sample[{index}] = |({resolve(expression)});  // group {name}")
    lines += [
        f"    if ({resolve(reset)} === 1'b1) begin",
        "      cycles++;",
        "      for (int i = 0; i < GROUPS; i++) begin",
        "        if (unknown[i])",
        "          unknowns[i]++;",
        "        else if (sample[i])",
        "          loads[i]++;",
        "      end",
        f"      if (cycles % {PROGRESS_CYCLES} == 0)",
        "        $display(\"LOAD_RATES progress %0d\", cycles);",
        "    end",
        "  end",
        "",
        "  final begin",
        "    $display(\"LOAD_RATES cycles %0d\", cycles);",
        "    for (int i = 0; i < GROUPS; i++)",
        "      $display(\"LOAD_RATES group %0d %0d %0d\", i, loads[i], unknowns[i]);",
        "  end",
        "",
        "endmodule",
        "",
        f"bind {bench_top} {PROBE_MODULE} u_{PROBE_MODULE} ();",
    ]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def simulate(command, work, log, timeout):
    """Run the bench, echo its notes, return (status, lines, seconds, timed out)."""
    start = time.time()
    lines = []
    timed_out = threading.Event()
    with open(log, "w") as handle:
        handle.write(" ".join(shlex.quote(word) for word in command) + "\n")
        handle.flush()
        process = subprocess.Popen(command, cwd=work, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                   start_new_session=True)

        def stop():
            timed_out.set()
            os.killpg(process.pid, 9)

        timer = threading.Timer(timeout, stop)
        timer.start()
        for line in process.stdout:
            handle.write(line)
            handle.flush()
            text = line.rstrip("\n")
            lines.append(text)
            if text.startswith("LOAD_RATES progress"):
                say(f"  {int(text.split()[2]):,} cycles after reset, {time.time() - start:.0f} s")
            elif text.startswith("[") or "BENCH" in text or re.search(r"\berror\b", text, re.IGNORECASE):
                say(f"  {text}")
        status = process.wait()
        timer.cancel()
    return status, lines, time.time() - start, timed_out.is_set()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--groups", required=True)
    parser.add_argument("--case", default="workload")
    parser.add_argument("--work", required=True)
    parser.add_argument("--simulator", help="the simulator command, followed by the top; default SIM of tools/tools.mk")
    parser.add_argument("--timeout", type=float, default=1800)
    parser.add_argument("--root", help="folder that the design's paths are relative to; default: the nearest folder "
                        "above the design file that holds them")
    parser.add_argument("--dut", default="dut")
    parser.add_argument("--clock", default="$dut.clk")
    parser.add_argument("--reset", default="$dut.core_rst_n", help="active-high release of the core reset")
    arguments = parser.parse_args()
    started = time.time()

    # Read the design and the groups
    with open(arguments.design) as handle:
        design = json.load(handle)
    bench = design.get("bench") or {}
    for key in ("top", "files"):
        if not bench.get(key):
            finish([f"{arguments.design}: bench has no {key}"])
    if not design.get("files"):
        finish([f"{arguments.design}: no RTL files"])
    groups, failures = read_groups(arguments.groups)
    if failures:
        finish(failures)
    matches = pick_plusargs(bench, arguments.case)
    if len(matches) != 1:
        choices = "; ".join(bench.get("plusargs") or [])
        finish([f"case {arguments.case} matches {len(matches)} plusargs entries of the bench ({choices})"])
    plusargs = matches[0].split()

    # Take a case folder that the design description names from the project's root, since the run is elsewhere
    plusargs = [f"+cases={os.path.join(REPOSITORY, word[7:].rstrip('/'))}/" if word.startswith("+cases=") else word
                for word in plusargs]
    say(f"design {arguments.design}: {len(design['files'])} RTL files, bench {bench['top']}, case {' '.join(plusargs)}")
    say(f"groups {arguments.groups}: {len(groups)} groups, {sum(group[1] for group in groups)} registers")

    # Find the folder that the design's paths start from
    root = arguments.root
    folder = os.path.dirname(os.path.abspath(arguments.design))
    while root is None:
        if all(os.path.exists(os.path.join(folder, path)) for path in design["files"]):
            root = folder
        elif os.path.dirname(folder) == folder:
            finish([f"no folder above {arguments.design} holds its RTL files; give --root"])
        folder = os.path.dirname(folder)
    say(f"sources from {root}")

    # Gather the sources
    def source(path):
        return path if os.path.isabs(path) else os.path.join(root, path)

    files = [source(path) for path in design["files"] + bench["files"]]
    includes = [source(path) for path in (design.get("inc") or []) + (bench.get("inc") or [])]
    data = [source(path) for path in bench.get("data") or []]
    missing = [path for path in files + includes + data if not os.path.exists(path)]
    if missing:
        finish([f"missing: {path}" for path in missing])

    # Link the bench data into the work folder, where the bench finds it as it would from the sources' root
    work = os.path.abspath(arguments.work)
    os.makedirs(work, exist_ok=True)
    base = os.path.commonpath([os.path.abspath(path) for path in files + data])
    for path in data:
        link = os.path.join(work, os.path.relpath(os.path.abspath(path), base))
        os.makedirs(os.path.dirname(link), exist_ok=True)
        if os.path.islink(link):
            os.remove(link)
        if os.path.exists(link):
            finish([f"{link} is in the way of the bench data"])
        os.symlink(os.path.abspath(path), link)
        say(f"data {path} linked as {os.path.relpath(link, work)}")

    # Write the probe
    dut = f"{bench['top']}.{arguments.dut}"
    probe = os.path.join(work, PROBE_FILE)
    write_probe(probe, bench["top"], dut, arguments.clock, arguments.reset, groups)
    say(f"probe {probe}: clock {arguments.clock.replace('$dut', dut)}, counting while "
        f"{arguments.reset.replace('$dut', dut)} is 1")

    # Build the command
    simulator = arguments.simulator or make_variable(os.path.join(REPOSITORY, "tools", "tools.mk"), "SIM")
    defines = [f"+define+{name}" for name in (design.get("defines") or []) + (bench.get("defines") or [])]
    period = [f"+period_ns={design['clocks'][0]['period_ns']}"] if design.get("clocks") else []
    command = (shlex.split(simulator) + [bench["top"]] + defines + [f"+incdir+{path}" for path in includes]
               + files + [probe] + plusargs + period)

    # Simulate
    log = os.path.join(work, f"{arguments.case}.log")
    say(f"simulating {bench['top']} {' '.join(plusargs + period)} (log {log}, time-out {arguments.timeout:.0f} s)")
    try:
        status, lines, seconds, timed_out = simulate(command, work, log, arguments.timeout)
    except OSError as error:
        finish([f"simulator did not start: {error}"])
    say(f"simulation ended with status {status} after {seconds:.0f} s")

    # Judge the run
    failures = []
    if timed_out:
        failures.append(f"simulation stopped by the time-out after {arguments.timeout:.0f} s")
    if status != 0:
        failures.append(f"simulator exit status {status}")
    verdicts = [line.strip() for line in lines if line.strip() in ("BENCH PASS", "BENCH FAIL")]
    if verdicts != ["BENCH PASS"]:
        failures.append(f"bench verdict {verdicts or 'missing'}")
    for line in lines:
        if PROBE_FILE in line:
            number = re.search(PROBE_FILE + r":(\d+)", line)
            group = ""
            if number:
                with open(probe) as handle:
                    text = handle.read().splitlines()
                index = int(number.group(1)) - 1
                if 0 <= index < len(text) and "// group " in text[index]:
                    group = f" (group {text[index].split('// group ', 1)[1]})"
            failures.append(f"probe: {line.strip()}{group}")

    # Collect the counts
    cycles = None
    counts = {}
    for line in lines:
        words = line.split()
        if len(words) == 3 and words[:2] == ["LOAD_RATES", "cycles"]:
            cycles = int(words[2])
        elif len(words) == 5 and words[:2] == ["LOAD_RATES", "group"]:
            counts[int(words[2])] = (int(words[3]), int(words[4]))
        elif len(words) == 4 and words[:2] == ["LOAD_RATES", "width"]:
            failures.append(f"group {groups[int(words[2])][0]}: expression is {words[3]} bits wide, not 1")
    if cycles is None:
        failures.append("no cycle count from the probe")
    elif cycles == 0:
        failures.append("the core reset was never released")
    for index, (name, _, expression) in enumerate(groups):
        if index not in counts:
            failures.append(f"group {name}: no count from the probe")
        elif counts[index][1]:
            failures.append(f"group {name}: {expression} is X or Z in {counts[index][1]} cycles")

    # Print the table
    if cycles:
        rows = [("group", "registers", "load cycles", "cycles", "rate")]
        weighted = 0.0
        registers = 0
        for index, (name, count, _) in enumerate(groups):
            if index in counts:
                loads = counts[index][0]
                rows.append((name, str(count), str(loads), str(cycles), f"{loads / cycles:.4f}"))
                weighted += count * loads / cycles
                registers += count
            else:
                rows.append((name, str(count), "-", str(cycles), "-"))
        if registers and len(counts) == len(groups):
            rows.append(("weighted", str(registers), "", str(cycles), f"{weighted / registers:.4f}"))
        widths = [max(len(row[column]) for row in rows) for column in range(5)]
        say("")
        for number, row in enumerate(rows):
            if number == len(rows) - 1 and row[0] == "weighted":
                say("  ".join("-" * width for width in widths))
            cells = [row[0].ljust(widths[0])] + [cell.rjust(width) for cell, width in zip(row[1:], widths[1:])]
            say("  ".join(cells))
            if number == 0:
                say("  ".join("-" * width for width in widths))
        say("")
    say(f"run time {time.time() - started:.0f} s")
    finish(failures)


if __name__ == "__main__":
    try:
        main()
    except (OSError, ValueError, KeyError) as error:
        finish([f"{type(error).__name__}: {error}"])
