"""Registers whose clock pin toggles in the idle window of the workload run on the netlist, against the wake set."""

import argparse
import fnmatch
import re
import sys
from collections import defaultdict
from pathlib import Path

import gate_level
import idle_power

CHECK = "idle_census"
WAKE_SET = gate_level.ROOT / "scripts" / "wake_set.txt"
SEQUENTIAL = re.compile(r"(SDF|DFF|ASYNC_DFF|DHL|DLL)\w*_ASAP7_")
GATE = re.compile(r"ICG\w*_ASAP7_")
PIN = re.compile(r"\.(\w+)\s*\(([^()]*)\)")
CONSTANT = re.compile(r"1'b[01]")
LISTED = 100


def wake_set(path):
    """Groups of the wake set as (name, reason, patterns)."""
    if not path.exists():
        gate_level.fail(CHECK, f"{path} does not exist")
    groups = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        header = re.fullmatch(r"\[([^\]]+)\]\s+(\S.*)", line)
        if header:
            groups.append((header.group(1), header.group(2), []))
        elif groups and re.fullmatch(r"[\w.*?]+", line):
            groups[-1][2].append(line)
        else:
            gate_level.fail(CHECK, f"unparsed line {number} of {path}: {line}")
    empty = [name for name, _, patterns in groups if not patterns]
    if not groups or empty:
        gate_level.fail(CHECK, f"{path} has no groups or groups without patterns: {' '.join(empty)}")
    return groups


def register_name(instance):
    """Register name of a flop instance: the escape and the suffix that synthesis appends are dropped."""
    return instance.lstrip("\\").split("$")[0]


def clocked_cells(netlist):
    """Clock net of every sequential cell and gated net of every clock gate, by instance name."""
    text = netlist.read_text()
    registers = {}
    gates = {}
    for master, name, connections in gate_level.instances(text):
        pins = {pin: net.strip() for pin, net in PIN.findall(connections)}
        if SEQUENTIAL.match(master):
            if "CLK" not in pins:
                gate_level.fail(CHECK, f"{name} ({master}) has no CLK connection in {netlist}")
            registers[name] = (master, pins["CLK"])
        elif GATE.match(master):
            if "GCLK" not in pins:
                gate_level.fail(CHECK, f"{name} ({master}) has no GCLK connection in {netlist}")
            gates[name] = (master, pins["GCLK"])
        elif "CLK" in pins:
            gate_level.fail(CHECK, f"{name} is a {master}, a clocked cell that is neither a register nor a clock gate")

    # Every cell line of a sequential master must have been read as an instance.
    written = len(re.findall(rf"^\s*{SEQUENTIAL.pattern}\w*\s", text, re.M))
    if not registers or written != len(registers):
        gate_level.fail(CHECK, f"{len(registers)} sequential instances read from {netlist}, which holds {written}")
    return registers, gates


def vcd_name(net):
    """A netlist net as the VCD names it, and the bit of a bus. An escaped name is a whole net, brackets
    and all, and loses only its escape."""
    if net.startswith("\\"):
        return net[1:].strip(), None
    select = re.fullmatch(r"(\w+)\s*\[(\d+)\]", net)
    return (select.group(1), int(select.group(2))) if select else (net, None)


