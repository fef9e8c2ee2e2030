#!/usr/bin/env python3
"""Macros of an ECO's final database at their start's origin and orientation, and still fixed."""

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from eco_changes import Unreadable, read_cells  # noqa: E402

NAME = "eco_macros"
FIXED = {"FIRM", "LOCKED", "COVER"}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start", help="the level's signed-off database (.odb)")
    parser.add_argument("final", help="the ECO's final database (.odb)")
    parser.add_argument("--threads", type=int, default=2, help="for openroad")
    parser.add_argument("--fault", action="store_true",
                        help="move the first macro of the final database by 1,000 database units in memory")
    args = parser.parse_args()

    try:
        start = {name: cell for name, cell in read_cells(args.start, args.threads).items() if cell["block"]}
        final = {name: cell for name, cell in read_cells(args.final, args.threads).items() if cell["block"]}
    except Unreadable as problem:
        sys.exit(f"{NAME}: FAIL, cannot read {problem}")
    if not start:
        sys.exit(f"{NAME}: FAIL, {args.start} has no macro to compare")
    if args.fault and final:
        moved = final[min(final)]
        moved["origin"] = (moved["origin"][0] + 1000, moved["origin"][1])

    problems = []
    for name, cell in sorted(start.items()):
        now = final.get(name)
        if now is None:
            problems.append(f"{name} is missing")
            continue
        if now["master"] != cell["master"]:
            problems.append(f"{name} is {now['master']}, was {cell['master']}")
        if now["origin"] != cell["origin"] or now["orient"] != cell["orient"]:
            problems.append(f"{name} at {now['origin']} {now['orient']}, was {cell['origin']} {cell['orient']}")
        if now["status"] not in FIXED:
            problems.append(f"{name} is {now['status']}, not fixed")
        print(f"{name} {cell['master']} {now['origin'][0]} {now['origin'][1]} {now['orient']} {now['status']}")
    for name in sorted(set(final) - set(start)):
        problems.append(f"{name} ({final[name]['master']}) is new")

    for problem in problems:
        print(f"CHANGED {problem}")
    if problems:
        sys.exit(f"{NAME}: FAIL, {len(problems)} faults in {len(start)} macros: {problems[0]}")
    print(f"{NAME}: PASS, {len(start)} macros at their start's origin and orientation, fixed")


if __name__ == "__main__":
    main()
