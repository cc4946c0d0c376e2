# Placement by unit and the clock tree, for the README
# Run as: openroad -python -exit flow/unit_image.py --database 6_final.odb --out FOLDER
import argparse
import os
import re
from collections import Counter, defaultdict

import matplotlib

matplotlib.use("Agg")
import matplotlib.pyplot as plt
from matplotlib.collections import LineCollection, PolyCollection
from matplotlib.patches import Patch, Rectangle

import odb

parser = argparse.ArgumentParser()
parser.add_argument("--database", required=True)
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

database = odb.dbDatabase.create()
odb.read_db(database, arguments.database)
block = database.getChip().getBlock()
micron = block.getDbUnitsPerMicron()
die = block.getDieArea()
die_width = die.xMax() / micron
die_height = die.yMax() / micron
os.makedirs(arguments.out, exist_ok=True)


def box_of(inst):
    box = inst.getBBox()
    return [v / micron for v in (box.xMin(), box.yMin(), box.xMax(), box.yMax())]


def outline(axes):
    axes.add_patch(Rectangle((0, 0), die_width, die_height, fill=False, edgecolor="#444444", linewidth=0.8))
    axes.set_xlim(-2, die_width + 2)
    axes.set_aspect("equal")
    axes.axis("off")


# Units
def unit_names(prefix, *registers):
    # A register of a flat netlist is named after the net that it drives, so a unit's output registers
    # carry the name of the net at the top instead of the unit's prefix.
    if not registers:
        return rf"^{prefix}"
    names = "|".join(registers)
    return rf"^({prefix}|({names})(\\?\[|\$|$))"


UNITS = [
    ("lanes", "#1f77b4", unit_names(r"(g_lane\\?\[\d+\\?\]\.)?u_lane\.")),
    ("operand", "#17becf", unit_names(r"u_operand\.", "entry_\\w+")),
    ("collect and records", "#2ca02c", unit_names(r"u_collect\.", "result_(code|feasible|signal|interference)",
                                                  "candidate_final", "power_(signal|interference)")),
    ("power control", "#d62728", unit_names(r"u_power\.", "power_(done|done_candidate|code|busy|feasible)",
                                            "best_\\w+")),
    ("sequencer", "#9467bd", unit_names(r"u_sequencer\.", "read_address", "snap_read", "cand_read", "issue_\\w+",
                                        "decision_start", "candidates", "neighbours", "limit_shadow",
                                        "threshold_shadow", "power_start", "power_candidate", "result_send",
                                        "result_word", "busy", "busy_next", "trig_ready", "\\w+_clock_enable")),
    ("result", "#e377c2", unit_names(r"u_result\.", "res_data", "res_valid", "last_result", "decision_count",
                                     "result_handshake")),
    ("register file", "#bcbd22", unit_names(r"u_regfile\.", "limit", "threshold", "first", "last", "csr_\\w+")),
    ("ingress", "#ff7f0e", unit_names(r"u_(snap|cand)_ingress\.", "(snap|cand)_(write_\\w+|loaded|tready)")),
    ("SRAM ports", "#8c564b", unit_names(r"g_(snap|cand)\\?\[\d+\\?\]\.u_sram\.", "snap_word", "cand_word")),
]
CLOCK_COLOUR = "#000000"
OTHER_COLOUR = "#c7c7c7"
MACRO_COLOUR = "#7f7f7f"
FILL = re.compile(r"^(FILLER|DECAP|TAPCELL)")

cells = []
unit = {}
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock() or FILL.match(master.getName()):
        continue
    cells.append(inst)
    output_clock = any(
        iterm.isOutputSignal() and iterm.getNet() is not None and iterm.getNet().getSigType() == "CLOCK"
        for iterm in inst.getITerms()
    )
    if output_clock or master.getName().startswith("ICG"):
        unit[inst.getName()] = "clock tree"
        continue
    for name, colour, pattern in UNITS:
        if re.match(pattern, inst.getName()):
            unit[inst.getName()] = name
            break

# Nets with many pins (reset, scan enable, broadcast rows) would spread one unit over the others.
neighbours = defaultdict(list)
for net in block.getNets():
    if net.getSigType() != "SIGNAL":
        continue
    members = [iterm.getInst().getName() for iterm in net.getITerms() if not iterm.getInst().getMaster().isBlock()]
    if len(members) > 24:
        continue
    for name in members:
        neighbours[name].extend(other for other in members if other != name)

