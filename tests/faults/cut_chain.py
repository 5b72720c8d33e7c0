#!/usr/bin/env python3
"""Cut the data input of the first lockup latch in a placed DEF, for the floorplan and chain check fault"""

import re
import sys


def main():
    path = sys.argv[1]
    with open(path) as handle:
        text = handle.read()
    text, count = re.subn(r" \( (scan_\w+_lockup_\d+) D \)", "", text, count=1)
    if count != 1:
        raise SystemExit(f"no lockup latch input found in {path}")
    with open(path, "w") as handle:
        handle.write(text)
    print(f"cut the data input of the first lockup latch in {path}")


if __name__ == "__main__":
    main()
