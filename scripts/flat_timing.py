#!/usr/bin/env python3
"""Flat setup and hold of srh_slice with its four pipes, each mode and corner in its own sta session."""

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import flat_sta  # noqa: E402
from flat_sta import Failure, field, number  # noqa: E402

NAME = "flat_timing"
REPORTS = [flat_sta.ROOT / "scripts/flat_timing.tcl", flat_sta.ROOT / "scripts/flat_groups.tcl"]
GROUPS = [("list", "list return"), ("request", "requests"), ("select", "segment select"),
          ("segment", "segment unit, rest"), ("rest", "other paths")]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    flat_sta.add_arguments(parser, ["SS", "FF"])
    parser.add_argument("--fault", action="store_true",
                        help="make the driver of pipe 2's lst_valid 50 times slower in memory; the check must fail")
    args = parser.parse_args()
    out = (args.out or flat_sta.ROOT / "build/checks/flat_timing").resolve()

    # Sessions
    try:
        jobs = []
        for corner in args.corners:
            pipe_spef, top_spef = flat_sta.inputs(args, corner)
            for mode, sdc in flat_sta.modes(args.sdc).items():
                if not sdc.is_file():
                    raise Failure(f"missing {sdc}")
                script = flat_sta.session_script(out / f"{mode}_{corner}", corner, sdc, pipe_spef, top_spef,
                                                 args, REPORTS, fault_line(args.fault))
                jobs.append(((mode, corner), script))
        print("top netlist  " + flat_sta.describe(args.top_netlist))
        print("pipe netlist " + flat_sta.describe(args.pipe_netlist))
        for corner in args.corners:
            pipe_spef, top_spef = flat_sta.inputs(args, corner)
            print(f"{corner} SPEFs     pipe {flat_sta.describe(pipe_spef)}, top "
                  + (flat_sta.describe(top_spef) if top_spef else "none"))
        results = flat_sta.run_all(jobs, args.timeout, flat_sta.FAULT_WARNING if args.fault else None)
    except Failure as failure:
        sys.exit(f"{NAME}: FAIL, {failure}")

    # Figures
    failures = []
    print(f"\n{'mode':<6} {'corner':<6} {'check':<6} {'WNS ps':>9} {'TNS ps':>11} {'failing':>8}  session")
    crossings = []
    try:
        for (mode, corner), (lines, seconds) in results.items():
            pipe_missing, boundary_missing, top_missing = (int(number(value))
                                                           for value in field(lines, "unannotated")[1::2])
            unclocked = int(number(field(lines, "unclocked")[0]))
            if pipe_missing:
                failures.append(f"{mode} {corner}: {pipe_missing} loaded pipe nets without parasitics")
            if (top_missing or boundary_missing) and not args.no_top_spef:
                failures.append(f"{mode} {corner}: {top_missing} loaded top nets and {boundary_missing} "
                                f"boundary nets without parasitics")
            if unclocked:
                failures.append(f"{mode} {corner}: {unclocked} register clock pins reached by no clock")
            for check in ("setup", "hold"):
                values = field(lines, check)
                wns, tns, count = number(values[1]), number(values[3]), int(number(values[5]))
                print(f"{mode:<6} {corner:<6} {check:<6} {wns:>9.1f} {tns:>11.1f} {count:>8}  {seconds:.0f} s")
                if wns < 0:
                    failures.append(f"{mode} {corner} {check}: WNS {wns:.1f} ps, TNS {tns:.1f} ps, "
                                    f"{count} endpoints")
            for pipe in flat_sta.PIPES:
                for direction in ("input", "output"):
                    for check in ("setup", "hold"):
                        values = field(lines, "cross", pipe, direction, check)
                        if values[0] == "none":
                            crossings.append((mode, corner, pipe, direction, check, None, "", ""))
                            continue
                        crossings.append((mode, corner, pipe, direction, check, number(values[0]),
                                          values[1], values[2]))
            if ["groups", "end"] not in lines:
                raise Failure(f"{mode} {corner}: the group report did not finish")
    except Failure as failure:
        sys.exit(f"{NAME}: FAIL, {failure}")

    # Named groups, worst over the pipes
    print(f"\nworst path of each group, over the four pipes\n{'group':<20} {'mode':<6} {'corner':<6} "
          f"{'check':<6} {'slack ps':>9}  startpoint -> endpoint")
    try:
        for group, label in GROUPS:
            for (mode, corner), (lines, _) in results.items():
                for check in ("setup", "hold"):
                    found = []
                    for line in lines:
                        if line[:2] != ["group", group] or line[3] != check:
                            continue
                        if line[4:] == ["none"]:
                            continue
                        if len(line) != 7:
                            raise Failure(f"unparsed line: FLAT {' '.join(line)}")
                        found.append((number(line[4]), line[5], line[6]))
                    if not found:
                        print(f"{label:<20} {mode:<6} {corner:<6} {check:<6} {'none':>9}")
                        continue
                    slack, start, end = min(found)
                    print(f"{label:<20} {mode:<6} {corner:<6} {check:<6} {slack:>9.1f}  {start} -> {end}")
                    if slack < 0:
                        failures.append(f"{mode} {corner} {check} on the {label}: {slack:.1f} ps ({start} -> {end})")
    except Failure as failure:
        sys.exit(f"{NAME}: FAIL, {failure}")

    # Paths across the pipe boundary
    print(f"\nworst paths through each pipe's pins\n{'mode':<6} {'corner':<6} {'pipe':<8} {'pins':<7} "
          f"{'check':<6} {'slack ps':>9}  startpoint -> endpoint")
    for mode, corner, pipe, direction, check, slack, start, end in crossings:
        shown = f"{slack:>9.1f}" if slack is not None else f"{'none':>9}"
        print(f"{mode:<6} {corner:<6} {pipe:<8} {direction:<7} {check:<6} {shown}  {start} -> {end}")
        if slack is not None and slack < 0:
            failures.append(f"{mode} {corner} {check} through {pipe} {direction} pins: {slack:.1f} ps "
                            f"({start} -> {end})")
    if args.no_top_spef:
        print("note: the top's nets carry no parasitics")
    print(f"worst paths: {out}/MODE_CORNER/setup.rpt, hold.rpt, setup_boundary.rpt, hold_boundary.rpt")
    worst = min(number(field(lines, check)[1]) for lines, _ in results.values() for check in ("setup", "hold"))
    flat_sta.finish(NAME, failures, f"worst slack {worst:.1f} ps over {len(results)} sessions")


def fault_line(fault):
    return "set inject_fault 1" if fault else ""


if __name__ == "__main__":
    main()