# The netlist is flat, so mostly registers keep a unit's name. Every other cell takes the unit that most
# of its signal neighbours have, round by round.
open_cells = [inst.getName() for inst in cells if inst.getName() not in unit]
for _ in range(60):
    found = {}
    for name in open_cells:
        votes = Counter(unit[other] for other in neighbours[name] if unit.get(other, "clock tree") != "clock tree")
        if votes:
            found[name] = votes.most_common(1)[0][0]
    if not found:
        break
    unit.update(found)
    open_cells = [name for name in open_cells if name not in found]

colours = {name: colour for name, colour, pattern in UNITS}
colours["clock tree"] = CLOCK_COLOUR
colours["other"] = OTHER_COLOUR
shapes = defaultdict(list)
for inst in cells:
    x0, y0, x1, y1 = box_of(inst)
    shapes[unit.get(inst.getName(), "other")].append([(x0, y0), (x1, y0), (x1, y1), (x0, y1)])
macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]

figure, axes = plt.subplots(figsize=(11, 6))
outline(axes)
axes.set_ylim(-2, die_height + 2)
for name in ["other"] + [name for name, colour, pattern in UNITS] + ["clock tree"]:
    if shapes[name]:
        axes.add_collection(PolyCollection(shapes[name], facecolors=colours[name], edgecolors="none"))
for inst in macros:
    x0, y0, x1, y1 = box_of(inst)
    axes.add_patch(Rectangle((x0, y0), x1 - x0, y1 - y0, facecolor=MACRO_COLOUR, edgecolor="#333333", linewidth=0.5))
legend = [Patch(color=colours[name], label=f"{name} ({len(shapes[name])})") for name, colour, pattern in UNITS]
legend.append(Patch(color=MACRO_COLOUR, label=f"SRAM macros ({len(macros)})"))
legend.append(Patch(color=CLOCK_COLOUR, label=f"clock tree ({len(shapes['clock tree'])})"))
legend.append(Patch(color=OTHER_COLOUR, label=f"other ({len(shapes['other'])})"))
axes.legend(handles=legend, loc="center left", bbox_to_anchor=(1.01, 0.5), frameon=False, fontsize=9)
axes.set_title(f"{block.getName()}: standard cells by unit", fontsize=11)
figure.savefig(os.path.join(arguments.out, "units.png"), dpi=130, bbox_inches="tight")
plt.close(figure)
print(f"units.png: {len(cells)} cells, {len(shapes['other'])} without a unit")


# Clock tree
# Each net is coloured by the gate it hangs below. Nets between a port and the first gate belong to the
# port, and gates behind another gate keep that gate's colour.
def gate_output(inst, iterm):
    master = inst.getMaster().getName()
    if master.startswith("ICG") and iterm.getMTerm().getName() == "CLK":
        return inst.findITerm("GCLK").getNet()
    if re.match(r"^(BUF|INV|CKINV|HB)", master):
        return inst.findITerm("Y").getNet()
    return None


owner = {}
gates = []


def walk(net, label, depth):
    owner[net.getName()] = label
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        output = gate_output(inst, iterm)
        if output is None or output.getName() in owner:
            continue
        if inst.getMaster().getName().startswith("ICG"):
            gates.append((inst, label, depth))
            walk(output, inst.getName() if depth == 0 and label in ("clk", "clk_csr") else label, depth + 1)
        else:
            walk(output, label, depth)


for port in ("clk", "clk_csr"):
    walk(block.findBTerm(port).getNet(), port, 0)

# Root gates are the srp_clock_gate cells, sized to ICGx5 (ICGx2 before the tree). Every other gate
# straight on a port is a bank gate, from srp_bank_gate or from synthesis.
def is_root(inst):
    return re.match(r"^ICGx[25]_", inst.getMaster().getName()) is not None


entry = [inst for inst, label, depth in gates if label in ("clk", "clk_csr") and depth == 0]
root_gates = sorted((inst for inst in entry if is_root(inst)), key=lambda inst: inst.getLocation()[0])
bank_gates = sorted((inst for inst in entry if not is_root(inst)), key=lambda inst: inst.getLocation()[0])
root_palette = ["#1f77b4", "#ff7f0e", "#2ca02c", "#d62728", "#9467bd", "#8c564b", "#e377c2", "#393b79", "#637939",
                "#17becf"]
bank_palette = ["#bcbd22", "#e6ab02", "#a6761d", "#66a61e", "#e7298a", "#843c39"]
branch_colour = {"clk": "#000000", "clk_csr": "#7f7f7f"}
for index, inst in enumerate(root_gates):
    branch_colour[inst.getName()] = root_palette[index % len(root_palette)]
