#!/usr/bin/env python3
"""Utilization, outline and pipe places of a final database of either level, under openroad -python."""

import argparse
import os
import sys
import time

import odb

PIPE = "srh_pipe"

# Cremona-SRH design plan, Floorplan and Sizes
PIPE_ASPECT = (1.584, 1.616)
PIPE_UTILIZATION = 52.0
UTILIZATION_TOLERANCE = 1.0
PIPE_AREA_LIMIT = 11200.0
TOP_ASPECT = (2.4, 2.6)
TOP_AREA_LIMIT = 76500.0
CHANNEL_LIMIT = 12.0
GRID_X = 1.728
GRID_Y = 8.64
NOT_COUNTED = ("FILLER", "DECAP")


def inject_fault(block, pipes):
    units = block.getDbUnitsPerMicron()
    if pipes:
        inst = sorted(pipes, key=lambda pipe: pipe.getName())[-1]
        x, y = inst.getLocation()
        inst.setPlacementStatus("PLACED")
        inst.setLocation(x + round(10 * units), y)
        return f"{inst.getName()} moved 10 um east"
    die = block.getDieArea()
    block.setDieArea(odb.Rect(die.xMin(), die.yMin(), die.xMax(), die.yMax() + round(2 * GRID_Y * units)))
    return f"die grown by {2 * GRID_Y:g} um"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database")
    parser.add_argument("--fault", action="store_true",
                        help="grow the pipe's die by 17.28 um, or move the top's pipe 3 east, in memory")
    args = parser.parse_args()
    if not os.path.isfile(args.database):
        print(f"check_final_floorplan: FAIL, missing {args.database}")
        return 1

    db = odb.dbDatabase.create()
    odb.read_db(db, args.database)
    block = db.getChip().getBlock()
    units = block.getDbUnitsPerMicron()
    pipes = [inst for inst in block.getInsts() if inst.getMaster().getName() == PIPE]
    level = "top" if pipes else "pipe"
    stamp = time.strftime("%Y-%m-%d %H:%M UTC", time.gmtime(os.path.getmtime(args.database)))
    print(f"{block.getName()} ({level}) from {args.database} ({stamp})")
    if args.fault:
        print("fault: " + inject_fault(block, pipes))
    failures = []

    # Outline
    die = block.getDieArea()
    width = die.dx() / units
    height = die.dy() / units
    area = width * height
    if level == "pipe":
        aspect, limits, area_limit = height / width, PIPE_ASPECT, PIPE_AREA_LIMIT
        ratio = "1:{:.3f}".format
    else:
        aspect, limits, area_limit = width / height, TOP_ASPECT, TOP_AREA_LIMIT
        ratio = "{:.3f}:1".format
    print(f"outline {width:.3f} x {height:.3f} um, {ratio(aspect)} "
          f"(held to {ratio(limits[0])} to {ratio(limits[1])})")
    if not limits[0] <= aspect <= limits[1]:
        side = "under" if aspect < limits[0] else "over"
        bound = limits[0] if aspect < limits[0] else limits[1]
        failures.append(f"aspect {ratio(aspect)}, {side} {ratio(bound)}")
    print(f"die area {area:,.1f} um2 (at most {area_limit:,.0f} um2)")
    if area > area_limit:
        failures.append(f"die area {area:,.1f} um2, over {area_limit:,.0f} um2")

    # Utilization: cells with taps, and macros, over the core; fill and decap left out
    core = block.getCoreArea()
    core_area = core.dx() * core.dy() / units / units
    used = {"cells": 0.0, "taps": 0.0, "macros": 0.0}
    for inst in block.getInsts():
        master = inst.getMaster()
        name = master.getName()
        if name.startswith(NOT_COUNTED):
            continue
        kind = "macros" if master.isBlock() else "taps" if name.startswith("TAPCELL") else "cells"
        used[kind] += master.getWidth() * master.getHeight() / units / units
    utilization = 100.0 * sum(used.values()) / core_area
    print(f"core {core.dx() / units:.3f} x {core.dy() / units:.3f} um ({core_area:.1f} um2): cells "
          f"{used['cells']:.1f}, taps {used['taps']:.1f}, macros {used['macros']:.1f} um2, "
          f"utilization {utilization:.2f}%")
    if level == "pipe" and abs(utilization - PIPE_UTILIZATION) > UTILIZATION_TOLERANCE:
        failures.append(f"utilization {utilization:.2f}%, more than {UTILIZATION_TOLERANCE:.0f} point from "
                        f"{PIPE_UTILIZATION:.0f}%")

    # Pipe origins and channels
    if level == "top":
        row = sorted(pipes, key=lambda inst: inst.getBBox().xMin())
        if len(row) != 4:
            failures.append(f"{len(row)} pipes, not four")
        step_x = round(GRID_X * units)
        step_y = round(GRID_Y * units)
        for inst in row:
            x, y = inst.getLocation()
            dx, dy = x - die.xMin(), y - die.yMin()
            print(f"{inst.getName()} origin ({dx / units:.3f}, {dy / units:.3f}) um from the die origin")
            if dx % step_x or dy % step_y:
                failures.append(f"grid {inst.getName()} origin ({dx / units:.3f}, {dy / units:.3f}) um is off "
                                f"the {GRID_X} x {GRID_Y} um grid")
        for west, east in zip(row, row[1:]):
            gap = (east.getBBox().xMin() - west.getBBox().xMax()) / units
            print(f"channel {west.getName()} to {east.getName()}: {gap:.3f} um")
            if not 0 < gap <= CHANNEL_LIMIT:
                failures.append(f"channel {west.getName()} to {east.getName()} {gap:.3f} um, "
                                f"outside (0, {CHANNEL_LIMIT:.0f}] um")

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print(f"check_final_floorplan: FAIL, {len(failures)} {'miss' if len(failures) == 1 else 'misses'} "
              f"({level})")
        return 1
    print(f"check_final_floorplan: PASS ({level})")
    return 0


if __name__ == "__main__":
    # openroad's Python ignores sys.exit, so the status leaves by os._exit.
    try:
        status = main()
    except Exception as error:  # a crash fails the check
        print(f"check_final_floorplan: FAIL, {type(error).__name__}: {error}")
        status = 1
    sys.stdout.flush()
    os._exit(status)
