"""Supply feed points under the chip's bumps, for [power] sources (run by openroad -python).

The bumps stand on a 50 um grid above the block, VDD and VSS alternating in both directions. Each
bump feeds the nearest M9 strap of its own net, at the bump's height.
"""

import argparse
import sys

import odb

PITCH_UM = 50.0


def straps(block, net_name):
    net = block.findNet(net_name)
    if net is None:
        sys.exit(f"bump_sources: no net {net_name}")
    found = []
    for wire in net.getSWires():
        for box in wire.getWires():
            if box.isVia() or box.getTechLayer().getName() != "M9":
                continue
            found.append(box)
    if not found:
        sys.exit(f"bump_sources: {net_name} has no M9 strap")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--database", required=True)
    arguments = parser.parse_args()

    database = odb.dbDatabase.create()
    odb.read_db(database, arguments.database)
    block = database.getChip().getBlock()
    units = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    width = die.xMax() / units
    height = die.yMax() / units

    points = {"VDD": [], "VSS": []}
    columns = int(width // PITCH_UM)
    rows = int(height // PITCH_UM)
    for column in range(columns + 1):
        for row in range(rows + 1):
            x = PITCH_UM / 2 + column * PITCH_UM
            y = PITCH_UM / 2 + row * PITCH_UM
            if x > width or y > height:
                continue
            net = "VDD" if (column + row) % 2 == 0 else "VSS"
            best = None
            for box in straps(block, net):
                if not box.yMin() / units <= y <= box.yMax() / units:
                    continue
                centre = (box.xMin() + box.xMax()) / 2 / units
                if best is None or abs(centre - x) < abs(best - x):
                    best = centre
            if best is None:
                sys.exit(f"bump_sources: no {net} strap crosses y = {y} um")
            points[net].append((round(best, 3), y))

    for net, places in points.items():
        listed = ", ".join(f'["M9", {x}, {y}]' for x, y in places)
        print(f"sources.{net} = [{listed}]")


main()
