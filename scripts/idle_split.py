"""Idle and full-load standard-cell power by register group and clock-tree level."""

import re
import sys
from collections import defaultdict

import gate_level
import idle_power

CHECK = "idle_split"
SCRIPT = gate_level.ROOT / "scripts" / "idle_split.tcl"
TOLERANCE = 0.001

# Units of the free-running registers
# Names are those of the flat netlist: a submodule's own registers keep its instance name, and registers
# that drive a submodule output take the name of the top-level signal. The first match wins.
UNITS = [
    ("reset", r"(core_rst_n|csr_rst_n)$"),
    ("gate enable", r"\w+_clock_enable$"),
    ("ingress front", r"u_(snap|cand)_ingress\.|(snap|cand)_(tready|loaded|early_last|missing_last|bad_dest)$"),
    ("sequencer", r"u_sequencer\.|(trig_ready|busy|decision_start|issue_\w+|snap_read|cand_read|read_address"
                  r"|power_start|power_candidate|result_send|result_word|candidates|neighbours|limit_shadow"
                  r"|threshold_shadow)$"),
    ("result", r"u_result\.|(res_valid|res_data|last_result|decision_count)$"),
    ("records", r"u_collect\.|result_(interference|signal|code|feasible)$"),
    ("register file", r"u_regfile\.|(csr_\w+|limit|threshold|first|last)$"),
    ("other", r"u_(power|operand)\.|(g_lane|power_\w+|best_\w+|entry_\w+|cand_word|snap_word)$"),
]

# Rows of the table, by the role that the power session gives each cell
ROWS = [
    ("free-running registers: sequencer", "free_register", "sequencer"),
    ("free-running registers: result", "free_register", "result"),
    ("free-running registers: records", "free_register", "records"),
    ("free-running registers: register file", "free_register", "register file"),
    ("free-running registers: ingress front", "free_register", "ingress front"),
    ("free-running registers: gate enables", "free_register", "gate enable"),
    ("free-running registers: resets", "free_register", "reset"),
    ("free-running registers: other", "free_register", "other"),
    ("root gates", "root_gate", None),
    ("bank gates", "bank_gate", None),
    ("clk trunk above the root gates", "trunk", None),
    ("clk free-running branch", "free_tree", None),
    ("clk tree below the gates", "gated_tree", None),
    ("registers below the gates", "gated_register", None),
    ("clk_csr tree", "clk_csr_tree", None),
    ("clk_csr registers", "clk_csr_register", None),
    ("other logic", "logic", None),
]
ROLES = {role for _, role, _ in ROWS} | {"macro"}


def unit(name):
    """Unit of a free-running register, matched on its instance name or else on its signal name."""
    key = name if name.startswith("u_") else re.match(r"\w*", name).group(0)
    for label, pattern in UNITS:
        if re.match(pattern, key):
            return label
    return None


def split(table):
    """Dynamic power (mW) and cell count of each row, and leakage of every standard cell."""
    power = defaultdict(float)
    cells = defaultdict(int)
    leakage = 0.0
    unclassified = []
    for line in table.read_text().splitlines():
        fields = line.split("\t")
        if len(fields) != 6:
            gate_level.fail(CHECK, f"unparsed line in {table}: {line}")
        name, _, role, internal, switching, cell_leakage = fields
        if role not in ROLES:
            gate_level.fail(CHECK, f"{name} has the unknown role {role} in {table}")
        if role == "macro":
            continue
        label = None
        if role == "free_register":
            label = unit(name)
            if label is None:
                unclassified.append(name)
                continue
        power[role, label] += (float(internal) + float(switching)) * 1e3
        cells[role, label] += 1
        leakage += float(cell_leakage) * 1e3
    if unclassified:
        gate_level.fail(CHECK, f"{len(unclassified)} free-running registers belong to no unit: "
                               f"{' '.join(unclassified[:20])}")
    return power, cells, leakage


def main():
    database, folder, binary = idle_power.setup(CHECK)
    figures = idle_power.workload(binary, folder, CHECK)

    # Sessions by window and corner
    totals = {}
    rows = {}
    for window in idle_power.WINDOWS:
        vcd = idle_power.dump(binary, folder, window, figures, CHECK)
        for corner in idle_power.CORNERS:
            log = folder / f"split_{window}_{corner}.log"
            totals[window, corner], text = idle_power.window_power(SCRIPT, database, vcd, window, corner, log, CHECK)
            found = re.search(rf"^idle_split: {corner} (\d+) cells in (\S+), (\d+) root gates$", text, re.M)
            if not found:
                gate_level.fail(CHECK, f"no cell table in {log}")
            power, cells, leakage = split(gate_level.ROOT / found.group(2))

            # Rows against the report's total
            values = [(label, cells[role, unit_label], power[role, unit_label]) for label, role, unit_label in ROWS]
            values.append(("leakage", None, leakage))
            total = sum(value for _, _, value in values)
            if abs(total - totals[window, corner]) > TOLERANCE * totals[window, corner]:
                gate_level.fail(CHECK, f"the rows sum to {total:.4f} mW against {totals[window, corner]:.4f} mW "
                                       f"in the {window} window at {corner}")
            rows[window, corner] = values
        vcd.unlink()

    # Table
    output = []
    for window in idle_power.WINDOWS:
        output.append(f"{window} window: group, cells, " + ", ".join(f"{corner} mW" for corner in idle_power.CORNERS)
                      + f", share at {idle_power.JUDGED}")
        judged = totals[window, idle_power.JUDGED]
        for index, (label, count, _) in enumerate(rows[window, idle_power.JUDGED]):
            values = [rows[window, corner][index][2] for corner in idle_power.CORNERS]
            share = rows[window, idle_power.JUDGED][index][2] / judged
            output.append(f"  {label:40s} {'' if count is None else count:>6} "
                          + " ".join(f"{value:9.4f}" for value in values) + f" {share:7.1%}")
        output.append(f"  {'standard cells':40s} {'':>6} "
                      + " ".join(f"{totals[window, corner]:9.4f}" for corner in idle_power.CORNERS) + f" {1:7.1%}")
    for corner in idle_power.CORNERS:
        output.append(f"{CHECK}: {corner} idle {totals['idle', corner]:.4f} mW, load {totals['load', corner]:.4f} mW, "
                      f"idle {totals['idle', corner] / totals['load', corner]:.1%} of load")
    (folder / "idle_split.txt").write_text("\n".join(output) + "\n")
    print("\n".join(output))
    print(f"{CHECK}: PASS, every row sum within {TOLERANCE:.1%} of the report's total")


if __name__ == "__main__":
    sys.exit(main())
