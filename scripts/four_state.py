"""Four-state simulation of the netlist with Icarus: no control output may be unknown once both resets
have been held for their minimum lengths."""

import argparse
import re
import sys
from pathlib import Path

import gate_level

CHECK = "four_state"
CONTROLS = ["trig_ready", "snap_tready", "cand_tready", "res_valid",
            "csr_awready", "csr_wready", "csr_bvalid", "csr_arready", "csr_rvalid"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database", nargs="?", default=str(gate_level.FINAL_DATABASE),
                        help="final database (.odb) or netlist (.v)")
    parser.add_argument("--folder", default=str(gate_level.CHECKS / CHECK))
    parser.add_argument("--sdc", default=str(gate_level.CONSTRAINTS), help="constraints that set the clock")
    arguments = parser.parse_args()
    period_ns = gate_level.clock_period_ns(CHECK, Path(arguments.sdc))

    folder = Path(arguments.folder)
    folder.mkdir(parents=True, exist_ok=True)
    netlist = gate_level.netlist(CHECK, arguments.database, folder)
    models = gate_level.cell_models(CHECK, netlist, folder)

    simulation = folder / "four_state.vvp"
    sources = [gate_level.ROOT / "scripts" / "four_state_tb.sv", netlist, *models]
    gate_level.run(CHECK, ["iverilog", "-g2012", "-o", str(simulation), "-s", "four_state_tb", *map(str, sources)],
                   folder / "compile.log", 1800)
    text = gate_level.run(CHECK, ["vvp", "-n", str(simulation), f"+period_ns={period_ns:g}"], folder / "simulate.log",
                          1800)

    results = {}
    for line in text.splitlines():
        found = re.fullmatch(r"FOUR_STATE (\w+) unknown_cycles (\d+) first (-?\d+) last_value (\S)", line.strip())
        if found:
            results[found.group(1)] = (int(found.group(2)), int(found.group(3)), found.group(4))
        elif line.startswith("FOUR_STATE data_outputs"):
            print(f"for the record, {line.split(' ', 2)[2]}")
        elif line.startswith("FOUR_STATE") and line.strip() != "FOUR_STATE done":
            gate_level.fail(CHECK, f"unexpected line from the simulation: {line}")
    if "FOUR_STATE done" not in text or sorted(results) != sorted(CONTROLS):
        gate_level.fail(CHECK, f"the simulation reported {sorted(results)}, see {folder / 'simulate.log'}")

    unknown = []
    for name in CONTROLS:
        cycles, first, value = results[name]
        if cycles:
            unknown.append(name)
            print(f"{name:12s} unknown in {cycles} cycles, first {first} cycles after the reset edge")
        else:
            print(f"{name:12s} known, {value} at the end")
    print(f"{CHECK}: {len(CONTROLS) - len(unknown)} of {len(CONTROLS)} control outputs known "
          f"after rst_n for 16 clk and rst_csr_n for 4 clk_csr cycles, clk at {period_ns * 1000:g} ps")
    if unknown:
        gate_level.fail(CHECK, f"unknown after reset: {' '.join(unknown)}")
    print(f"{CHECK}: PASS")


if __name__ == "__main__":
    sys.exit(main())
