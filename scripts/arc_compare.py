#!/usr/bin/env python3
"""Port arcs of the block's Liberty models against those of the reference release."""

import argparse
import fnmatch
import re
import sys
import tomllib
from pathlib import Path

VIEWS = [(corner, view) for corner in ("SS", "TT", "FF") for view in ("late", "early")]
TABLES = {"rise_constraint": "rise", "fall_constraint": "fall", "cell_rise": "rise", "cell_fall": "fall"}
GROUP = re.compile(r'^(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{$')
SIMPLE = re.compile(r'^(\w+)\s*:\s*"?([^";]*)"?\s*;$')
COMPLEX = re.compile(r"^(\w+)\s*\((.*)\)\s*;?$")


class Unparsed(Exception):
    pass


def read_liberty(path):
    """Ports with their direction, and the delay or constraint tables of every timing arc."""
    templates, ports, arcs, units = {}, {}, {}, {}
    stack = []
    timing = table = None
    text = re.sub(r"/\*.*?\*/", "", path.read_text(), flags=re.S).replace("\\\n", " ")
    for number, raw in enumerate(text.splitlines(), 1):
        line = raw.strip()
        if not line:
            continue
        if line == "}":
            if not stack:
                raise Unparsed(f"{path}:{number}: unbalanced brace")
            kind, name = stack.pop()
            if kind == "timing":
                key = (stack[-1][1], timing.get("related_pin", ""), timing.get("timing_type", "combinational"))
                if key in arcs:
                    raise Unparsed(f"{path}:{number}: a second arc {' '.join(key)}")
                arcs[key] = timing["tables"]
                timing = None
            elif kind in TABLES and timing is not None:
                timing["tables"][TABLES[kind]] = table
                table = None
            continue
        match = GROUP.match(line)
        if match:
            kind, name = match.groups()
            stack.append((kind, name))
            if kind == "timing":
                timing = {"tables": {}}
            elif kind in TABLES:
                table = {"template": name, "index_1": None, "values": None}
            elif kind == "pin":
                ports[name] = None
            continue
        match = SIMPLE.match(line) or COMPLEX.match(line)
        if not match:
            raise Unparsed(f"{path}:{number}: {line}")
        attribute, value = match.groups()
        kind, name = stack[-1] if stack else ("", "")
        if table is not None and attribute in ("index_1", "values"):
            rows = [[float(entry) for entry in row.split(",")] for row in re.findall(r'"([^"]*)"', value)]
            table[attribute] = rows[0] if attribute == "index_1" else rows
        elif table is not None:
            raise Unparsed(f"{path}:{number}: {attribute} in a {kind} table")
        elif timing is not None and attribute in ("related_pin", "timing_type"):
            timing[attribute] = value.strip()
        elif kind == "lu_table_template" and attribute == "variable_1":
            templates[name] = value.strip()
        elif kind == "pin" and attribute == "direction":
            ports[name] = value.strip()
        elif kind == "library" and attribute in ("time_unit", "capacitive_load_unit"):
            units[attribute] = value.replace(" ", "").strip('"')
    if stack:
        raise Unparsed(f"{path}: {len(stack)} groups left open")
    if units != {"time_unit": "1ps", "capacitive_load_unit": "1,fF"}:
        raise Unparsed(f"{path}: units {units}, not 1ps and 1 fF")
    return templates, ports, arcs


def port_loads(limits, ports):
    """Functional-mode load of each port, from the first entry of the limits that names it."""
    entries = [entry for entry in limits["timing"]["port"] if "func" in entry["modes"]]
    loads = {}
    for port in ports:
        for entry in entries:
            names = entry["name"] if isinstance(entry["name"], list) else [entry["name"]]
            if any(fnmatch.fnmatchcase(port, name) for name in names):
                loads[port] = entry["load_ff"]
                break
    return loads


def interpolate(index, values, load):
    if len(index) == 1:
        return values[0]
    for lower in range(len(index) - 1):
        if load <= index[lower + 1] or lower == len(index) - 2:
            step = (load - index[lower]) / (index[lower + 1] - index[lower])
            return values[lower] + step * (values[lower + 1] - values[lower])


