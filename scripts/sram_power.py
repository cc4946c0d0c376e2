"""Power of each SRAM as sign-off counts it, against what the IR drop assumes."""

import argparse
import csv
import json
import sys
import tomllib
from pathlib import Path

CHECK = "sram_power"
ROOT = Path(__file__).resolve().parent.parent

# The specification's SRAM power for the IR drop at each speed grade's clk period (ns), since it scales
# with the clock, and the macros of one block
ASSUMED_MW = {0.889: {"fakeram_256x64": 3.0, "fakeram_256x128": 5.0},
              0.8: {"fakeram_256x64": 3.33, "fakeram_256x128": 5.56}}
INSTANCES = {"fakeram_256x64": 5, "fakeram_256x128": 4}


def fail(message):
    print(f"{CHECK}: FAIL {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", default=str(ROOT / "build" / "signoff" / "cloister_srp"),
                        help="sign-off output folder of the design")
    parser.add_argument("--limits", default=str(ROOT / "signoff" / "cloister_srp.limits.toml"))
    arguments = parser.parse_args()

    folder = Path(arguments.signoff)
    table = folder / "power" / "instances.tsv"
    report = folder / "report.json"
    for path in (table, report, Path(arguments.limits)):
        if not path.is_file():
            fail(f"{path} does not exist")

    with open(arguments.limits, "rb") as limits_file:
        limits = tomllib.load(limits_file)
    added = limits.get("power", {}).get("macro_mw", {})
    periods = [clock.get("period_ns") for clock in limits.get("timing", {}).get("clock", [])
               if clock.get("name") == "clk" and "func" in clock.get("modes", ["func"])]
    if not periods or periods[0] not in ASSUMED_MW:
        fail(f"{arguments.limits} gives clk a period of {periods[0] if periods else 'none'}, "
             f"and the SRAM power is known at {', '.join(f'{period:g}' for period in ASSUMED_MW)} ns only")
    period = periods[0]
    assumed = ASSUMED_MW[period]
    for cell in assumed:
        if cell not in added:
            fail(f"{arguments.limits} gives no power.macro_mw for {cell}")

    figures = json.loads(report.read_text()).get("figures", {})
    if "macro_power_mw" not in figures:
        fail(f"{report} has no macro_power_mw figure")
    if figures.get("period_ns") != period:
        fail(f"{report} ran clk at {figures.get('period_ns')} ns, and {arguments.limits} at {period:g} ns")

    # Macro rows of the instance table
    macros = []
    with open(table, newline="") as table_file:
        rows = csv.DictReader(table_file, delimiter="\t")
        missing = {"instance", "cell", "total_w"} - set(rows.fieldnames or [])
        if missing:
            fail(f"{table} lacks the columns {sorted(missing)}")
        for row in rows:
            if not row["cell"].startswith("fakeram_"):
                continue
            if row["cell"] not in assumed:
                fail(f"{row['instance']} is an unknown macro {row['cell']}")
            try:
                liberty_mw = float(row["total_w"]) * 1e3
            except ValueError:
                fail(f"{table}: unreadable power '{row['total_w']}' for {row['instance']}")
            macros.append((row["instance"], row["cell"], liberty_mw))

    for cell, count in INSTANCES.items():
        found = sum(1 for _, macro_cell, _ in macros if macro_cell == cell)
        if found != count:
            fail(f"{table} holds {found} instances of {cell}, the block has {count}")

    # The table may give each macro's Liberty power alone or with the addition. The figure tells which.
    liberty_total = sum(power for _, _, power in macros)
    addition_total = sum(added[cell] for _, cell, _ in macros)
    counted_total = figures["macro_power_mw"]
    tolerance = 0.005 * counted_total + 0.01
    if abs(counted_total - (liberty_total + addition_total)) <= tolerance:
        includes_addition = False
    elif abs(counted_total - liberty_total) <= tolerance:
        includes_addition = True
    else:
        fail(f"macro_power_mw {counted_total:.3f} mW matches neither the table ({liberty_total:.3f} mW) "
             f"nor the table with the additions ({liberty_total + addition_total:.3f} mW)")

    misses = 0
    print(f"{'instance':28} {'cell':16} {'liberty_mw':>10} {'added_mw':>8} {'counted_mw':>10} {'assumed_mw':>10}")
    for instance, cell, liberty_mw in sorted(macros):
        addition = 0.0 if includes_addition else added[cell]
        counted = liberty_mw + addition
        verdict = "ok" if counted >= assumed[cell] else "LOW"
        misses += verdict == "LOW"
        print(f"{instance:28} {cell:16} {liberty_mw:10.3f} {added[cell]:8.3f} {counted:10.3f} "
              f"{assumed[cell]:10.2f} {verdict}")

    print(f"macros counted {counted_total:.3f} mW by sign-off in {folder}, clk at {period * 1000:g} ps")
    if misses:
        fail(f"{misses} of {len(macros)} SRAMs count less than the power the IR drop assumes")
    print(f"{CHECK}: PASS {len(macros)} SRAMs at or above {assumed['fakeram_256x64']:g} mW (256x64) and "
          f"{assumed['fakeram_256x128']:g} mW (256x128)")


if __name__ == "__main__":
    main()
