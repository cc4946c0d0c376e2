#!/usr/bin/env python3
"""Keeps the flow's results in step with the content of their inputs, not their dates.

A fresh checkout gives every source a new date, and a kept build folder may hold results of
other sources. Before the flow runs, a stage whose inputs hash differently from the hash
recorded with its results is removed with every later stage; the rest get increasing dates in
stage order, so that make reruns exactly the stages that changed.
"""

import argparse
import hashlib
import json
import os
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# stage, prefix of its results, its own inputs (each stage also depends on the ones before)
STAGES = [
    ("synth", "1_", ["rtl/*.sv", "flow/synth.tcl", "flow/config.mk", "constraints/func_1250.sdc"]),
    ("floorplan", "2_", ["flow/floorplan.tcl", "flow/pins*.tcl", "flow/pdn.tcl", "flow/scan_swap.tcl",
                         "flow/supplies.tcl", "signoff/start/*.def"]),
    ("place", "3_", ["flow/scan_stitch.tcl", "flow/repair_placed.tcl"]),
    ("cts", "4_", ["flow/post_cts.tcl", "flow/cts*.tcl", "flow/cts*.mk", "constraints/shift.sdc"]),
    ("route", "5_", ["flow/route*.tcl", "flow/antenna*.tcl", "flow/route*.mk"]),
    ("eco", "6_1_fill", ["flow/eco*.tcl", "flow/eco*.mk", "flow/final_extract.tcl"]),
    ("final", "6_", ["flow/layer_rc.tcl", "flow/final*.tcl", "flow/final*.mk"]),
]
PREFIXES = [prefix for _, prefix, _ in STAGES]


def stage_hashes(variables):
    hashes = {}
    digest = hashlib.sha256(json.dumps(variables, sort_keys=True).encode())
    for name, _, patterns in STAGES:
        for pattern in patterns:
            for path in sorted(ROOT.glob(pattern)):
                digest.update(str(path.relative_to(ROOT)).encode())
                digest.update(path.read_bytes())
        hashes[name] = digest.hexdigest()
    return hashes


def stage_files(folder, prefix):
    """Files of the stage whose prefix is the longest that the name starts with."""
    if not folder.is_dir():
        return []
    return sorted(path for path in folder.iterdir()
                  if max((other for other in PREFIXES if path.name.startswith(other)), key=len, default=None) == prefix)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("action", choices=["check", "record"])
    parser.add_argument("--results", required=True, type=Path)
    parser.add_argument("--logs", type=Path)
    parser.add_argument("--var", action="append", default=[], help="NAME=VALUE settings that change results")
    arguments = parser.parse_args()

    record_path = arguments.results / "stage_hashes.json"
    hashes = stage_hashes(sorted(arguments.var))
    recorded = json.loads(record_path.read_text()) if record_path.exists() else {}

    if arguments.action == "record":
        kept = {name: hashes[name] for name, prefix, _ in STAGES if stage_files(arguments.results, prefix)}
        record_path.write_text(json.dumps(kept, indent=1) + "\n")
        print(f"freshen: recorded {', '.join(kept) or 'no stage'}")
        return 0

    stale = False
    inputs = [path for _, _, patterns in STAGES for pattern in patterns for path in ROOT.glob(pattern)]
    # The dates end just before now, so that kept results are newer than the files that the flow
    # writes beside them at synthesis (clock_period.txt, library copies) and also takes as its inputs.
    folders = [arguments.results] + ([arguments.logs] if arguments.logs else [])
    kept = sum(len(stage_files(folder, prefix)) for _, prefix, _ in STAGES for folder in folders)
    stamp = max(max(path.stat().st_mtime for path in inputs), time.time() - kept - 10)
    for name, prefix, _ in STAGES:
        stale = stale or recorded.get(name) != hashes[name]
        files = stage_files(arguments.results, prefix)
        if arguments.logs:
            files += stage_files(arguments.logs, prefix)
        if stale:
            for path in files:
                path.unlink()
            recorded.pop(name, None)
            if files:
                print(f"freshen: {name} is out of date, removed {len(files)} files")
            continue
        for path in files:
            stamp += 1
            os.utime(path, (stamp, stamp))
    if arguments.results.is_dir():
        record_path.write_text(json.dumps(recorded, indent=1) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