# Constraint and clock-tree tables are scalars in these models, and clock-to-output depends on
# the load alone, so the port driver is not needed. A table on any other axis is left unparsed.
def figure(table, templates, load, where):
    if table["values"] is None or len(table["values"]) != 1:
        raise Unparsed(f"{where}: not a scalar or one-row table")
    values = table["values"][0]
    if table["template"] == "scalar" and len(values) == 1:
        return values[0]
    if templates.get(table["template"]) != "total_output_net_capacitance" or table["index_1"] is None:
        raise Unparsed(f"{where}: table on {templates.get(table['template'])}")
    if len(table["index_1"]) != len(values):
        raise Unparsed(f"{where}: index and values differ in length")
    return interpolate(table["index_1"], values, load)


# Setup and hold get worse as they grow, clock-to-output as it grows in the late view and as it
# shrinks in the early view. A clock arrival that moves either way is named, since the chip's tree
# is balanced to it.
def worse_sign(timing_type, view):
    if timing_type.startswith(("setup", "hold")):
        return 1
    if timing_type in ("rising_edge", "falling_edge"):
        return 1 if view == "late" else -1
    if timing_type.endswith("clock_tree_path"):
        return 0
    return None


def compare(corner, view, models, reference, limits, threshold):
    name = f"cloister_srp_{corner}{'_early' if view == 'early' else ''}.lib"
    problems, changes = [], []
    try:
        new_templates, new_ports, new_arcs = read_liberty(models / name)
        old_templates, old_ports, old_arcs = read_liberty(reference / name)
    except (OSError, ValueError, Unparsed) as error:
        return [f"{corner} {view}: {error}"], [], None, 0
    loads = port_loads(limits, old_ports.keys() | new_ports.keys())

    for port in sorted(old_ports.keys() - new_ports.keys()):
        problems.append(f"{corner} {view}: port {port} missing")
    for port in sorted(new_ports.keys() - old_ports.keys()):
        problems.append(f"{corner} {view}: port {port} is new")
    for port in sorted(old_ports.keys() & new_ports.keys()):
        if old_ports[port] != new_ports[port]:
            problems.append(f"{corner} {view}: port {port} was {old_ports[port]}, is {new_ports[port]}")
    for key in sorted(old_arcs.keys() - new_arcs.keys()):
        problems.append(f"{corner} {view}: arc {' '.join(key)} missing")
    for key in sorted(new_arcs.keys() - old_arcs.keys()):
        problems.append(f"{corner} {view}: arc {' '.join(key)} is new")

    worst = None
    compared = 0
    for key in sorted(old_arcs.keys() & new_arcs.keys()):
        port, related, timing_type = key
        sign = worse_sign(timing_type, view)
        if sign is None:
            problems.append(f"{corner} {view}: arc {' '.join(key)} of an unknown type")
            continue
        if port not in loads:
            problems.append(f"{corner} {view}: no load for {port} in the limits")
            continue
        for edge in ("rise", "fall"):
            where = f"{corner} {view}: {' '.join(key)} {edge}"
            if (edge in old_arcs[key]) != (edge in new_arcs[key]):
                problems.append(f"{where}: table missing on one side")
                continue
            if edge not in old_arcs[key]:
                continue
            try:
                before = figure(old_arcs[key][edge], old_templates, loads[port], where)
                after = figure(new_arcs[key][edge], new_templates, loads[port], where)
            except Unparsed as error:
                problems.append(str(error))
                continue
            compared += 1
            shift = abs(after - before) if sign == 0 else sign * (after - before)
            change = (shift, port, related, timing_type, edge, before, after, loads[port])
            if worst is None or shift > worst[0]:
                worst = change
            if shift > threshold:
                changes.append(change)
    if compared == 0:
        problems.append(f"{corner} {view}: no arc compared")
    return problems, changes, worst, compared


KINDS = {"setup_rising": "input setup", "hold_rising": "input hold", "rising_edge": "clock to output",
         "max_clock_tree_path": "clock insertion, latest (either way)",
         "min_clock_tree_path": "clock insertion, earliest (either way)"}


