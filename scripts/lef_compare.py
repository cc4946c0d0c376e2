#!/usr/bin/env python3
"""Compares the block's LEF abstract with a reference release's.

A drop-in release keeps the outline and every pin: name, direction, use, layer and shapes. Those
must be equal, or the script fails. Everything else that differs (the macro's other statements,
pin properties such as antenna figures, the obstructions) is listed, since the chip may read it.

Usage: lef_compare.py NEW.lef REFERENCE.lef [--report FILE]
"""

import argparse
import re
import sys
from pathlib import Path


class LefError(Exception):
    pass


def parse(path):
    """The macro's header statements, its pins and its obstructions, as plain data."""
    text = Path(path).read_text()
    macros = re.findall(r"^MACRO (\S+)\n(.*?)^END \1\s*$", text, re.S | re.M)
    if len(macros) != 1:
        raise LefError(f"{path}: {len(macros)} macros, expected one")
    name, body = macros[0]
    header, pins, obstructions = {}, {}, []
    lines = body.splitlines()
    index = 0
    while index < len(lines):
        line = lines[index].strip()
        index += 1
        if not line:
            continue
        if line.startswith("PIN "):
            pin = line.split()[1]
            entry = {"statements": [], "shapes": []}
            layer = None
            while True:
                if index >= len(lines):
                    raise LefError(f"{path}: pin {pin} has no END")
                inner = lines[index].strip()
                index += 1
                if inner == f"END {pin}":
                    break
                if inner in ("PORT", "END"):
                    continue
                match = re.fullmatch(r"LAYER (\S+) ;", inner)
                if match:
                    layer = match.group(1)
                    continue
                match = re.fullmatch(r"RECT\s+([-0-9.]+) ([-0-9.]+) ([-0-9.]+) ([-0-9.]+) ;", inner)
                if match:
                    if layer is None:
                        raise LefError(f"{path}: pin {pin} has a shape before any layer")
                    entry["shapes"].append((layer,) + tuple(round(float(value), 4) for value in match.groups()))
                    continue
                if re.fullmatch(r"[A-Z_]+( .*)? ;", inner):
                    entry["statements"].append(inner)
                    continue
                raise LefError(f"{path}: unparsed line in pin {pin}: {inner}")
            entry["shapes"].sort()
            if pin in pins:
                raise LefError(f"{path}: pin {pin} twice")
            pins[pin] = entry
        elif line == "OBS":
            while True:
                if index >= len(lines):
                    raise LefError(f"{path}: OBS has no END")
                inner = lines[index].strip()
                index += 1
                if inner == "END":
                    break
                obstructions.append(re.sub(r"\s+", " ", inner))
        else:
            match = re.fullmatch(r"([A-Z_]+) (.*) ;", line)
            if not match:
                raise LefError(f"{path}: unparsed line in macro {name}: {line}")
            header[match.group(1)] = match.group(2)
    if not pins:
        raise LefError(f"{path}: no pins")
    for key in ("SIZE", "ORIGIN"):
        if key not in header:
            raise LefError(f"{path}: no {key}")
    return {"name": name, "header": header, "pins": pins, "obstructions": obstructions}


def outline(header):
    match = re.fullmatch(r"([0-9.]+) BY ([0-9.]+)", header["SIZE"])
    if not match:
        raise LefError(f"unparsed SIZE {header['SIZE']}")
    return (float(match.group(1)), float(match.group(2)), header["ORIGIN"])


def compare(new, reference):
    """Returns (failures, listed differences)."""
    failures, listed = [], []
    if new["name"] != reference["name"]:
        failures.append(f"macro {new['name']} against {reference['name']}")
    if outline(new["header"]) != outline(reference["header"]):
        failures.append(f"outline SIZE {new['header']['SIZE']} ORIGIN {new['header']['ORIGIN']} against "
                        f"SIZE {reference['header']['SIZE']} ORIGIN {reference['header']['ORIGIN']}")
    for key in sorted(set(new["header"]) | set(reference["header"]) - {"SIZE", "ORIGIN"}):
        if key in ("SIZE", "ORIGIN"):
            continue
        if new["header"].get(key) != reference["header"].get(key):
            listed.append(f"{key}: {new['header'].get(key)} against {reference['header'].get(key)}")
    for pin in sorted(set(reference["pins"]) - set(new["pins"])):
        failures.append(f"pin {pin} missing")
    for pin in sorted(set(new["pins"]) - set(reference["pins"])):
        failures.append(f"pin {pin} added")
    for pin in sorted(set(new["pins"]) & set(reference["pins"])):
        ours, theirs = new["pins"][pin], reference["pins"][pin]
        kinds = [s for s in ours["statements"] if s.split()[0] in ("DIRECTION", "USE")]
        their_kinds = [s for s in theirs["statements"] if s.split()[0] in ("DIRECTION", "USE")]
        if kinds != their_kinds:
            failures.append(f"pin {pin}: {' '.join(kinds)} against {' '.join(their_kinds)}")
        if ours["shapes"] != theirs["shapes"]:
            failures.append(f"pin {pin}: {len(ours['shapes'])} shapes {ours['shapes'][:2]} against "
                            f"{len(theirs['shapes'])} shapes {theirs['shapes'][:2]}")
        others = [s for s in ours["statements"] if s not in kinds]
        their_others = [s for s in theirs["statements"] if s not in their_kinds]
        if others != their_others:
            listed.append(f"pin {pin}: {others} against {their_others}")
    if new["obstructions"] != reference["obstructions"]:
        listed.append(f"OBS: {len(new['obstructions'])} lines against {len(reference['obstructions'])}: "
                      f"{new['obstructions'][:4]} against {reference['obstructions'][:4]}")
    return failures, listed


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("new")
    parser.add_argument("reference")
    parser.add_argument("--report", type=Path)
    arguments = parser.parse_args()
    try:
        new, reference = parse(arguments.new), parse(arguments.reference)
        failures, listed = compare(new, reference)
    except (LefError, OSError) as error:
        print(f"lef_compare: FAIL {error}")
        return 1
    lines = [f"lef_compare: {arguments.new} against {arguments.reference}",
             f"lef_compare: outline {new['header']['SIZE']}, {len(new['pins'])} pins "
             f"({len(reference['pins'])} in the reference)"]
    lines += [f"lef_compare: differs (pins and outline kept): {item}" for item in listed]
    lines += [f"lef_compare: FAIL {item}" for item in failures]
    if not listed:
        lines.append("lef_compare: nothing else differs")
    lines.append(f"lef_compare: {'FAIL' if failures else 'PASS'} pins and outline, {len(failures)} differences")
    output = "\n".join(lines) + "\n"
    print(output, end="")
    if arguments.report:
        arguments.report.parent.mkdir(parents=True, exist_ok=True)
        arguments.report.write_text(output)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
