#!/usr/bin/env python3
"""Write the slice top's bump feed points into the [power] table of its sign-off configuration.

Run under openroad:  openroad -exit -python scripts/srh_slice_bumps.py DATABASE CONFIG

Each rail has bumps on a 40 um lattice, the two lattices offset by half a step
in x and y. A bump is a 16 um pad, fed where the M9 straps of its net run under
it, at points 4 um apart along each strap.
"""

import os
import sys

import odb

LATTICE = 40.0
PAD = 16.0
STEP = 4.0
LAYER = "M9"
ORIGINS = {"VDD": (20.0, 20.0), "VSS": (40.0, 40.0)}


def straps(block, net_name, units):
    found = []
    for swire in block.findNet(net_name).getSWires():
        for box in swire.getWires():
            if box.isVia() or box.getTechLayer().getName() != LAYER:
                continue
            found.append(tuple(value / units for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax())))
    return found


def feed_points(block, net_name, units):
    die = block.getDieArea()
    width = die.xMax() / units
    height = die.yMax() / units
    bars = straps(block, net_name, units)
    if not bars:
        raise ValueError(f"no {LAYER} straps on {net_name}")
    points = []
    bumps = 0
    x0, y0 = ORIGINS[net_name]
    y = y0
    while y + PAD / 2 <= height:
        x = x0
        while x + PAD / 2 <= width:
            under = [bar for bar in bars
                     if bar[0] < x + PAD / 2 and bar[2] > x - PAD / 2
                     and bar[1] < y + PAD / 2 and bar[3] > y - PAD / 2]
            if under:
                bumps += 1
            for left, bottom, right, top in under:
                centre = round((left + right) / 2, 3)
                low = max(bottom, y - PAD / 2)
                high = min(top, y + PAD / 2)
                along = low
                while along <= high + 1e-6:
                    points.append((centre, round(along, 3)))
                    along += STEP
            x += LATTICE
        y += LATTICE
    return bumps, points


def main():
    database, config = sys.argv[1], sys.argv[2]
    db = odb.dbDatabase.create()
    db = odb.read_db(db, database)
    block = db.getChip().getBlock()
    units = db.getTech().getDbUnitsPerMicron()

    lines = ["[power]"]
    for net_name in ("VDD", "VSS"):
        bumps, points = feed_points(block, net_name, units)
        print(f"bumps: {net_name} {bumps} bumps, {len(points)} feed points")
        entries = ",\n  ".join(f'["{LAYER}", {x}, {y}]' for x, y in points)
        lines.append(f"sources.{net_name} = [\n  {entries},\n]")

    text = open(config).read()
    head = text.index("\n[power]\n") + 1
    tail = text.find("\n[", head + len("[power]"))
    rest = "" if tail < 0 else text[tail:]
    with open(config, "w") as handle:
        handle.write(text[:head] + "\n".join(lines) + "\n" + rest)


if __name__ == "__main__":
    # openroad's Python ignores sys.exit, so the status leaves by os._exit.
    try:
        main()
        status = 0
    except (OSError, ValueError) as error:
        print(f"bumps: {error}")
        status = 1
    sys.stdout.flush()
    os._exit(status)
