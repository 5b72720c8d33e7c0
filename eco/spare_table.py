# Table of the spare cells

import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))

from rst_table import table  # noqa: E402

SPARE = re.compile(r"(spare_[a-z]+_\d+)_([a-z]+\d*)(?:_\d+)?$")
PLACED = re.compile(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)")
PIN = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def statements(stream, section):
    """Statements of one DEF section, each joined from its lines up to the semicolon."""
    inside = False
    text = []
    for line in stream:
        words = line.split()
        if not inside:
            if words[:1] == [section]:
                inside = True
            continue
        if words[:2] == ["END", section]:
            return
        text.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(text)
            text = []
    raise ValueError(f"no END {section}")


LOGIC_SKIP = re.compile(r"^(FILLER|TAPCELL|DECAP|TIEHI|TIELO|fakeram|fakeregfile)")


def read_spares(path):
    """Spare cells with master and origin in um, the clock net of each spare flop, and the origins in um of the
    logic cells, spares, fill, taps, ties and macros left out."""
    units = None
    cells = {}
    clocks = {}
    origins = []
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
                break
        if units is None:
            raise ValueError(f"{path}: no UNITS DISTANCE MICRONS")
        for statement in statements(stream, "COMPONENTS"):
            words = statement.split()
            if len(words) < 3 or words[0] != "-":
                raise ValueError(f"component statement not read: {statement[:80]}")
            spare = words[1].startswith("spare_")
            if not spare and LOGIC_SKIP.match(words[2]):
                continue
            if spare and not SPARE.match(words[1]):
                raise ValueError(f"spare {words[1]} does not follow spare_<unit>_<index>_<kind>")
            placed = PLACED.search(statement)
            if placed is None:
                raise ValueError(f"{'spare' if spare else 'cell'} {words[1]} is not placed")
            origin = (int(placed.group(2)) / units, int(placed.group(3)) / units)
            if spare:
                cells[words[1]] = (words[2], *origin)
            else:
                origins.append(origin)
        if not cells:
            raise ValueError(f"{path}: no spare cells")
        if not origins:
            raise ValueError(f"{path}: no logic cells")
        flops = {name for name, cell in cells.items() if cell[0].startswith("DFF")}
        for statement in statements(stream, "NETS"):
            words = statement.split()
            if len(words) < 2 or words[0] != "-":
                raise ValueError(f"net statement not read: {statement[:80]}")
            connections = statement.split("+")[0]
            for inst, pin in PIN.findall(connections):
                if inst in flops and pin == "CLK":
                    clocks[inst] = words[1]
    missing = sorted(flops - set(clocks))
    if missing:
        raise ValueError(f"spare flops with an open clock pin: {', '.join(missing[:5])}")
    return cells, clocks, origins


def distances(origins, rows):
    """Distance in um from each logic cell to the centre of the nearest spare group, sorted."""
    centres = [(float(row[1]), float(row[2])) for row in rows]
    return sorted(min(((x - cx) ** 2 + (y - cy) ** 2) ** 0.5 for cx, cy in centres) for x, y in origins)


def groups(cells, clocks):
    """Rows of the group table and of the kind table, and the kinds in order of first use."""
    members = {}
    kinds = []
    masters = {}
    for name, (master, x, y) in cells.items():
        group, kind = SPARE.match(name).groups()
        members.setdefault(group, []).append((kind, x, y, name))
        if kind not in kinds:
            kinds.append(kind)
        masters.setdefault(kind, set()).add(master)

    def order(group):
        unit, index = group[len("spare_"):].rsplit("_", 1)
        return unit, int(index)

    rows = []
    for group in sorted(members, key=order):
        cells_here = members[group]
        x = sum(cell[1] for cell in cells_here) / len(cells_here)
        y = sum(cell[2] for cell in cells_here) / len(cells_here)
        counts = [sum(1 for cell in cells_here if cell[0] == kind) for kind in kinds]
        leaves = sorted({clocks[cell[3]] for cell in cells_here if cell[3] in clocks})
        rows.append([group, f"{x:.1f}", f"{y:.1f}", str(len(cells_here))] + [str(count) for count in counts]
                    + [", ".join(leaves) or "none"])
    kind_rows = []
    for kind in kinds:
        total = sum(1 for name in cells if SPARE.match(name).group(2) == kind)
        kind_rows.append((kind, ", ".join(sorted(masters[kind])), str(total)))
    return rows, kind_rows, kinds


def main():
    if len(sys.argv) != 3:
        print(__doc__)
        return 2
    source, output = sys.argv[1:]
    try:
        cells, clocks, origins = read_spares(source)
        rows, kind_rows, kinds = groups(cells, clocks)
    except (OSError, ValueError) as error:
        print(f"ERROR {error}")
        return 1
    print(f"Reading {source}: {len(cells)} spare cells in {len(rows)} groups, {len(clocks)} spare flops")
    spread = distances(origins, rows)
    print(f"Logic cells: {len(spread)}, {len(cells) / (len(spread) + len(cells)):.2%} spare; nearest group "
          f"farthest {spread[-1]:.1f} um, median {spread[len(spread) // 2]:.1f} um, "
          f"95% within {spread[int(0.95 * (len(spread) - 1))]:.1f} um")

    lines = [
        f".. Generated by eco/spare_table.py from the layout {os.path.basename(source)}; do not edit.",
        "",
        "Each row is one group of spare cells. Its location is the mean of its cells' placed origins,",
        "in um from the lower-left corner of the die. The kind columns count the group's cells, and the",
        "clock column names the clk leaf net that its flops hang on.",
        "",
    ]
    lines += table(["group", "x", "y", "cells"] + kinds + ["clock leaf"], rows)
    lines += table(("kind", "master", "cells"), kind_rows + [("total", "", str(len(cells)))])

    os.makedirs(os.path.dirname(output) or ".", exist_ok=True)
    with open(output, "w") as stream:
        stream.write("\n".join(lines))
    print(f"Wrote {output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
