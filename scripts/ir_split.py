#!/usr/bin/env python3
"""Split sign-off's worst static IR drop on each supply net into the parts of the grid that carry it."""

import argparse
import collections
import csv
import heapq
import math
import os
import re
import sys
from pathlib import Path

GROUPS = [
    ("M9 from the feed points", {"M9"}),
    ("M8", {"M8"}),
    ("V7 and V8 stacks", {"V7", "V8"}),
    ("M5 to M7 with V5 and V6", {"M5", "M6", "M7", "V5", "V6"}),
    ("stacks down to M2 (V2 to V4, SRAM pins on M4)", {"V2", "V3", "V4", "M3", "M4"}),
    ("M1 and M2 rails with V1", {"M1", "M2", "V1"}),
]

# Supply shapes that are not in the DEF's special wiring: the SRAMs' M4 bars, 0.096 um wide
PIN_WIDTH_UM = {"M4": 0.096}

# Levels of the stack. M8 and M9 form one mesh, and so do the rails.
LEVEL = {"M1": 0, "M2": 0, "M3": 1, "M4": 1, "M5": 2, "M6": 3, "M7": 4, "M8": 5, "M9": 5, "Pad": 6}


class InputError(Exception):
    pass


def fail(message):
    print(f"ir_split: FAIL: {message}", file=sys.stderr)
    sys.exit(1)


def read_log(path):
    if not path.is_file():
        raise InputError(f"{path} is missing")
    text = path.read_text()
    figures = {}
    for key, label in (("supply", "Supply voltage"), ("worst", "Worstcase IR drop"),
                       ("percent", "Percentage drop")):
        match = re.search(rf"{label}\s*:\s*([-+0-9.eE]+)", text)
        if not match:
            raise InputError(f"{path} has no line '{label}'")
        figures[key] = float(match.group(1))
    return figures


def read_setup(path):
    """Layer resistances (ohm a square or a cut) and feed boxes (dbu) from sign-off's script."""
    if not path.is_file():
        raise InputError(f"{path} is missing")
    ohms = None
    sources = None
    volts = None
    for line in path.open():
        if line.startswith("set ::so::volts"):
            volts = float(re.findall(r'"([^"]*)"', line)[0])
        elif line.startswith("set ::so::ohms"):
            values = re.findall(r'"([^"]*)"', line)
            ohms = {values[i]: float(values[i + 1]) for i in range(0, len(values) - 1, 2)}
        elif line.startswith("set ::so::sources"):
            sources = []
            for layer, box in re.findall(r'\[list "(\w+)" \[list ([^\]]*)\]\]', line):
                sources.append((layer, [int(v.strip('"')) for v in box.split()]))
    if not ohms:
        raise InputError(f"{path} has no layer resistances")
    if not sources:
        raise InputError(f"{path} has no feed points")
    if not volts:
        raise InputError(f"{path} has no supply voltage")
    return ohms, sources, volts


def read_def(path, net):
    """Special wires (layer, width, box) and via placements (cut layer, cuts, box) of one net, in um."""
    if not path.is_file():
        raise InputError(f"{path} is missing")
    units = None
    vias = {}
    wires = collections.defaultdict(list)
    placed = []
    macros = []
    section = None
    in_net = False
    statement = ""
    with path.open() as handle:
        for line in handle:
            stripped = line.strip()
            if units is None and stripped.startswith("UNITS DISTANCE MICRONS"):
                units = float(stripped.split()[3])
            if stripped.startswith("VIAS "):
                section = "vias"
                continue
            # SRAM origins, for naming where the worst cells lie
            match = "fakeram" in stripped and re.search(
                r"- (\S+) (fakeram\S*) .*(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", stripped)
            if match and units:
                name = match.group(1).replace("\\", "")
                x, y = int(match.group(3)) / units, int(match.group(4)) / units
                macros.append((name, match.group(2), x, y))
            if stripped.startswith("SPECIALNETS "):
                section = "nets"
                continue
            if stripped.startswith("END VIAS") or stripped.startswith("END SPECIALNETS"):
                section = None
                continue
            if section == "vias":
                statement += " " + stripped
                if stripped.endswith(";"):
                    name, definition = parse_via(statement, units)
                    vias[name] = definition
                    statement = ""
            elif section == "nets":
                if stripped.startswith("- "):
                    in_net = stripped.split()[1] == net
                if in_net:
                    parse_route(stripped, units, vias, wires, placed)
    if units is None:
        raise InputError(f"{path} has no UNITS line")
    if not wires:
        raise InputError(f"{path} has no special wiring for {net}")
    return units, wires, placed, macros


