#!/usr/bin/env python3
"""Pass only a sign-off run that ended in SIGNOFF PASS.

Usage:
  signoff_verdict.py REPORT.json

The sign-off command returns success for an open run as well, so a make target
that runs it reads the verdict from the run's report. A missing report or
verdict fails, as does any verdict other than PASS.
"""

import json
import sys


def main():
    if len(sys.argv) != 2:
        print(__doc__)
        return 2
    path = sys.argv[1]
    try:
        with open(path) as stream:
            report = json.load(stream)
        verdict = report["verdict"]
        name = report.get("name", "?")
    except (OSError, ValueError, KeyError) as error:
        print(f"fail  sign-off verdict: none in {path} ({error})")
        return 1
    if verdict != "PASS":
        print(f"fail  sign-off verdict of {name}: {verdict}, not PASS")
        return 1
    print(f"pass  sign-off verdict of {name}: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
