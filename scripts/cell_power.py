#!/usr/bin/env python3
"""Standard-cell power of a sign-off run"""

import argparse
import json
import os
import re
import sys
import time
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from rst_table import table  # noqa: E402

TOLERANCE_MW = 0.05
HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
REPORT_FIGURES = ["power_mw", "macro_power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw"]

# Cell families of the library
MACRO = re.compile(r"^(fakeram|fakeregfile)")
CLOCK_GATE = re.compile(r"^ICG")
REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC_DFF)")
BUFFER = re.compile(r"^(BUF|INV|CKINV|HB)")
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")

# Output pins through which a cell can drive a clock net
DRIVER_PINS = {"Y", "GCLK", "Q", "QN"}

PARTS = ["registers", "clock gates", "clock tree", "other logic"]


def say(message):
    print(message, flush=True)


class Failed(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def read_report(path):
    """Return the power check's figures in mW."""
    with open(path) as handle:
        report = json.load(handle)
    check = (report.get("checks") or {}).get("power")
    if not isinstance(check, dict) or not isinstance(check.get("figures"), dict):
        raise Failed(f"{path}: no checks.power.figures (power check status {check.get('status') if check else 'absent'})")
    figures = {}
    for name, figure in check["figures"].items():
        value = figure.get("value") if isinstance(figure, dict) else figure
        if isinstance(value, (int, float)):
            figures[name] = float(value)
    missing = [name for name in REPORT_FIGURES if name not in figures]
    if missing:
        raise Failed(f"{path}: checks.power.figures lacks {', '.join(missing)}")
    return figures, check.get("status")


def read_instances(path):
    """Return {instance: (cell, total W)} from the power check's table."""
    instances = {}
    failures = []
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != HEADER:
            raise Failed(f"{path}: header {header} is not {HEADER}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 6 or not fields[0] or not fields[1]:
                    raise ValueError("six fields expected")
                internal, switching, leakage, total = (float(field) for field in fields[2:])
                if abs(internal + switching + leakage - total) > 1e-9 + 1e-6 * abs(total):
                    raise ValueError("total is not the sum of its parts")
            except ValueError as error:
                failures.append(f"{path}:{number}: unparsed line ({error}): {line.strip()[:120]}")
                continue
            if fields[0] in instances:
                failures.append(f"{path}:{number}: {fields[0]} is listed twice")
            instances[fields[0]] = (fields[1], total)
    if failures:
        raise Failed("\n  ".join(failures[:10] + ([f"and {len(failures) - 10} more"] if len(failures) > 10 else [])))
    if not instances:
        raise Failed(f"{path}: no instances")
    return instances


def statements(handle, section):
    """Yield the statements of one DEF section, each joined onto one line."""
    inside = False
    parts = []
    for line in handle:
        text = line.strip()
        if not inside:
            if text.startswith(section + " "):
                inside = True
            continue
        if text.startswith("END " + section):
            return
        parts.append(text)
        if text.endswith(";"):
            yield " ".join(parts)
            parts = []
    raise Failed(f"DEF section {section} is missing or not closed")


def connections(statement):
    """Return the (instance, pin) pairs of a net statement, which stand before its first + option."""
    pairs = []
    tokens = statement.split()
    index = 2
    while index < len(tokens):
        token = tokens[index]
        if token == "(":
            end = tokens.index(")", index)
            group = tokens[index + 1:end]
            if len(group) < 2:
                raise Failed(f"DEF net {tokens[1]}: unparsed connection {' '.join(tokens[index:end + 1])}")
            pairs.append((plain(group[0]), group[1]))
            index = end + 1
        elif token in ("+", ";"):
            break
        else:
            raise Failed(f"DEF net {tokens[1]}: unparsed token {token}")
    return pairs


def read_def(path):
    """Return {instance: cell} and {clock net: driving instance or None for a port}."""
    components = {}
    clock_nets = {}
    with open(path) as handle:
        for statement in statements(handle, "COMPONENTS"):
            tokens = statement.split()
            if len(tokens) < 3 or tokens[0] != "-":
                raise Failed(f"{path}: unparsed component {statement[:120]}")
            name = plain(tokens[1])
            if name in components:
                raise Failed(f"{path}: component {name} is placed twice")
            components[name] = tokens[2]
        for statement in statements(handle, "NETS"):
            if not re.search(r"\+\s+USE\s+CLOCK\b", statement):
                continue
            if not statement.startswith("- "):
                raise Failed(f"{path}: unparsed net {statement[:120]}")
            net = plain(statement.split()[1])
            drivers = [instance for instance, pin in connections(statement)
                       if instance == "PIN" or (pin in DRIVER_PINS and instance in components)]
            if len(drivers) != 1:
                raise Failed(f"{path}: clock net {net} has {len(drivers)} drivers")
            clock_nets[net] = None if drivers[0] == "PIN" else drivers[0]
    if not components:
        raise Failed(f"{path}: no components")
    if not clock_nets:
        raise Failed(f"{path}: no net with USE CLOCK")
    return components, clock_nets


def read_macro_limits(path):
    with open(path, "rb") as handle:
        limits = tomllib.load(handle)
    figures = (limits.get("power") or {}).get("macro_mw")
    if not isinstance(figures, dict) or not figures:
        raise Failed(f"{path}: no [power.macro_mw]")
    return {name: float(value) for name, value in figures.items()}


def classify(instances, components, clock_nets):
    """Return {part: [instances]}, the macros apart, and notes on the clock tree."""
    drivers = {instance for instance in clock_nets.values() if instance}
    parts = {part: [] for part in ["macros"] + PARTS}
    notes = []
    for name, (cell, _) in instances.items():
        if MACRO.match(cell):
            parts["macros"].append(name)
        elif CLOCK_GATE.match(cell):
            parts["clock gates"].append(name)
        elif REGISTER.match(cell):
            parts["registers"].append(name)
        elif name in drivers and BUFFER.match(cell):
            parts["clock tree"].append(name)
        else:
            parts["other logic"].append(name)

    # Check the tree against the cells' and instances' names
    odd = sorted(name for name in drivers if not (BUFFER.match(instances[name][0]) or CLOCK_GATE.match(instances[name][0])
                                                   or REGISTER.match(instances[name][0])))
    if odd:
        notes.append(f"{len(odd)} clock nets are driven by logic, counted as other logic: "
                     + ", ".join(f"{name} ({instances[name][0]})" for name in odd[:5]))
    unnamed = sorted(name for name in parts["clock tree"] if not name.startswith(("clkbuf", "clkload")))
    if unnamed:
        notes.append(f"{len(unnamed)} tree buffers or inverters have no tree name: "
                     + ", ".join(f"{name} ({instances[name][0]})" for name in unnamed[:5]))
    loose = sorted(name for name in parts["other logic"] if name.startswith(("clkbuf", "clkload")))
    if loose:
        notes.append(f"{len(loose)} instances with tree names drive no clock net, counted as other logic: "
                     + ", ".join(loose[:5]))
    return parts, notes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True)
    parser.add_argument("--instances", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--limits")
    parser.add_argument("--max-mw", type=float, required=True)
    parser.add_argument("--table")
    arguments = parser.parse_args()
    started = time.time()
    failures = []

    # Read the inputs
    say(f"report {arguments.report}")
    figures, status = read_report(arguments.report)
    say(f"  power check {status}: {', '.join(f'{name} {figures[name]:.2f}' for name in REPORT_FIGURES)}")
    say(f"instances {arguments.instances}")
    instances = read_instances(arguments.instances)
    say(f"  {len(instances)} instances, {sum(total for _, total in instances.values()) * 1e3:.2f} mW")
    say(f"DEF {arguments.def_path}")
    components, clock_nets = read_def(arguments.def_path)
    say(f"  {len(components)} components, {len(clock_nets)} clock nets, "
        f"{sum(1 for driver in clock_nets.values() if driver is None)} from ports")

    # Match the table with the layout
    absent = sorted(set(instances) - set(components))
    if absent:
        raise Failed(f"{len(absent)} instances of the table are not in the DEF: {', '.join(absent[:5])}")
    unlisted = sorted(set(components) - set(instances))
    if unlisted:
        raise Failed(f"{len(unlisted)} components of the DEF are not in the table: {', '.join(unlisted[:5])}")
    differ = sorted(name for name, (cell, _) in instances.items() if components[name] != cell)
    if differ:
        raise Failed(f"{len(differ)} instances have another cell in the DEF: "
                     + ", ".join(f"{name} ({instances[name][0]}, {components[name]})" for name in differ[:5]))

    # Sort the instances
    parts, notes = classify(instances, components, clock_nets)
    for note in notes:
        say(f"  note: {note}")

    def milliwatts(names):
        return sum(instances[name][1] for name in names) * 1e3

    physical = [name for name in parts["other logic"] if PHYSICAL.match(instances[name][0])]
    say(f"  other logic holds {len(physical)} fillers, taps and decaps at {milliwatts(physical):.2f} mW")
    if milliwatts(physical):
        failures.append(f"fillers, taps and decaps draw {milliwatts(physical):.4f} mW, where none is expected")

    # Split the macros
    macro_liberty = milliwatts(parts["macros"])
    macro_fixed = figures["macro_power_mw"] - macro_liberty
    macro_rows = [("macros, Liberty", len(parts["macros"]), macro_liberty),
                  ("macros, fixed workload figures", len(parts["macros"]), macro_fixed)]
    say(f"  macros: {macro_liberty:.2f} mW from Liberty, {macro_fixed:.2f} mW of {figures['macro_power_mw']:.2f} mW "
        "fixed")
    if arguments.limits:
        per_macro = read_macro_limits(arguments.limits)
        counts = {}
        for name in parts["macros"]:
            counts[instances[name][0]] = counts.get(instances[name][0], 0) + 1
        stray = sorted(set(per_macro) - set(counts))
        if stray:
            failures.append(f"[power.macro_mw] of {arguments.limits} names macros that are not placed: {', '.join(stray)}")
        stated = sum(per_macro.get(cell, 0.0) * count for cell, count in counts.items())
        say(f"  fixed macro figures: {macro_fixed:.2f} mW in the report, {stated:.2f} mW from [power.macro_mw] "
            f"of {arguments.limits}")
        if abs(stated - macro_fixed) > TOLERANCE_MW:
            failures.append(f"fixed macro figures: {macro_fixed:.2f} mW in the report, {stated:.2f} mW in the limits")

    # Add up
    rows = [(part, len(parts[part]), milliwatts(parts[part])) for part in PARTS]
    cell_mw = sum(row[2] for row in rows)
    total = cell_mw + macro_liberty + macro_fixed
    rows = macro_rows + rows + [("standard cells", sum(row[1] for row in rows), cell_mw),
                                ("total", len(instances), total)]
    if abs(total - figures["power_mw"]) > TOLERANCE_MW:
        failures.append(f"the parts add up to {total:.2f} mW, the report gives {figures['power_mw']:.2f} mW")
    clock_mw = milliwatts(parts["clock tree"] + parts["clock gates"])
    say(f"  report groups: clock {figures['clock_power_mw']:.2f}, sequential {figures['sequential_power_mw']:.2f}, "
        f"combinational {figures['combinational_power_mw']:.2f} mW; here clock tree and gates {clock_mw:.2f}, "
        f"registers {milliwatts(parts['registers']):.2f}, other logic {milliwatts(parts['other logic']):.2f} mW")

    # Print the table
    width = max(len(row[0]) for row in rows)
    say("")
    say(f"{'part'.ljust(width)}  {'instances':>9}  {'mW':>7}")
    say(f"{'-' * width}  {'-' * 9}  {'-' * 7}")
    for part, count, power in rows:
        if part == "standard cells":
            say(f"{'-' * width}  {'-' * 9}  {'-' * 7}")
        say(f"{part.ljust(width)}  {count:>9}  {power:>7.2f}")
    say("")
    if arguments.table:
        lines = [f"Power of {arguments.report} on its workload.", ""]
        lines += table(["part", "instances", "mW"], [[part, str(count), f"{power:.2f}"] for part, count, power in rows])
        with open(arguments.table, "w") as handle:
            handle.write("\n".join(lines))
        say(f"table written to {arguments.table}")

    # Judge
    if cell_mw > arguments.max_mw:
        failures.append(f"standard-cell power {cell_mw:.2f} mW is over {arguments.max_mw} mW")
    for failure in failures:
        say(f"  fail: {failure}")
    say(f"run time {time.time() - started:.0f} s")
    say(f"cell power: {'FAIL' if failures else 'PASS'} {cell_mw:.2f} mW (limit {arguments.max_mw:g})")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (Failed, OSError, ValueError, KeyError, tomllib.TOMLDecodeError) as error:
        say(f"  fail: {error}")
        say("cell power: FAIL")
        sys.exit(1)
