"""Floorplan and scan targets of cloister_srp, checked on a placed database (run by openroad -python)."""

import argparse
import re
import sys
from pathlib import Path

import odb

UTILIZATION = 0.54
ASPECT = 1.6
# outline fixed at RTL freeze
OUTLINE = {"DIE_AREA": "0 0 219.333 138.583", "CORE_AREA": "2.052 2.160 217.296 136.350"}
SEAM_MIN = 0.5
SEAM_MAX = 2.0
CHAINS = 16
CHAIN_SPREAD = 0.10
# The chain that crosses from clk_csr to clk: release 1.2's models time scan_in[4] on clk_csr
CROSSING_CHAIN = 4
# Any latch, and the kind that serves as the lock-up latch (DLL is transparent while CLK is low)
LATCH = re.compile(r"(DLL|DHL)x\d+_ASAP7_75t_")
LOCKUP = re.compile(r"DLLx\d+_ASAP7_75t_")
SIGNAL_LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
SUPPLY_LAYERS = ["M8", "M9"]
PIN_SIDES = {
    "west": ["snap_", "cand_"],
    "north": ["trig_", "res_", "csr_", "clk", "rst_"],
    "east": ["scan_"],
}
CENTRE_PINS = ["clk", "clk_csr", "rst_n", "rst_csr_n"]
CENTRE_WINDOW_UM = 10.0

failures = []
listed = []

# Project rows of signoff/pending (keys without a colon) turn a known miss into a listed one.
PENDING = Path(__file__).resolve().parent.parent / "signoff" / "pending"
PENDING_KEYS = {line.split()[0] for line in PENDING.read_text().splitlines()
                if line.strip() and not line.startswith("#")} if PENDING.exists() else set()


def fail(message, key=None):
    if key and key in PENDING_KEYS:
        listed.append(message)
        print(f"MISS {message} (listed in signoff/pending as {key})")
        return
    failures.append(message)
    print(f"FAIL {message}")


def settings(path):
    values = {}
    for line in open(path):
        found = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
        if found:
            values[found.group(1)] = found.group(2)
    return values


def check_settings(values):
    expected = {
        "DIE_AREA": OUTLINE["DIE_AREA"],
        "CORE_AREA": OUTLINE["CORE_AREA"],
        "MIN_ROUTING_LAYER": SIGNAL_LAYERS[0],
        "MAX_ROUTING_LAYER": SIGNAL_LAYERS[-1],
        "SCAN_CHAINS": str(CHAINS),
        "SCAN_CROSSING_PORT": str(CROSSING_CHAIN),
    }
    for name, value in expected.items():
        if values.get(name) != value:
            fail(f"setting {name} is {values.get(name)!r}, not {value!r}")
    for name in ("MACRO_ROWS_HALO_X", "MACRO_ROWS_HALO_Y"):
        if float(values.get(name, "0")) <= 0:
            fail(f"setting {name} gives the SRAMs no keep-out")


def standard_cell_area(path):
    """Synthesized area without the SRAMs, whose Liberty area differs from their outline."""
    chip = None
    macros = 0.0
    for line in open(path):
        found = re.search(r"Chip area for module '\\\S+': ([0-9.]+)", line)
        if found:
            chip = float(found.group(1))
        found = re.match(r"\s*(\d+)\s+([0-9.E+]+)\s+fakeram_", line)
        if found:
            macros += float(found.group(2))
    if chip is None:
        fail(f"no chip area in {path}")
        return 0.0
    return chip - macros


def check_outline(block, cell_area):
    core = block.getCoreArea()
    dbu = block.getDbUnitsPerMicron()
    macro_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight()
                     for inst in block.getInsts() if inst.getMaster().isBlock()) / dbu / dbu
    synth_area = cell_area + macro_area
    die = block.getDieArea()
    for name, box in (("DIE_AREA", die), ("CORE_AREA", core)):
        placed = [box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu]
        frozen = [float(value) for value in OUTLINE[name].split()]
        if max(abs(a - b) for a, b in zip(placed, frozen)) > 0.001:
            fail(f"{name} of the database is {' '.join(f'{v:.3f}' for v in placed)}, not the frozen {OUTLINE[name]}")
    width = core.dx() / dbu
    height = core.dy() / dbu
    if abs(width / height / ASPECT - 1) > 0.02:
        fail(f"core is {width:.1f} x {height:.1f} um, not {ASPECT}:1")
    utilization = synth_area / (width * height)
    print(f"core {width:.2f} x {height:.2f} um, cells {cell_area:.0f} um2 and SRAMs {macro_area:.0f} um2"
          f" at synthesis, utilization {utilization:.1%}")
    if abs(utilization - UTILIZATION) > 0.01:
        fail(f"utilization at the floorplan is {utilization:.1%}, not {UTILIZATION:.0%}")


