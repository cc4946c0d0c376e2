"""Netlist, cell models and Liberty for the project's gate-level checks."""

import os
import re
import subprocess
import sys
from collections import Counter
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
PLATFORM = FLOW_HOME / "platforms" / "asap7"
RESULTS = ROOT / "build" / "flow" / "results" / "asap7" / "cloister_srp" / "base"
FINAL_DATABASE = RESULTS / "6_final.odb"
CHECKS = ROOT / "build" / "checks"
CONSTRAINTS = ROOT / "constraints" / "func.sdc"
THREADS = int(os.environ.get("CHECK_THREADS", "4"))
SRAM_MODELS = [ROOT / "models" / "fakeram_256x64.sv", ROOT / "models" / "fakeram_256x128.sv"]
RELEASES = [("AO", "211120.lib.gz"), ("INVBUF", "220122.lib.gz"), ("OA", "211120.lib.gz"), ("SEQ", "220123.lib"),
            ("SIMPLE", "211120.lib.gz")]

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule"}


def fail(check, message):
    print(f"{check}: FAIL {message}")
    sys.exit(1)


def run(check, command, log, timeout, environment=None):
    """Runs a tool into a log. A non-zero exit or a time-out fails the check."""
    log.parent.mkdir(parents=True, exist_ok=True)
    with open(log, "w") as output:
        try:
            finished = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=timeout,
                                      env={**os.environ, **(environment or {})}, cwd=ROOT)
        except subprocess.TimeoutExpired:
            fail(check, f"{command[0]} ran past {timeout} s, see {log}")
        except FileNotFoundError:
            fail(check, f"{command[0]} is not installed")
    text = log.read_text(errors="replace")
    if finished.returncode != 0:
        tail = "\n".join(text.splitlines()[-15:])
        fail(check, f"{command[0]} exited with {finished.returncode}, see {log}\n{tail}")
    return text


def clock_period_ns(check, constraints):
    """Period of clk in a speed grade's constraints, which are in ps."""
    constraints = Path(constraints)
    if not constraints.is_file():
        fail(check, f"{constraints} does not exist")
    found = re.search(r"^create_clock\s+-name\s+clk\s+-period\s+([0-9.]+)\s", constraints.read_text(), re.M)
    if not found:
        fail(check, f"no period of clk in {constraints}")
    return float(found.group(1)) / 1000


def netlist(check, path, folder):
    """The Verilog netlist of a database, written by OpenROAD, or the netlist itself."""
    path = Path(path)
    if not path.exists():
        fail(check, f"{path} does not exist")
    if path.suffix == ".v":
        return path
    if path.suffix != ".odb":
        fail(check, f"{path} is neither a database nor a netlist")
    written = folder / f"{path.parent.name}_{path.stem}.v"
    if written.exists() and written.stat().st_mtime > path.stat().st_mtime:
        return written
    script = folder / "write_netlist.tcl"
    script.write_text(f"read_db {path}\nwrite_verilog {written}\n")
    run(check, ["openroad", "-no_splash", "-no_init", "-threads", str(THREADS), "-exit", str(script)],
        folder / "write_netlist.log", 600)
    if not written.exists():
        fail(check, f"OpenROAD wrote no netlist from {path}")
    return written


def instances(text):
    """(master, name, connections) of each cell instance in a flat netlist."""
    return [match.groups() for match in INSTANCE.finditer(text) if match.group(1) not in KEYWORDS]


def liberty(check, corner):
    """The kit's Liberty for every Vt at one corner, and the SRAMs' own."""
    folder = PLATFORM / "lib" / "NLDM"
    files = [folder / f"asap7sc7p5t_{part}_{vt}_{corner}_nldm_{release}" for vt in ("LVT", "RVT", "SLVT")
             for part, release in RELEASES]
    files += [folder / "fakeram_256x64.lib", folder / "fakeram_256x128.lib"]
    missing = [str(path) for path in files if not path.exists()]
    if missing:
        fail(check, f"Liberty at {corner} is missing: {' '.join(missing)}")
    return files


def cell_models(check, netlist_path, folder):
    """Simulation models of the cells that the netlist uses: logic from Liberty by Yosys, the clock gates
    and cells without pins written here, and the project's SRAM models."""
    logic = folder / "cells_liberty.v"
    if not logic.exists():
        reads = " ".join(f"read_liberty -ignore_miss_func {path};" for path in liberty(check, "TT")[:-2])
        run(check, ["yosys", "-q", "-p", f"{reads} write_verilog -noattr {logic}"], folder / "cells_liberty.log", 600)
    known = {match.group(1): match.group(0)
             for match in re.finditer(r"^module (\S+)\(.*?^endmodule\n", logic.read_text(), re.M | re.S)}

    used = Counter()
    bare = set()
    for master, _, connections in instances(netlist_path.read_text()):
        used[master] += 1
        if not connections.strip():
            bare.add(master)

    # Clock gates and cells without pins
    # Yosys leaves out cells whose output is a statetable, which are the ICGs. Their latch opens
    # while CLK is low, as the Liberty table says.
    models = []
    for master in sorted(used):
        if master in known:
            models.append(known[master])
        elif master.startswith("fakeram_"):
            continue
        elif master.startswith("ICG"):
            models.append(f"module {master} (input CLK, input ENA, input SE, output GCLK);\n"
                          f"  reg open;\n"
                          f"  always @(CLK or ENA or SE)\n"
                          f"    if (!CLK) open = ENA | SE;\n"
                          f"  assign GCLK = CLK & open;\n"
                          f"endmodule\n")
        elif master in bare:
            models.append(f"module {master} ();\nendmodule\n")
        else:
            fail(check, f"no model for {used[master]} instances of {master}")
    cells = folder / f"cells_{netlist_path.stem}.v"
    if not cells.exists() or cells.read_text() != "".join(models):
        cells.write_text("".join(models))
    return [cells, *SRAM_MODELS]