for index, inst in enumerate(bank_gates):
    branch_colour[inst.getName()] = bank_palette[index % len(bank_palette)]

segments = defaultdict(list)
for net in block.getNets():
    label = owner.get(net.getName())
    wire = net.getWire()
    if label is None or wire is None:
        continue
    path_iterator = odb.dbWirePathItr()
    path_iterator.begin(wire)
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    while path_iterator.getNextPath(path):
        while path_iterator.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                continue
            x0, y0, x1, y1 = (v / micron for v in (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
            if x1 - x0 > y1 - y0:
                segments[label].append([(x0, (y0 + y1) / 2), (x1, (y0 + y1) / 2)])
            else:
                segments[label].append([((x0 + x1) / 2, y0), ((x0 + x1) / 2, y1)])


def short_name(inst):
    return inst.getName().replace(".u_cell", "")


figure, axes = plt.subplots(figsize=(11, 7.5))
outline(axes)
for inst in macros:
    x0, y0, x1, y1 = box_of(inst)
    axes.add_patch(Rectangle((x0, y0), x1 - x0, y1 - y0, facecolor="#eeeeee", edgecolor="#999999", linewidth=0.5))
drawing_order = ["clk_csr"] + [inst.getName() for inst in root_gates + bank_gates] + ["clk"]
for label in drawing_order:
    width = 1.2 if label in ("clk", "clk_csr") else 0.6
    axes.add_collection(LineCollection(segments[label], colors=[branch_colour[label]], linewidths=width))

# Port and gate marks
# The gates stand a few microns apart under the clock pins, so their names go in two staggered rows
# above the outline, in the gates' order, each joined to its gate by a leader line. Synthesis's bank
# gates have no name worth printing and keep only their mark.
for port, marker in (("clk", "v"), ("clk_csr", "v")):
    box = block.findBTerm(port).getBBox()
    x = (box.xMin() + box.xMax()) / 2 / micron
    axes.plot(x, die_height, marker=marker, markersize=8, color=branch_colour[port], markeredgecolor="white", zorder=5)
named = sorted((inst for inst in root_gates + bank_gates if inst.getName().endswith("_gate.u_cell")),
               key=lambda inst: inst.getLocation()[0])
label_left, label_right = 8.0, die_width - 8.0
step = (label_right - label_left) / max(1, len(named) - 1)
for index, inst in enumerate(named):
    x0, y0, x1, y1 = box_of(inst)
    gate_x, gate_y = (x0 + x1) / 2, (y0 + y1) / 2
    colour = branch_colour[inst.getName()]
    axes.annotate(
        short_name(inst), xy=(gate_x, gate_y), xytext=(label_left + index * step, die_height + 8 + 9 * (index % 2)),
        fontsize=8, ha="center", va="bottom", color=colour, fontweight="bold",
        arrowprops=dict(arrowstyle="-", color=colour, linewidth=0.8, shrinkA=0, shrinkB=3),
    )
for inst in root_gates:
    x0, y0, x1, y1 = box_of(inst)
    axes.plot((x0 + x1) / 2, (y0 + y1) / 2, marker="s", markersize=7, color=branch_colour[inst.getName()],
              markeredgecolor="black", zorder=6)
for inst in bank_gates:
    x0, y0, x1, y1 = box_of(inst)
    axes.plot((x0 + x1) / 2, (y0 + y1) / 2, marker="^", markersize=6, color=branch_colour[inst.getName()],
              markeredgecolor="black", zorder=6)
axes.set_ylim(-2, die_height + 26)

legend = [Patch(color=branch_colour["clk"], label="clk, free-running")]
legend += [Patch(color=branch_colour[inst.getName()], label=f"root gate {short_name(inst)}") for inst in root_gates]
legend += [Patch(color=branch_colour[inst.getName()], label=f"bank gate {short_name(inst)}") for inst in bank_gates]
legend.append(Patch(color=branch_colour["clk_csr"], label="clk_csr"))
axes.legend(handles=legend, loc="center left", bbox_to_anchor=(1.01, 0.45), frameon=False, fontsize=9)
axes.set_title(f"{block.getName()}: clock nets by gate (squares root gates, triangles bank gates)", fontsize=11)
figure.savefig(os.path.join(arguments.out, "clock_tree.png"), dpi=130, bbox_inches="tight")
plt.close(figure)
print(f"clock_tree.png: {len(root_gates)} root gates, {len(bank_gates)} bank gates, {len(owner)} clock nets")
