"""Standard-cell power in the idle window of the workload run against the full-load window, on the final
netlist with parasitics and the activity of a Verilator run of the testbench on that netlist, at the clock
of one speed grade's constraints. The ratio is judged at SS, like every requirement, and TT is reported
beside it."""

import argparse
import re
import sys
from pathlib import Path

import gate_level

CHECK = "idle_power"
LIMIT = 0.15
ANNOTATED_MIN = 95.0
WINDOWS = {"load": ("load_start_ns", "load_end_ns"), "idle": ("idle_start_ns", "idle_end_ns")}
CORNERS = ["SS", "TT"]
JUDGED = "SS"
BENCH_FILES = ["tb/srp_tb_pkg.sv", "tb/cloister_srp_tb.sv"]
DUMPER = gate_level.ROOT / "scripts" / "power_dump.sv"
TRACE_CONFIG = gate_level.ROOT / "scripts" / "power_trace.vlt"
SCRIPT = gate_level.ROOT / "scripts" / "idle_power.tcl"


def plusargs(period_ns):
    return ["+test=workload", f"+period_ns={period_ns:g}"]


def build(netlist, models, folder, bench):
    """Verilator binary of the testbench on the netlist, with the dumping module as a second top."""
    objects = folder / f"obj_{netlist.stem}"
    binary = objects / "simulation"
    sources = [TRACE_CONFIG, *bench, DUMPER, netlist, *models]
    if binary.exists() and binary.stat().st_mtime > max(path.stat().st_mtime for path in sources):
        return binary
    # Yosys names most nets and cells with a leading underscore, which Verilator leaves out of a VCD by default.
    gate_level.run(CHECK, ["verilator", "--binary", "--timing", "--trace", "--trace-underscore", "-Wno-fatal",
                           "-Wno-lint", "-Wno-style", "-Wno-MULTITOP", "-j", str(gate_level.THREADS),
                           *sorted({f"-I{path.parent}" for path in bench}),
                           "--Mdir", str(objects), "-o", "simulation", *map(str, sources)], folder / "build.log", 3600)
    return binary


def workload(binary, folder, check=CHECK, period_ns=None):
    """Runs the workload on the netlist and returns the figures that it prints, window bounds included."""
    period_ns = period_ns or gate_level.clock_period_ns(check, gate_level.CONSTRAINTS)
    text = gate_level.run(check, [str(binary), *plusargs(period_ns)], folder / "workload.log", 1800)
    if not re.search(r"^BENCH PASS$", text, re.M) or "BENCH FAIL" in text:
        gate_level.fail(check, f"the workload run does not pass on the netlist, see {folder / 'workload.log'}")
    figures = dict(re.findall(r"^FIGURE (\w+) ([0-9.]+)$", text, re.M))
    missing = [name for pair in WINDOWS.values() for name in pair if name not in figures]
    if missing:
        gate_level.fail(check, f"the workload run printed no {' '.join(missing)}")
    return figures


def dump(binary, folder, window, figures, check=CHECK, period_ns=None):
    """VCD of one window of the workload run."""
    period_ns = period_ns or gate_level.clock_period_ns(check, gate_level.CONSTRAINTS)
    start, end = WINDOWS[window]
    vcd = folder / f"{window}.vcd"
    text = gate_level.run(check, [str(binary), *plusargs(period_ns), f"+dump_file={vcd}",
                                  f"+dump_from_ns={figures[start]}", f"+dump_to_ns={figures[end]}"],
                          folder / f"dump_{window}.log", 1800)
    if "DUMP window" not in text:
        gate_level.fail(check, f"the {window} window was not dumped, see {folder / f'dump_{window}.log'}")
    duration = float(figures[end]) - float(figures[start])
    print(f"{window} window {figures[start]} to {figures[end]} ns ({duration / period_ns:.0f} cycles)")
    return vcd


def window_power(script, database, vcd, window, corner, log, check=CHECK, constraints=gate_level.CONSTRAINTS):
    """Standard-cell power of one window at one corner, from an OpenROAD session that sources idle_power.tcl,
    and the session's log."""
    text = gate_level.run(check, ["openroad", "-no_splash", "-no_init", "-threads", str(gate_level.THREADS),
                                  "-exit", str(script)], log, 1800,
                          {"CHECK_DATABASE": str(database), "CHECK_VCD": str(vcd), "CHECK_CORNER": corner,
                           "CHECK_SDC": str(constraints), "FLOW_HOME": str(gate_level.FLOW_HOME)})
    found = re.search(rf"^idle_power: {corner} standard cells ([0-9.]+) mW \(sequential ([0-9.]+), "
                      r"combinational ([0-9.]+), clock ([0-9.]+)\), SRAMs ([0-9.]+) mW, ([0-9.]+)% of pins "
                      r"from the VCD, (.*)$", text, re.M)
    if not found:
        gate_level.fail(check, f"no power figures in {log}")
    if float(found.group(6)) < ANNOTATED_MIN:
        gate_level.fail(check, f"the {window} VCD gives only {found.group(6)}% of the pins their activity")
    print(f"  {corner}: standard cells {found.group(1)} mW (sequential {found.group(2)}, combinational "
          f"{found.group(3)}, clock {found.group(4)}), SRAMs {found.group(5)} mW, {found.group(6)}% of pins "
          f"annotated, {found.group(7)}")
    return float(found.group(1)), text


