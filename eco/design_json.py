#!/usr/bin/env python3
"""Point the paths of a copied design.json into the copy."""

import argparse
import json
import pathlib
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("copy", type=pathlib.Path, help="folder of the copy, holding design.json")
    parser.add_argument("--prefix", required=True, help="the copy's path from the project root")
    arguments = parser.parse_args()

    path = arguments.copy / "design.json"
    design = json.loads(path.read_text())
    bench = design["bench"]

    # Sources, bench files and data, model
    missing = []

    def moved(name):
        if not list(arguments.copy.glob(name)):
            missing.append(name)
        return f"{arguments.prefix}/{name}"

    design["files"] = [moved(name) for name in design["files"]]
    design["inc"] = [moved(name) for name in design["inc"]]
    bench["files"] = [moved(name) for name in bench["files"]]
    bench["inc"] = [moved(name) for name in bench["inc"]]
    bench["data"] = [moved(name) for name in bench["data"]]
    if design["model"] is not None:
        design["model"] = moved(design["model"])

    if missing:
        print(f"design_json: not in {arguments.copy}: {', '.join(missing)}", file=sys.stderr)
        return 1

    path.write_text(json.dumps(design, indent=2) + "\n")
    print(f"design_json: {path} points into {arguments.prefix}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