def parse_via(statement, units):
    words = statement.split()
    name = words[1]
    if "VIARULE" in words:

        def numbers(keyword, count):
            if keyword not in words:
                raise InputError(f"via {name} has no {keyword}")
            start = words.index(keyword) + 1
            return [int(v) for v in words[start:start + count]]

        cut = words[words.index("LAYERS") + 2]
        cut_x, cut_y = numbers("CUTSIZE", 2)
        space_x, space_y = numbers("CUTSPACING", 2)
        rows, columns = numbers("ROWCOL", 2)
        enclosure = numbers("ENCLOSURE", 4)
        width = (columns * cut_x + (columns - 1) * space_x + 2 * max(enclosure[0], enclosure[2])) / units
        height = (rows * cut_y + (rows - 1) * space_y + 2 * max(enclosure[1], enclosure[3])) / units
        return name, (cut, rows * columns, width, height)
    rects = re.findall(r"RECT (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
    cuts = [r for r in rects if r[0].startswith("V")]
    if not cuts:
        raise InputError(f"via {name} has no cut")
    left = min(int(r[1]) for r in rects) / units
    right = max(int(r[3]) for r in rects) / units
    bottom = min(int(r[2]) for r in rects) / units
    top = max(int(r[4]) for r in rects) / units
    return name, (cuts[0][0], len(cuts), right - left, top - bottom)


def parse_route(line, units, vias, wires, placed):
    match = re.search(r"(?:ROUTED|NEW) (\w+) (\d+)(.*)", line)
    if not match:
        return
    layer, width, rest = match.group(1), int(match.group(2)) / units, match.group(3)
    points = re.findall(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)", rest)
    after = rest[rest.rfind(")") + 1:].split()
    if len(points) == 1 and after and after[0] in vias:
        cut, count, via_width, via_height = vias[after[0]]
        x, y = int(points[0][0]) / units, int(points[0][1]) / units
        box = (x - via_width / 2, y - via_height / 2, x + via_width / 2, y + via_height / 2)
        placed.append((cut, count, box))
        return
    if len(points) == 2 and width > 0:
        x0, y0 = int(points[0][0]), int(points[0][1])
        x1 = x0 if points[1][0] == "*" else int(points[1][0])
        y1 = y0 if points[1][1] == "*" else int(points[1][1])
        half = width / 2
        left, right = sorted((x0 / units, x1 / units))
        bottom, top = sorted((y0 / units, y1 / units))
        if x0 == x1:
            wires[layer].append((width, (left - half, bottom, right + half, top)))
        else:
            wires[layer].append((width, (left, bottom - half, right, top + half)))


class BoxIndex:
    """Boxes binned on a coarse grid, for point queries."""

    def __init__(self, items, bin_um=5.0):
        self.bin = bin_um
        self.bins = collections.defaultdict(list)
        for item in items:
            box = item[-1]
            for i in range(int(box[0] // bin_um), int(box[2] // bin_um) + 1):
                for j in range(int(box[1] // bin_um), int(box[3] // bin_um) + 1):
                    self.bins[(i, j)].append(item)

    def find(self, x, y, slack=0.002):
        found = []
        for item in self.bins.get((int(x // self.bin), int(y // self.bin)), ()):
            box = item[-1]
            if box[0] - slack <= x <= box[2] + slack and box[1] - slack <= y <= box[3] + slack:
                found.append(item)
        return found


def cut_layer(lower, upper):
    order = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
    low, high = sorted((order.index(lower), order.index(upper)))
    if high != low + 1:
        raise InputError(f"edge between {lower} and {upper} skips a layer")
    return f"V{low + 1}"


def read_currents(path):
    if not path.is_file():
        raise InputError(f"{path} is missing")
    edges = []
    with path.open() as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if not header or header[0].strip() != "Node0 Layer" or len(header) != 7:
            raise InputError(f"{path}: unexpected header {header}")
        for number, row in enumerate(reader, start=2):
            try:
                if len(row) != 7:
                    raise ValueError
                a = (row[0], round(float(row[1]), 4), round(float(row[2]), 4))
                b = (row[3], round(float(row[4]), 4), round(float(row[5]), 4))
                current = float(row[6])
            except ValueError:
                raise InputError(f"{path}:{number}: cannot read '{','.join(row)}'") from None
            edges.append((a, b, current))
    if not edges:
        raise InputError(f"{path} holds no resistor")
    return edges


def read_voltages(path):
    if not path.is_file():
        raise InputError(f"{path} is missing")
    cells = []
    with path.open() as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if not header or header[0].strip() != "Instance" or len(header) != 6:
            raise InputError(f"{path}: unexpected header {header}")
        for number, row in enumerate(reader, start=2):
            try:
                if len(row) != 6:
                    raise ValueError
                node = (row[2], round(float(row[3]), 4), round(float(row[4]), 4))
                cells.append((row[0], node, float(row[5])))
            except ValueError:
                raise InputError(f"{path}:{number}: cannot read '{','.join(row)}'") from None
    if not cells:
        raise InputError(f"{path} holds no cell")
    return cells


def resistances(edges, ohms, wires, placed):
    """Resistance of each resistor of the current file, from the strap widths and via cut counts.

    A strap segment is its layer's sheet resistance times length over width. The solver splits a via
    array into several resistors in parallel, so each gets the array's resistance times their number.
    """
    wire_index = {layer: BoxIndex(items) for layer, items in wires.items()}
    via_index = BoxIndex(placed)
    edges_per_via = collections.Counter()
    via_of_edge = {}
    for number, (a, b, _) in enumerate(edges):
        if a[0] == b[0]:
            continue
        cut = cut_layer(a[0], b[0])
        # The solver's nodes on a wide strap can lie just outside the cut array that they join.
        candidates = []
        for x, y in ((a[1] + b[1]) / 2, (a[2] + b[2]) / 2), (a[1], a[2]), (b[1], b[2]):
            candidates = [v for v in via_index.find(x, y, slack=0.3) if v[0] == cut]
            if candidates:
                break
        if candidates:
            via = min(candidates, key=lambda v: (v[2][2] - v[2][0]) * (v[2][3] - v[2][1]))
            via_of_edge[number] = via
            edges_per_via[id(via)] += 1
    values = []
    unknown = collections.Counter()
    for number, (a, b, _) in enumerate(edges):
        if a[0] == b[0]:
            layer = a[0]
            length = abs(a[1] - b[1]) + abs(a[2] - b[2])
            x, y = (a[1] + b[1]) / 2, (a[2] + b[2]) / 2
            found = wire_index[layer].find(x, y) if layer in wire_index else []
            if found:
                width = max(w for w, _ in found)
            elif layer in PIN_WIDTH_UM:
                width = PIN_WIDTH_UM[layer]
            else:
                unknown[layer] += 1
                width = min((w for w, _ in wires.get(layer, [])), default=0.018)
            values.append((layer, ohms[layer] * length / width))
        else:
            cut = cut_layer(a[0], b[0])
            via = via_of_edge.get(number)
            if via is None:
                unknown[cut] += 1
                values.append((cut, ohms[cut]))
            else:
                values.append((cut, ohms[cut] / via[1] * edges_per_via[id(via)]))
    return values, unknown


def shortest_drops(edges, values, starts):
    """Drop at every node, as the shortest path from a feed point with |I| * R for each resistor.

    The current file gives magnitudes only. Along any path the sum of |I| * R is at least the fall in
    voltage, and a path that follows the current downhill meets it.
    """
    neighbours = collections.defaultdict(list)
    for number, (a, b, current) in enumerate(edges):
        weight = current * values[number][1]
        neighbours[a].append((b, weight, number))
        neighbours[b].append((a, weight, number))
    distance = {node: 0.0 for node in starts}
    queue = [(0.0, node) for node in starts]
    heapq.heapify(queue)
    while queue:
        here, node = heapq.heappop(queue)
        if here > distance.get(node, math.inf):
            continue
        for other, weight, number in neighbours[node]:
            there = here + weight
            if there < distance.get(other, math.inf):
                distance[other] = there
                heapq.heappush(queue, (there, other))
    return distance, neighbours


def macro_boxes(origins, lef_folder):
    """SRAM outlines from their origins and the SIZE of their LEF (R0 and MY keep it)."""
    if not origins:
        raise InputError("the DEF places no SRAM")
    boxes = {}
    for name, master, x, y in origins:
        path = lef_folder / f"{master}.lef"
        if not path.is_file():
            raise InputError(f"{path} is missing")
        size = re.search(r"SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", path.read_text())
        if not size:
            raise InputError(f"{path} has no SIZE")
        boxes[name] = [x, y, x + float(size.group(1)), y + float(size.group(2))]
    return boxes


def place_of(x, y, macros):
    for name, box in macros.items():
        if box[0] <= x <= box[2] and box[1] <= y <= box[3]:
            return f"over SRAM {name}"
    row_top = max(box[3] for box in macros.values())
    row_left = min(box[0] for box in macros.values())
    row_right = max(box[2] for box in macros.values())
    if y <= row_top and row_left <= x <= row_right:
        for name, box in macros.items():
            if box[0] <= x <= box[2] and box[3] < y:
                return f"above SRAM {name}, in the macro row"
        return "SRAM channel"
    if y <= row_top:
        return "beside the macro row"
    if y <= row_top + 30 and row_left <= x <= row_right:
        return "lane field, just above the macro row"
    return "standard cells away from the macro row"


def analyse(folder, net, tolerance, verbose, lef_folder):
    ir = folder / "ir"
    log = read_log(ir / f"{net}.log")
    ohms, sources, supply = read_setup(ir / f"{net}.tcl")
    units, wires, placed, origins = read_def(folder / "layout" / "final.def", net)
    edges = read_currents(ir / f"{net}.current.csv")
    cells = read_voltages(ir / f"{net}.voltage.csv")
    ground = net.upper().startswith("VSS") or net.upper().startswith("GND")
    reference = 0.0 if ground else supply

    nodes = {a for a, _, _ in edges} | {b for _, b, _ in edges}
    starts = set()
    for layer, box in sources:
        left, bottom, right, top = (v / units for v in box)
        starts |= {n for n in nodes if n[0] == layer and left <= n[1] <= right and bottom <= n[2] <= top}
    if not starts:
        raise InputError(f"no {net} grid node lies on a feed point")

    values, unknown = resistances(edges, ohms, wires, placed)
    distance, neighbours = shortest_drops(edges, values, starts)

    # Check the rebuilt resistances against sign-off's cell voltages
    # A missed width or cut count shows up here as cells whose drop differs from sign-off's. A cell's
    # location is not a grid node, so it takes the nearest node on its layer.
    grid = collections.defaultdict(list)
    for node in distance:
        grid[(node[0], int(node[1]), int(node[2]))].append(node)
    errors = []
    missing = 0
    matched = []
    for name, node, volts in cells:
        near = [n for i in (-1, 0, 1) for j in (-1, 0, 1)
                for n in grid.get((node[0], int(node[1]) + i, int(node[2]) + j), ())]
        if not near:
            missing += 1
            continue
        node = min(near, key=lambda n: abs(n[1] - node[1]) + abs(n[2] - node[2]))
        drop = abs(volts - reference)
        errors.append((drop, distance[node] - drop))
        matched.append((name, node, volts))
    if missing > len(cells) // 1000:
        raise InputError(f"{missing} {net} cells lie more than 1 um from a grid node that reaches a feed")
    cells = matched
    worst_name, worst_node, worst_volts = max(cells, key=lambda c: abs(c[2] - reference))
    worst_drop = abs(worst_volts - reference)
    ranked = sorted(errors, reverse=True)[:max(1, len(errors) // 100)]
    spread = max(abs(e) for _, e in ranked) / worst_drop
    model = distance[worst_node]

    # Every downhill path gives the same total. The split follows the largest current at each step,
    # and never steps down the stack unless the only way uphill leads down, so that it climbs from the
    # cell to the feed the way the current comes down. Each step counts the fall in node voltage.
    parts = collections.Counter()
    runs = []
    node = worst_node
    while distance[node] > 0:
        uphill = [(edges[number][2], other, number) for other, _, number in neighbours[node]
                  if distance[other] < distance[node]]
        climbing = [step for step in uphill if LEVEL[step[1][0]] >= LEVEL[node[0]]]
        uphill = climbing or uphill
        if not uphill:
            raise InputError(f"{net}: no uphill resistor from ({node[1]}, {node[2]}) on {node[0]}")
        _, upper, number = max(uphill)
        kind = values[number][0]
        step = distance[node] - distance[upper]
        parts[kind] += step
        if runs and runs[-1][0] == kind:
            runs[-1][2] = upper
            runs[-1][3] += step
        else:
            runs.append([kind, node, upper, step])
        node = upper

    percent = 100 * worst_drop / supply
    print(f"{net}: worst drop {worst_drop * 1000:.1f} mV ({percent:.2f}% of {supply:.3f} V) "
          f"at {worst_name} ({worst_node[1]:.2f}, {worst_node[2]:.2f}); sign-off's log: "
          f"{log['worst'] * 1000:.1f} mV, {log['percent']:.2f}%")
    print(f"  rebuilt path drop {model * 1000:.1f} mV; worst 1% of cells agree within "
          f"{100 * spread:.1f}% of the worst drop")
    if unknown:
        listed = ", ".join(f"{layer} {count}" for layer, count in sorted(unknown.items()))
        print(f"  note: resistors without a matching DEF shape, given a default: {listed}")
    for label, layers in GROUPS:
        share = sum(parts[layer] for layer in layers)
        detail = " ".join(f"{layer} {parts[layer] * 1000:.2f}" for layer in sorted(layers) if parts[layer])
        print(f"  {label:48s} {share * 1000:6.2f} mV {100 * share / max(model, 1e-12):5.1f}%  {detail}")
    other = sum(v for k, v in parts.items() if not any(k in layers for _, layers in GROUPS))
    if other:
        print(f"  {'other layers':48s} {other * 1000:6.2f} mV")
    if verbose:
        print("  path from the worst cell to its feed point:")
        for kind, start, end, drop in runs:
            print(f"    {kind:3s} ({start[1]:7.2f}, {start[2]:7.2f}) to ({end[1]:7.2f}, {end[2]:7.2f})  "
                  f"{drop * 1000:6.2f} mV")

    macros = macro_boxes(origins, lef_folder)
    print("  worst cells:")
    seen = 0
    for name, node, volts in sorted(cells, key=lambda c: -abs(c[2] - reference)):
        if node[0] != "M1":
            continue
        print(f"    {abs(volts - reference) * 1000:6.1f} mV  {name:28s} ({node[1]:7.2f}, {node[2]:7.2f})  "
              f"{place_of(node[1], node[2], macros)}")
        seen += 1
        if seen == 5:
            break
    bins = collections.Counter()
    threshold = 0.9 * worst_drop
    for name, node, volts in cells:
        if node[0] == "M1" and abs(volts - reference) >= threshold:
            bins[place_of(node[1], node[2], macros)] += 1
    print(f"  cells within 10% of the worst drop: "
          + ", ".join(f"{count} {place}" for place, count in bins.most_common()))
    if spread > tolerance:
        raise InputError(f"{net}: the rebuilt resistances miss sign-off's cell drops by {100 * spread:.1f}% "
                         f"of the worst drop (at most {100 * tolerance:.0f}%), so the split is not trusted")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("folder", type=Path, help="sign-off output folder (holds ir/ and layout/)")
    parser.add_argument("--net", action="append", help="supply net (default VDD and VSS)")
    parser.add_argument("--tolerance", type=float, default=0.30,
                        help="largest disagreement with sign-off's cell drops, as a share of the worst drop")
    parser.add_argument("--lef", type=Path,
                        default=Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lef",
                        help="folder of the SRAM LEFs, for their outlines")
    parser.add_argument("--path", action="store_true", help="print the worst cell's path layer by layer")
    arguments = parser.parse_args()
    try:
        for net in arguments.net or ["VDD", "VSS"]:
            analyse(arguments.folder, net, arguments.tolerance, arguments.path, arguments.lef)
    except InputError as error:
        fail(str(error))


main()