def parse(check):
    parser = argparse.ArgumentParser()
    parser.add_argument("database", nargs="?", default=str(gate_level.FINAL_DATABASE), help="final database (.odb)")
    parser.add_argument("--folder", default=str(gate_level.CHECKS / check))
    parser.add_argument("--bench", default=str(gate_level.ROOT), help="folder that holds the testbench's tb/")
    parser.add_argument("--sdc", default=str(gate_level.CONSTRAINTS),
                        help="constraints of the speed grade, which set the clock")
    parser.add_argument("--idle-max-mw", type=float, help="bar on idle standard-cell power at SS")
    return parser.parse_args()


def setup(check, arguments=None):
    """Arguments, output folder and the Verilator binary of the testbench on the database's netlist."""
    arguments = arguments or parse(check)
    folder = Path(arguments.folder)
    folder.mkdir(parents=True, exist_ok=True)
    database = Path(arguments.database).resolve()
    if database.suffix != ".odb":
        gate_level.fail(check, f"{database} is not a database, and power needs the layout's parasitics")
    netlist = gate_level.netlist(check, database, folder)
    bench = [Path(arguments.bench) / name for name in BENCH_FILES]
    return database, folder, build(netlist, gate_level.cell_models(check, netlist, folder), folder, bench)


def main():
    arguments = parse(CHECK)
    constraints = Path(arguments.sdc).resolve()
    period_ns = gate_level.clock_period_ns(CHECK, constraints)
    database, folder, binary = setup(CHECK, arguments)

    # The binary serves every grade, and each grade's runs and logs go into a folder of their own.
    runs = folder / constraints.stem
    runs.mkdir(exist_ok=True)
    print(f"clk at {period_ns * 1000:g} ps ({constraints.name})")
    figures = workload(binary, runs, CHECK, period_ns)

    power = {}
    for window in WINDOWS:
        vcd = dump(binary, runs, window, figures, CHECK, period_ns)

        for corner in CORNERS:
            power[window, corner], _ = window_power(SCRIPT, database, vcd, window, corner,
                                                    runs / f"power_{window}_{corner}.log", CHECK, constraints)
        vcd.unlink()

    ratios = {}
    for corner in CORNERS:
        if power["load", corner] <= 0:
            gate_level.fail(CHECK, f"no standard-cell power in the full-load window at {corner}")
        ratios[corner] = power["idle", corner] / power["load", corner]
    print(f"{CHECK}: clk {period_ns * 1000:g} ps, "
          + "; ".join(f"{corner} idle {power['idle', corner]:.4f} mW, load {power['load', corner]:.4f} mW"
                      for corner in CORNERS))
    beside = ", ".join(f"{ratios[corner]:.1%} at {corner}" for corner in CORNERS if corner != JUDGED)
    print(f"{CHECK}: idle standard-cell power is {ratios[JUDGED]:.1%} of full load at {JUDGED} ({beside}), "
          f"against at most {LIMIT:.0%}")
    misses = []
    if ratios[JUDGED] > LIMIT:
        misses.append(f"idle {power['idle', JUDGED]:.3f} mW is {ratios[JUDGED]:.1%} of full-load "
                      f"{power['load', JUDGED]:.3f} mW at {JUDGED}")
    if arguments.idle_max_mw is not None:
        print(f"{CHECK}: idle standard-cell power at {JUDGED} {power['idle', JUDGED]:.4f} mW, "
              f"against at most {arguments.idle_max_mw:g} mW")
        if power["idle", JUDGED] > arguments.idle_max_mw:
            misses.append(f"idle {power['idle', JUDGED]:.4f} mW at {JUDGED} is over {arguments.idle_max_mw:g} mW")
    if misses:
        gate_level.fail(CHECK, "; ".join(misses))
    print(f"{CHECK}: PASS")


if __name__ == "__main__":
    sys.exit(main())
