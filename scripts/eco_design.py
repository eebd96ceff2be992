#!/usr/bin/env python3
"""Write the design description of the patched copy, with every path under its folder."""

import argparse
import json
import os
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source", help="the patched copy's design.json")
    parser.add_argument("--root", required=True, help="the copy's folder, relative to the project")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    with open(arguments.source) as handle:
        design = json.load(handle)
    root = arguments.root.rstrip("/")

    def moved(path):
        target = f"{root}/{path}"
        if not os.path.exists(target):
            sys.exit(f"{arguments.source}: {path} is not in {root}")
        return target

    design["files"] = [moved(path) for path in design["files"]]
    design["inc"] = [moved(path) for path in design["inc"]]
    bench = design["bench"]
    bench["files"] = [moved(path) for path in bench["files"]]
    bench["inc"] = [moved(path) for path in bench["inc"]]
    bench["data"] = [moved(path) for path in bench["data"]]
    # The bench runs from the project's folder, so it is told where the copy keeps its cases.
    bench["plusargs"] = [f"{entry} +cases={root}/tests/cases" for entry in bench["plusargs"]]
    design["spec"] = moved(design["spec"]) if os.path.exists(f"{root}/{design['spec']}") else design["spec"]
    design["model"] = moved(design["model"])

    with open(arguments.output, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
