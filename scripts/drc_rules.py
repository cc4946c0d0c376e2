"""Markers of the flow's DRC deck by rule, in windows that sign-off's drc drew and in the others.

Reads the --json of scripts/drc_clip.py and the --json of scripts/drc_windows.py. Sign-off's drc
passed every window that it drew with 0 markers, so a rule that the deck marks in a drawn window is
one that sign-off does not count. A rule that is marked only in windows that sign-off never drew is
printed as undecided: nothing here shows whether sign-off would count it. The script fails on a
missing or unreadable file and on any marker of an undecided rule, new or also in the earlier GDS."""

import argparse
import json
import sys
from collections import defaultdict
from pathlib import Path


def fail(message):
    print(f"drc_rules: FAIL {message}")
    sys.exit(1)


def load(path, keys):
    if not path.exists():
        fail(f"{path} does not exist")
    try:
        data = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        fail(f"{path} is not JSON: {error}")
    for key in keys:
        if key not in data:
            fail(f"{path} has no {key}")
    return data


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("clip", type=Path, help="the --json of scripts/drc_clip.py")
    parser.add_argument("drawn", type=Path, help="the --json of scripts/drc_windows.py")
    arguments = parser.parse_args()
    clip = load(arguments.clip, ["windows"])
    drawn_data = load(arguments.drawn, ["columns", "rows", "missing"])

    every = {(column, row) for column in range(drawn_data["columns"]) for row in range(drawn_data["rows"])}
    undrawn = {tuple(window) for window in drawn_data["missing"]}
    drawn = every - undrawn
    windows = {}
    for key, value in clip["windows"].items():
        column, row = (int(part) for part in key.split(","))
        windows[(column, row)] = value
    if set(windows) != every:
        fail(f"{arguments.clip} holds {len(windows)} windows, not the die's {len(every)}")

    # rule -> [drawn markers, drawn new, undrawn markers, undrawn new, windows with a new marker]
    table = defaultdict(lambda: [0, 0, 0, 0, set()])
    for window, value in windows.items():
        for rule, _left, _bottom, _right, _top, new in value["inside"]:
            row = table[rule.split(" : ")[0].strip() or "(unnamed)"]
            offset = 0 if window in drawn else 2
            row[offset] += 1
            row[offset + 1] += 1 if new else 0
            if new:
                row[4].add(window)

    undecided = 0
    print(f"drc_rules: {len(drawn)} windows drawn by sign-off, {len(undrawn)} never drawn")
    for rule in sorted(table):
        in_drawn, new_drawn, in_undrawn, new_undrawn, new_windows = table[rule]
        state = "not counted by sign-off" if in_drawn else "undecided"
        if not in_drawn:
            undecided += in_undrawn
        places = " ".join(f"{c},{r}" for c, r in sorted(new_windows))
        print(f"drc_rules: {rule}: drawn {in_drawn} ({new_drawn} new), never drawn {in_undrawn} ({new_undrawn} new);"
              f" {state}" + (f"; new in {places}" if places else ""))
    if undecided:
        fail(f"{undecided} marker(s) of rules that no drawn window shows")
    print("drc_rules: PASS every marker is of a rule that sign-off passed in a drawn window")


if __name__ == "__main__":
    main()