def check_macros(block, values):
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    names = sorted(inst.getMaster().getName() for inst in macros)
    if names.count("fakeram_256x64") != 5 or names.count("fakeram_256x128") != 4 or len(names) != 9:
        fail(f"macros are {names}")
    tops = {}
    for inst in macros:
        box = inst.getBBox()
        tops.setdefault(box.xMin(), []).append((box.yMin(), box.yMax(), inst))
        if inst.getOrient() not in ("R0", "MY"):
            fail(f"{inst.getName()} is oriented {inst.getOrient()}")
    for column in tops.values():
        column.sort(key=lambda entry: entry[0])
        floor = core.yMin()
        for bottom, top, inst in column:
            gap = (bottom - floor) / dbu
            if floor == core.yMin() and gap != 0:
                fail(f"{inst.getName()} is not in the south row (bottom at {bottom / dbu:.2f} um)")
            if floor != core.yMin() and not SEAM_MIN <= gap <= SEAM_MAX:
                fail(f"{inst.getName()} stands {gap:.2f} um above the SRAM below it")
            floor = top
        masters = {inst.getMaster().getName() for _, _, inst in column}
        if len(column) > 1 and masters != {"fakeram_256x64"}:
            fail(f"column at {column[0][2].getName()} stacks {sorted(masters)}")

    candidates = sorted((inst for inst in macros if inst.getMaster().getName() == "fakeram_256x128"),
                        key=lambda inst: inst.getName())
    order = [inst.getName() for inst in sorted(candidates, key=lambda inst: inst.getBBox().xMin())]
    planned = [candidates[index].getName() for index in (0, 2, 1, 3)]
    if order != planned:
        fail(f"candidate SRAMs stand {order} from west to east, not {planned}")

    halo_x = float(values.get("MACRO_ROWS_HALO_X", "0")) * dbu
    halo_y = float(values.get("MACRO_ROWS_HALO_Y", "0")) * dbu
    for row in block.getRows():
        box = row.getBBox()
        for inst in macros:
            keep_out = inst.getBBox()
            if (box.xMin() < keep_out.xMax() + halo_x and keep_out.xMin() - halo_x < box.xMax()
                    and box.yMin() < keep_out.yMax() + halo_y and keep_out.yMin() - halo_y < box.yMax()):
                fail(f"row {row.getName()} enters the keep-out of {inst.getName()}")


def check_pins(block):
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    centre = (die.xMin() + die.xMax()) / 2
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            layers = {box.getTechLayer().getName() for pin in bterm.getBPins() for box in pin.getBoxes()}
            if not layers or not layers <= set(SUPPLY_LAYERS):
                fail(f"supply pin {name} on {sorted(layers)}")
            continue
        boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
        if not boxes or bterm.getFirstPinPlacementStatus() == "NONE":
            fail(f"pin {name} is not placed")
            continue
        box = boxes[0]
        if box.getTechLayer().getName() not in SIGNAL_LAYERS:
            fail(f"pin {name} on {box.getTechLayer().getName()}")
        sides = {
            "west": box.xMin() <= die.xMin(),
            "east": box.xMax() >= die.xMax(),
            "north": box.yMax() >= die.yMax(),
            "south": box.yMin() <= die.yMin(),
        }
        side = [key for key, value in sides.items() if value]
        wanted = [key for key, prefixes in PIN_SIDES.items() if any(name.startswith(prefix) for prefix in prefixes)]
        if side != wanted[:1]:
            fail(f"pin {name} on the {side} edge, not {wanted[:1]}")
        if name in CENTRE_PINS and abs((box.xMin() + box.xMax()) / 2 - centre) > CENTRE_WINDOW_UM * dbu:
            fail(f"pin {name} is not at the north centre")


