#!/usr/bin/env python3
"""Judge one figure of the bench against a ceiling.

Usage:
  bench_figure.py REPORT.json NAME MAX

REPORT.json is the report of a sign-off run that ran the bench. The bench
prints "FIGURE NAME value", which the report holds as bench_max_NAME (the
largest over the runs that print it) and bench_NAME. A missing report or
figure fails, as does a value above MAX.
"""

import json
import sys


def main():
    if len(sys.argv) != 4:
        print(__doc__)
        return 2
    path, name, ceiling = sys.argv[1], sys.argv[2], float(sys.argv[3])
    try:
        with open(path) as stream:
            figures = json.load(stream)["figures"]
    except (OSError, ValueError, KeyError) as error:
        print(f"fail  {name}: no figures in {path} ({error})")
        return 1
    for key in (f"bench_max_{name}", f"bench_{name}"):
        if key in figures:
            value = float(figures[key])
            break
    else:
        print(f"fail  {name}: {path} holds no bench_{name}")
        return 1
    verdict = "pass" if value <= ceiling else "fail"
    print(f"{verdict}  {name}: {value:.2f}, at most {ceiling:.2f}")
    return 0 if verdict == "pass" else 1


if __name__ == "__main__":
    sys.exit(main())
