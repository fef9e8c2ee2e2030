#!/usr/bin/env python3
"""Cells that an ECO added, removed, resized or moved, against the level's cells at its start."""

import argparse
import subprocess
import sys
import tempfile
from pathlib import Path

NAME = "eco_changes"
LIMIT_PCT = 8.0

# Every instance of a database: name, master, LEF class, origin, orientation, status
ODB_SCRIPT = """
import sys
import odb
database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
with open(sys.argv[2], "w") as out:
    for inst in block.getInsts():
        master = inst.getMaster()
        x, y = inst.getOrigin()
        fields = [inst.getName(), master.getName(), master.getType(), str(x), str(y), inst.getOrient(),
                  inst.getPlacementStatus(), "block" if master.isBlock() else "cell"]
        out.write("\\t".join(fields) + "\\n")
"""


class Unreadable(Exception):
    pass


def read_cells(path, threads):
    """Instances of an odb database by name, each a dict of its fields."""
    if not Path(path).is_file():
        raise Unreadable(f"{path}: no such file")
    with tempfile.TemporaryDirectory() as folder:
        script = Path(folder) / "cells.py"
        listing = Path(folder) / "cells.tsv"
        script.write_text(ODB_SCRIPT)
        command = ["openroad", "-python", "-no_splash", "-threads", str(threads), str(script), str(path),
                   str(listing)]
        try:
            result = subprocess.run(command, capture_output=True, text=True, timeout=1800)
        except subprocess.TimeoutExpired:
            raise Unreadable(f"{path}: openroad timed out")
        if result.returncode != 0 or not listing.is_file():
            tail = (result.stdout + result.stderr).strip().splitlines()[-3:]
            raise Unreadable(f"{path}: openroad could not read it ({' / '.join(tail)})")
        cells = {}
        for line in listing.read_text().splitlines():
            name, master, kind, x, y, orient, status, block = line.split("\t")
            cells[name] = {"master": master, "class": kind, "origin": (int(x), int(y)), "orient": orient,
                           "status": status, "block": block == "block"}
    if not cells:
        raise Unreadable(f"{path}: no instances")
    return cells


def changes(start, final):
    """Each changed cell once, as added, removed, resized or moved. Fill is left out."""
    start = {name: cell for name, cell in start.items() if cell["class"] != "CORE_SPACER"}
    final = {name: cell for name, cell in final.items() if cell["class"] != "CORE_SPACER"}
    found = {"added": [], "removed": [], "resized": [], "moved": []}
    for name, cell in final.items():
        old = start.get(name)
        if old is None:
            found["added"].append(name)
        elif old["master"] != cell["master"]:
            found["resized"].append(name)
        elif (old["origin"], old["orient"]) != (cell["origin"], cell["orient"]):
            found["moved"].append(name)
    found["removed"] = [name for name in start if name not in final]
    return len(start), found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start", help="the level's signed-off database (.odb)")
    parser.add_argument("final", help="the ECO's final database (.odb)")
    parser.add_argument("--limit", type=float, default=LIMIT_PCT, help="percent of the start's cells")
    parser.add_argument("--list", type=Path, help="write every changed cell to this file")
    parser.add_argument("--threads", type=int, default=2, help="for openroad")
    args = parser.parse_args()

    try:
        start = read_cells(args.start, args.threads)
        final = read_cells(args.final, args.threads)
    except Unreadable as problem:
        sys.exit(f"{NAME}: FAIL, cannot read {problem}")

    count, found = changes(start, final)
    if count == 0:
        sys.exit(f"{NAME}: FAIL, {args.start} has no cells but fill")
    if args.list:
        with open(args.list, "w") as out:
            for kind, names in found.items():
                for name in names:
                    out.write(f"{kind} {name}\n")
    changed = sum(len(names) for names in found.values())
    share = 100.0 * changed / count
    print(f"{args.start}: {count} cells without fill")
    print(f"{args.final}: " + ", ".join(f"{len(names)} {kind}" for kind, names in found.items()))
    for kind, names in found.items():
        for name in names[:5]:
            print(f"  {kind} {name}")
    verdict = f"{changed} of {count} cells changed ({share:.2f}%, limit {args.limit:g}%)"
    if share >= args.limit:
        sys.exit(f"{NAME}: FAIL, {verdict}")
    print(f"{NAME}: PASS, {verdict}")


if __name__ == "__main__":
    main()
