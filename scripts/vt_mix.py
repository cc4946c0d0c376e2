"""Vt mix of the netlist's standard cells, by the flavour suffix of each cell's name."""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

import gate_level

CHECK = "vt_mix"
SLVT_MAX = 0.28
RVT_MIN = 0.35
FLAVOURS = {"SL": "SLVT", "L": "LVT", "R": "RVT"}

# Cells without logic count in no flavour: filler, tap and decap cells, and the SRAM macros.
EXCLUDED = re.compile(r"^(FILLER|FILLERxp5|TAPCELL|DECAP)\w*_ASAP7_75t_(SL|L|R)$|^fakeram_\w+$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database", nargs="?", default=str(gate_level.FINAL_DATABASE),
                        help="final database (.odb) or netlist (.v)")
    parser.add_argument("--folder", default=str(gate_level.CHECKS / CHECK))
    arguments = parser.parse_args()

    folder = Path(arguments.folder)
    folder.mkdir(parents=True, exist_ok=True)
    netlist = gate_level.netlist(CHECK, arguments.database, folder)

    flavours = Counter()
    excluded = Counter()
    for master, _, _ in gate_level.instances(netlist.read_text()):
        if EXCLUDED.match(master):
            excluded[re.sub(r"(x\w*)?_ASAP7_75t_\w+$", "", master)] += 1
            continue
        found = re.fullmatch(r"\w+_ASAP7_75t_(SL|L|R)", master)
        if not found:
            gate_level.fail(CHECK, f"cell {master} has no flavour suffix")
        flavours[FLAVOURS[found.group(1)]] += 1

    cells = sum(flavours.values())
    if cells == 0:
        gate_level.fail(CHECK, f"no standard cells in {netlist}")
    shares = {flavour: flavours[flavour] / cells for flavour in FLAVOURS.values()}
    print(f"{cells} cells: " + ", ".join(f"{flavour} {flavours[flavour]} ({shares[flavour]:.1%})"
                                         for flavour in ("SLVT", "LVT", "RVT")))
    print("excluded: " + (", ".join(f"{count} {name}" for name, count in sorted(excluded.items())) or "none"))

    misses = []
    if shares["SLVT"] > SLVT_MAX:
        misses.append(f"SLVT {shares['SLVT']:.1%} against at most {SLVT_MAX:.0%}")
    if shares["RVT"] < RVT_MIN:
        misses.append(f"RVT {shares['RVT']:.1%} against at least {RVT_MIN:.0%}")
    if misses:
        gate_level.fail(CHECK, ", ".join(misses))
    print(f"{CHECK}: PASS")


if __name__ == "__main__":
    sys.exit(main())
