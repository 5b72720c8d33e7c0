# Design description of the patched sources

import argparse
import json
import os
import sys


def prefixed(source, paths):
    return [os.path.join(source, path) for path in paths]


def main():
    parser = argparse.ArgumentParser(description="Write the patched copy's design description with paths from the project's root, or list its RTL files")
    parser.add_argument("source", help="folder of the patched copy, or with --files the description to read")
    parser.add_argument("output", nargs="?", help="description to write")
    parser.add_argument("--files", action="store_true", help="print the RTL files of a description")
    arguments = parser.parse_args()

    if arguments.files:
        with open(arguments.source) as handle:
            print(" ".join(json.load(handle)["files"]))
        return
    if arguments.output is None:
        sys.exit("design.py: give the description to write")

    # Take the RTL, the bench and its data from the copy, and the rest from the project
    with open(os.path.join(arguments.source, "design.json")) as handle:
        design = json.load(handle)
    design["files"] = prefixed(arguments.source, design["files"])
    design["inc"] = prefixed(arguments.source, design["inc"])
    bench = design["bench"]
    for key in ("files", "inc", "data"):
        bench[key] = prefixed(arguments.source, bench[key])

    # Point the bench at the copy's cases, since it runs from the project's root
    cases = os.path.join(arguments.source, "tests", "cases") + "/"
    bench["plusargs"] = [f"{plusargs} +cases={cases}" for plusargs in bench["plusargs"]]
    with open(arguments.output, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print(f"design.py: wrote {arguments.output} with {len(design['files'])} RTL and {len(bench['files'])} bench files")


if __name__ == "__main__":
    main()