def clock_source(net):
    start = net.getName()
    while not net.getBTerms():
        drivers = [iterm.getInst() for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1:
            fail(f"clock net {start} has no single driver")
            return None
        master = drivers[0].getMaster().getName()
        if master.startswith("ICG"):
            net = drivers[0].findITerm("CLK").getNet()
        elif re.match(r"(BUF|INV|CKINV|CLKBUF)", master):
            net = drivers[0].findITerm("A").getNet()
        else:
            fail(f"clock net {start} is driven by {drivers[0].getName()} ({master})")
            return None
    return net.getBTerms()[0].getName()


def downstream(net):
    """Scan inputs, latch inputs and output ports that a net reaches through buffers, and the buffers."""
    inputs = []
    ports = []
    buffers = 0
    nets = [net]
    while nets:
        net = nets.pop()
        ports += [bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() == "OUTPUT"]
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            master = iterm.getInst().getMaster().getName()
            pin = iterm.getMTerm().getName()
            if pin == "SI" or (LATCH.match(master) and pin == "D"):
                inputs.append(iterm)
            elif re.match(r"(BUF|HB)", master):
                nets.append(iterm.getInst().findITerm("Y").getNet())
                buffers += 1
    return inputs, ports, buffers


def check_chains(block):
    flops = {inst.getName() for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")}
    latches = {inst.getName() for inst in block.getInsts() if LATCH.match(inst.getMaster().getName())}
    others = [inst.getName() for inst in block.getInsts() if re.match(r"(DFF|SDFL)", inst.getMaster().getName())]
    if others:
        fail(f"{len(others)} flops without scan, such as {others[0]}")
    seen = set()
    lengths = []
    crossings = 0
    crossing_ports = []
    for index in range(CHAINS):
        scan_in = block.findBTerm(f"scan_in[{index}]")
        if scan_in is None or scan_in.getNet() is None:
            fail(f"chain {index} has no scan input")
            continue

        # Walk from scan_in to scan_out
        net = scan_in.getNet()
        stages = []
        while True:
            inputs, ports, buffers = downstream(net)
            if f"scan_out[{index}]" in ports and not inputs:
                break
            if len(inputs) != 1 or len(stages) > len(flops) + len(latches):
                fail(f"chain {index} breaks after {len(stages)} stages at net {net.getName()}")
                break
            inst = inputs[0].getInst()
            if inst.getName() in seen:
                fail(f"{inst.getName()} is in two chains")
                break
            seen.add(inst.getName())
            latch = inst.getName() in latches
            domain = clock_source(inst.findITerm("CLK").getNet())
            if stages and stages[-1][0]:
                stages[-1][3] = buffers
            stages.append([latch, inst, domain, 0])
            net = inst.findITerm("Q" if latch else "QN").getNet()
            if net is None:
                fail(f"chain {index} ends at {inst.getName()} without an output")
                break

        # Domain order and the lock-up latch
        order = []
        for latch, inst, domain, _ in stages:
            if not latch and (not order or order[-1] != domain):
                order.append(domain)
        found = [position for position, stage in enumerate(stages) if stage[0]]
        length = len(stages) - len(found)
        description = f"{length} flops on {' then '.join(map(str, order))}"
        if order == ["clk_csr", "clk"]:
            crossings += 1
            crossing_ports.append(index)
            head = sum(1 for latch, _, domain, _ in stages if not latch and domain == "clk_csr")
            if found != [head]:
                fail(f"chain {index} crosses from clk_csr to clk without exactly one lock-up latch at the crossing")
            else:
                _, inst, domain, buffers = stages[head]
                description += (f", {head} and {length - head} flops either side of lock-up latch {inst.getName()}"
                                f" ({inst.getMaster().getName()} on {domain}, {buffers} buffers behind it)")
                if domain != "clk_csr":
                    fail(f"lock-up latch {inst.getName()} is clocked from {domain}, not clk_csr")
                if not LOCKUP.match(inst.getMaster().getName()):
                    fail(f"lock-up latch {inst.getName()} is a {inst.getMaster().getName()}, "
                         "not transparent while its clock is low")
        elif order != ["clk"]:
            fail(f"chain {index} runs on {' then '.join(map(str, order))}, not clk or clk_csr then clk")
        elif found:
            fail(f"chain {index} holds latch {stages[found[0]][1].getName()} but stays on clk")
        print(f"chain {index}: {description}")
        lengths.append(length)

    missing = flops - seen
    if missing:
        fail(f"{len(missing)} scan flops are in no chain, such as {sorted(missing)[0]}")
    stray = latches - seen
    if stray:
        fail(f"{len(stray)} latches are outside the chains, such as {sorted(stray)[0]}")
    if crossings != 1:
        fail(f"{crossings} chains cross from clk_csr to clk, not exactly one")
    elif crossing_ports != [CROSSING_CHAIN]:
        fail(f"the crossing chain is on scan port {crossing_ports[0]}, not {CROSSING_CHAIN} as in release 1.2's models")
    if lengths and max(lengths) and 1 - min(lengths) / max(lengths) > CHAIN_SPREAD:
        fail(f"chain lengths run from {min(lengths)} to {max(lengths)}, more than {CHAIN_SPREAD:.0%} apart", "scan_balance")
    elif lengths:
        print(f"chain lengths run from {min(lengths)} to {max(lengths)}, {1 - min(lengths) / max(lengths):.1%} apart")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--database", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--synth-stat", required=True)
    arguments = parser.parse_args()

    values = settings(arguments.config)
    check_settings(values)
    database = odb.dbDatabase.create()
    odb.read_db(database, arguments.database)
    block = database.getChip().getBlock()
    check_outline(block, standard_cell_area(arguments.synth_stat))
    check_macros(block, values)
    check_pins(block)
    check_chains(block)

    print(f"check_floorplan: {len(failures)} failures, {len(listed)} listed misses")
    sys.exit(1 if failures else 0)


main()