def rising_edges(vcd, nets, end):
    """Rising edges of each net of the design's top level over the dumped window. A net that the VCD does
    not hold, or a dump that stops short of the window's end (ns), fails the check."""
    wanted = {}
    for net in nets:
        wanted.setdefault(vcd_name(net)[0], []).append(net)
    codes = defaultdict(list)
    scope = []
    top = None
    with open(vcd) as stream:
        for line in stream:
            line = line.lstrip()
            if line.startswith("$timescale") and line.split()[1] != "1ps":
                gate_level.fail(CHECK, f"{vcd} has the time scale {line.split()[1]}, not 1ps")
            elif line.startswith("$scope"):
                scope.append(line.split()[2])
                if top is None and scope[-1] == "dut":
                    top = list(scope)
            elif line.startswith("$upscope"):
                scope.pop()
            elif line.startswith("$var"):
                fields = line.split()
                if scope == top and fields[4] in wanted:
                    low = int(fields[5].strip("[]").split(":")[-1]) if fields[5] != "$end" else 0
                    for net in wanted[fields[4]]:
                        bit = vcd_name(net)[1]
                        codes[fields[3]].append((net, None if bit is None else bit - low))
            elif line.startswith("$enddefinitions"):
                break
        found = {net for entries in codes.values() for net, _ in entries}
        missing = sorted(set(nets) - found)
        if top is None or missing:
            gate_level.fail(CHECK, f"{len(missing)} clock nets are missing from {vcd}: {' '.join(missing[:10])}")

        # Value changes
        value = {}
        edges = dict.fromkeys(nets, 0)
        time = 0
        for line in stream:
            if line[0] in "01xzXZ":
                code, bits = line[1:].strip(), line[0]
            elif line[0] in "bB":
                bits, code = line[1:].split()
            elif line[0] == "#":
                time = int(line[1:])
                continue
            elif line[0] in "$\n":
                continue
            else:
                gate_level.fail(CHECK, f"unparsed line in {vcd}: {line.strip()}")
            if code not in codes:
                continue
            for net, bit in codes[code]:
                level = bits if bit is None else bits.rjust(bit + 1, "0")[-1 - bit]
                if value.get(net) == "0" and level == "1":
                    edges[net] += 1
                value[net] = level
    if time < (end - 1.0) * 1000:
        gate_level.fail(CHECK, f"{vcd} ends at {time} ps, short of the window's end at {end} ns")
    return edges


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database", nargs="?", default=str(gate_level.FINAL_DATABASE),
                        help="final database (.odb) or netlist (.v)")
    parser.add_argument("--folder", default=str(gate_level.CHECKS / CHECK))
    parser.add_argument("--bench", default=str(gate_level.ROOT), help="folder that holds the testbench's tb/")
    parser.add_argument("--wake-set", default=str(WAKE_SET))
    parser.add_argument("--sdc", default=str(gate_level.CONSTRAINTS), help="constraints that set the clock")
    arguments = parser.parse_args()

    groups = wake_set(Path(arguments.wake_set))
    period_ns = gate_level.clock_period_ns(CHECK, Path(arguments.sdc))
    folder = Path(arguments.folder)
    folder.mkdir(parents=True, exist_ok=True)
    netlist = gate_level.netlist(CHECK, Path(arguments.database).resolve(), folder)
    registers, gates = clocked_cells(netlist)
    print(f"{netlist.name}: {len(registers)} sequential cells, {len(gates)} clock gates")

    # Idle window of the workload run
    bench = [Path(arguments.bench) / name for name in idle_power.BENCH_FILES]
    binary = idle_power.build(netlist, gate_level.cell_models(CHECK, netlist, folder), folder, bench)
    print(f"clk at {period_ns * 1000:g} ps ({Path(arguments.sdc).name})")
    figures = idle_power.workload(binary, folder, CHECK, period_ns)
    start, end = (float(figures[name]) for name in idle_power.WINDOWS["idle"])
    if end <= start:
        gate_level.fail(CHECK, f"the idle window {start} to {end} ns is empty")
    vcd = idle_power.dump(binary, folder, "idle", figures, CHECK, period_ns)
    nets = {net for _, net in [*registers.values(), *gates.values()] if not CONSTANT.fullmatch(net)}
    edges = rising_edges(vcd, nets, end)
    vcd.unlink()

    # Registers clocked in idle, by wake set group
    clocked = {name: edges.get(net, 0) for name, (_, net) in registers.items() if edges.get(net, 0) > 0}
    members = defaultdict(list)
    outside = []
    for name in sorted(clocked):
        register = register_name(name)
        base = re.sub(r"\[\d+\]$", "", register)
        group = next((group for group, _, patterns in groups
                      if any(fnmatch.fnmatchcase(base, pattern) for pattern in patterns)), None)
        if group is None:
            outside.append(name)
        else:
            members[group].append(name)
    rates = defaultdict(int)
    for count in clocked.values():
        rates[count] += 1
    print(f"{len(clocked)} of {len(registers)} registers are clocked in the idle window (rising edges: "
          + ", ".join(f"{count} on {rates[count]}" for count in sorted(rates, reverse=True)) + ")")
    for group, _, _ in groups:
        print(f"  wake set, {group}: {len(members[group])}")

    # Registers outside the wake set, by signal
    signals = defaultdict(list)
    for name in outside:
        signals[re.sub(r"\[\d+\]", "", register_name(name))].append(name)
    lines = [f"{register_name(name)}\t{registers[name][0]}\t{registers[name][1]}\t{clocked[name]}"
             for name in outside]
    (folder / "outside.tsv").write_text("".join(f"{line}\n" for line in lines))
    if outside:
        print(f"{len(outside)} outside the wake set, in {len(signals)} signals:")
        for signal, names in sorted(signals.items(), key=lambda item: (-len(item[1]), item[0])):
            plural = "s" if len(names) > 1 else ""
            most = max(clocked[name] for name in names)
            print(f"  {signal}: {len(names)} register{plural}, up to {most} rising edges")
        if len(outside) <= LISTED:
            for name in outside:
                print(f"  outside: {register_name(name)} on {registers[name][1]}")

    # Clock gates
    open_gates = sorted(name for name, (_, net) in gates.items() if edges.get(net, 0) > 0)
    print(f"{len(open_gates)} of {len(gates)} clock gates pass edges in the idle window")
    for name in open_gates:
        master, net = gates[name]
        print(f"  {name.lstrip(chr(92))} ({master}): {edges[net]} rising edges on {net}")

    if outside:
        gate_level.fail(CHECK, f"{len(outside)} registers outside the wake set are clocked in the idle window, "
                               f"listed in {folder / 'outside.tsv'}")
    print(f"{CHECK}: PASS, {len(clocked)} registers clocked in idle, all in the wake set")


if __name__ == "__main__":
    sys.exit(main())
