# Base-layer comparison of two layouts

import argparse
import re
import sys


def sections(path):
    """Statements of the COMPONENTS, NETS and SPECIALNETS sections of a DEF, by name."""
    found = {"COMPONENTS": {}, "NETS": {}, "SPECIALNETS": {}}
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if section is None:
                if words and words[0] in found:
                    section = words[0]
                continue
            if words[:2] == ["END", section]:
                section = None
                continue
            statement.append(line.strip())
            if line.rstrip().endswith(";"):
                text = " ".join(statement)
                statement = []
                match = re.match(r"-\s+(\S+)", text)
                if not match:
                    raise SystemExit(f"compare_layers: FAIL: cannot read '{text[:80]}' in {path}")
                found[section][match.group(1)] = text
    for name, statements in found.items():
        if not statements:
            raise SystemExit(f"compare_layers: FAIL: no {name} in {path}")
    return found


def main():
    parser = argparse.ArgumentParser(description="Check that a metal-only change kept every cell and every wire but those of the changed nets")
    parser.add_argument("before", help="DEF of the layout before the change")
    parser.add_argument("after", help="DEF of the layout after the change")
    parser.add_argument("--changed", action="append", default=[], help="net that the change may rewire")
    parser.add_argument("--changed-file", help="file of the nets that the change may rewire, one a line")
    parser.add_argument("--count", type=int, help="number of nets that the change must rewire")
    arguments = parser.parse_args()
    if arguments.changed_file:
        with open(arguments.changed_file) as handle:
            arguments.changed += [line.strip() for line in handle if line.strip()]
    if not arguments.changed:
        raise SystemExit("compare_layers: FAIL: no changed net given")

    before = sections(arguments.before)
    after = sections(arguments.after)
    misses = []

    # Every cell, fill included, stays in its place
    if before["COMPONENTS"] != after["COMPONENTS"]:
        names = sorted(set(before["COMPONENTS"]) ^ set(after["COMPONENTS"]))
        names += sorted(name for name in set(before["COMPONENTS"]) & set(after["COMPONENTS"])
                        if before["COMPONENTS"][name] != after["COMPONENTS"][name])
        misses.append(f"{len(names)} cells differ, the first {names[0]}")
    print(f"cells: {len(after['COMPONENTS'])} compared")

    # Every net but the changed ones keeps its connections and wires
    changed = set(arguments.changed)
    for name in changed:
        if name not in after["NETS"]:
            misses.append(f"changed net {name} is not in {arguments.after}")
    differing = sorted(name for name in set(before["NETS"]) | set(after["NETS"])
                       if name not in changed and before["NETS"].get(name) != after["NETS"].get(name))
    if differing:
        misses.append(f"{len(differing)} other nets differ, the first {differing[0]}")
    rewired = sorted(name for name in changed if before["NETS"].get(name) != after["NETS"].get(name))
    print(f"nets: {len(after['NETS'])} compared, {len(rewired)} of {len(changed)} changed nets rewired")
    if arguments.count is not None and len(rewired) != arguments.count:
        misses.append(f"{len(rewired)} nets rewired, not {arguments.count}")
    if before["SPECIALNETS"] != after["SPECIALNETS"]:
        misses.append("the supply nets differ")

    for miss in misses:
        print(f"fail  {miss}")
    print(f"compare_layers: {'FAIL' if misses else 'PASS'}")
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