def write_table(path, changes, arguments):
    """The changes over the threshold by port (a bus as one row) and arc kind, worst at each corner."""
    rows = {}
    for corner, view, shift, port, related, timing_type, edge, before, after, load in changes:
        kind = KINDS.get(timing_type, timing_type)
        if timing_type == "rising_edge":
            kind += " (early view)" if view == "early" else " (late view)"
        elif view == "early":
            continue  # setup and hold are the same in both views of a corner
        bus = re.sub(r"\[\d+\]$", "[*]", port)
        row = rows.setdefault((bus, related, kind), {"bits": set(), "SS": None, "TT": None, "FF": None})
        row["bits"].add(port)
        if row[corner] is None or shift > row[corner][0]:
            row[corner] = (shift, port, before, after)
    lines = [
        ".. Generated by scripts/arc_compare.py --table (make arc-table); write it again rather than edit it.",
        "",
        f".. list-table:: Port arcs of the models in ``{arguments.models}`` worse than those in "
        f"``{arguments.reference}`` by more than {arguments.threshold:g} ps",
        "   :header-rows: 1",
        "",
        "   * - Port",
        "     - Clock",
        "     - Arc",
        "     - Bits over",
        "     - Worst change SS / TT / FF (ps)",
        f"     - Worst bit at SS, {arguments.releases} (ps)",
    ]
    for (bus, related, kind), row in sorted(rows.items(), key=lambda item: -max(
            (item[1][c][0] for c in ("SS", "TT", "FF") if item[1][c]), default=0)):
        worst = " / ".join(f"{row[c][0]:+.1f}" if row[c] else "-" for c in ("SS", "TT", "FF"))
        at_ss = (f"``{row['SS'][1]}`` {row['SS'][2]:.1f} to {row['SS'][3]:.1f}" if row["SS"] else "-")
        lines += [f"   * - ``{bus}``", f"     - ``{related}``" if related else "     - -", f"     - {kind}", f"     - {len(row['bits'])}",
                  f"     - {worst}", f"     - {at_ss}"]
    path.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--models", default="build/handoff", help="folder of the models to judge")
    parser.add_argument("--reference", default="models/reference_1_2", help="folder of the reference models")
    parser.add_argument("--releases", default="1.2 to 2.0", help="the reference and the new release, for the table")
    parser.add_argument("--limits", default="signoff/cloister_srp.limits.toml")
    parser.add_argument("--threshold", type=float, default=10.0, help="ps")
    parser.add_argument("--fail-over", action="store_true", help="fail on any arc worse than the threshold")
    parser.add_argument("--table", type=Path, help="write the changes by port and arc kind as an RST table")
    arguments = parser.parse_args()

    limits = tomllib.loads(Path(arguments.limits).read_text())
    problems, changes = [], []
    for corner, view in VIEWS:
        found, worse, worst, compared = compare(corner, view, Path(arguments.models), Path(arguments.reference),
                                                limits, arguments.threshold)
        problems += found
        changes += [(corner, view) + change for change in worse]
        if worst:
            shift, port, related, timing_type, edge, before, after, load = worst
            print(f"arc_compare: {corner} {view:5}: {compared} arc edges, {len(worse)} worse by more than "
                  f"{arguments.threshold:g} ps, largest change {shift:+.1f} ps at {port} {related} {timing_type} {edge}")

    if changes:
        print(f"arc_compare: arcs worse than the reference by more than {arguments.threshold:g} ps:")
    for corner, view, shift, port, related, timing_type, edge, before, after, load in sorted(
            changes, key=lambda change: -change[2]):
        print(f"  {corner} {view:5} {port:18} {related:8} {timing_type:20} {edge:4} {shift:+7.1f} ps"
              f" ({before:.1f} to {after:.1f} ps at {load:g} fF)")
    for problem in problems:
        print(f"arc_compare: FAIL {problem}")
    if arguments.table and not problems:
        write_table(arguments.table, changes, arguments)
        print(f"arc_compare: table of the changes by port in {arguments.table}")

    failed = bool(problems) or (arguments.fail_over and bool(changes))
    print(f"arc_compare: {arguments.models} against {arguments.reference}: {len(changes)} arcs worse by more than "
          f"{arguments.threshold:g} ps, {len(problems)} missing, new or unparsed; {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
