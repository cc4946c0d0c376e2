"""Shifts a random pattern through every scan chain of the netlist, with Icarus."""

import argparse
import re
import sys
from pathlib import Path

import gate_level

CHECK = "scan_shift"
CHAINS = 16

# clk_csr reaches its port within 50 ps of clk either way, in shift as in func.
SKEWS_PS = [-50, 0, 50]


def read_chains(path):
    if not path.exists():
        gate_level.fail(CHECK, f"no chain record {path}")
    chains = {}
    for line in path.read_text().splitlines():
        if not line.startswith("chain"):
            continue
        found = re.fullmatch(r"chain (\d+) (\S+) (\d+) scan_in\[(\d+)\] scan_out\[(\d+)\]( inverting)?", line.strip())
        if not found or not found.group(1) == found.group(4) == found.group(5):
            gate_level.fail(CHECK, f"unreadable line in {path}: {line}")
        chains[int(found.group(1))] = (found.group(2), int(found.group(3)), bool(found.group(6)))
    if sorted(chains) != list(range(CHAINS)):
        gate_level.fail(CHECK, f"{path} lists chains {sorted(chains)}, not 0 to {CHAINS - 1}")
    return chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database", nargs="?", default=str(gate_level.FINAL_DATABASE),
                        help="final database (.odb) or netlist (.v)")
    parser.add_argument("--chains", help="scan_chains.txt, by default the one beside the database")
    parser.add_argument("--folder", default=str(gate_level.CHECKS / CHECK))
    arguments = parser.parse_args()

    folder = Path(arguments.folder)
    folder.mkdir(parents=True, exist_ok=True)
    database = Path(arguments.database)
    chains = read_chains(Path(arguments.chains) if arguments.chains else database.parent / "scan_chains.txt")
    netlist = gate_level.netlist(CHECK, database, folder)
    models = gate_level.cell_models(CHECK, netlist, folder)

    # Each SDFH stage inverts, so a chain returns its input inverted when its length is odd.
    plusargs = []
    for index, (domain, length, inverting) in sorted(chains.items()):
        plusargs += [f"+length{index}={length}", f"+invert{index}={int(inverting and length % 2)}"]

    simulation = folder / "scan_shift.vvp"
    sources = [gate_level.ROOT / "scripts" / "scan_shift_tb.sv", netlist, *models]
    gate_level.run(CHECK, ["iverilog", "-g2012", "-o", str(simulation), "-s", "scan_shift_tb", *map(str, sources)],
                   folder / "compile.log", 1800)

    broken = 0
    for skew in SKEWS_PS:
        log = folder / f"simulate_skew{skew}.log"
        text = gate_level.run(CHECK, ["vvp", "-n", str(simulation), *plusargs, f"+skew_ps={skew}"], log, 1800)
        results = {}
        for line in text.splitlines():
            found = re.fullmatch(r"SHIFT skew (-?\d+) chain (\d+) length (\d+) inverted (\d) checked (\d+) "
                                 r"errors (\d+) first_error_edge (-?\d+)", line.strip())
            if found and int(found.group(1)) == skew:
                results[int(found.group(2))] = [int(value) for value in found.groups()[2:]]
            elif line.startswith("SHIFT") and line.strip() != "SHIFT done":
                gate_level.fail(CHECK, f"unexpected line from the simulation: {line}")
        if "SHIFT done" not in text or sorted(results) != list(range(CHAINS)):
            gate_level.fail(CHECK, f"the simulation reported chains {sorted(results)}, see {log}")

        print(f"clk_csr {skew:+d} ps from clk:")
        for index, (length, inverted, checked, errors, first_error) in sorted(results.items()):
            domain = chains[index][0]
            verdict = "ok" if errors == 0 and checked > length else f"{errors} wrong bits from edge {first_error}"
            print(f"  chain {index:2d} {domain:11s} {length:4d} flops, {checked} bits out, "
                  f"{'inverted' if inverted else 'upright'}: {verdict}")
            broken += verdict != "ok"

    lengths = [length for _, length, _ in chains.values()]
    runs = CHAINS * len(SKEWS_PS)
    skews = ", ".join(f"{skew:+d}" for skew in SKEWS_PS)
    print(f"{CHECK}: {runs - broken} of {runs} chain shifts end to end ({CHAINS} chains at clk_csr {skews} ps), "
          f"{sum(lengths)} flops, lengths {min(lengths)} to {max(lengths)}")
    if broken:
        gate_level.fail(CHECK, f"{broken} chain shifts do not carry the pattern end to end")
    print(f"{CHECK}: PASS")


if __name__ == "__main__":
    sys.exit(main())
