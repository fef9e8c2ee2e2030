#!/usr/bin/env python3
"""Flat list-return and request slack of srh_slice with the M4 capacitance of the extraction rules scaled."""

import argparse
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import flat_sta  # noqa: E402
from flat_sta import Failure, number  # noqa: E402

NAME = "bus_m4"
ROOT = flat_sta.ROOT
REPORT = ROOT / "scripts/bus_m4.tcl"
EXTRACT = ROOT / "scripts/extract_spef.tcl"
RULES = flat_sta.KIT.parent.parent / "rcx_patterns.rules"
SECTION = re.compile(r"^Metal (\d+) (OVER|UNDER|OVERUNDER|DIAGUNDER)\b")
BUSES = {"lst_": "list return", "req_": "requests"}


def scaled_rules(source, target, layer, scale):
    """A copy of the extraction rules with the coupling and fringe capacitance of one layer scaled."""
    out = []
    current = None
    scaled = 0
    for line in source.read_text().splitlines():
        section = SECTION.match(line)
        if section:
            current = int(section.group(1))
        elif line.startswith(("Metal ", "END")) and not line.startswith("END DIST"):
            current = None
        fields = line.split()
        if current == layer and len(fields) == 4 and not line.startswith(("DIST", "WIDTH", "Metal")):
            distance, coupling, fringe, resistance = fields
            line = f"{distance} {float(coupling) * scale:g} {float(fringe) * scale:g} {resistance}"
            scaled += 1
        out.append(line)
    if not scaled:
        raise Failure(f"no capacitance rows of Metal {layer} in {source}")
    target.write_text("\n".join(out) + "\n")
    return scaled


def extract(database, spef, rules, timeout):
    """One level's parasitics with the given rules, by the flat checks' own extraction script."""
    script = spef.with_suffix(".tcl")
    script.write_text(f"set database {{{database.resolve()}}}\nset spef {{{spef}.tmp}}\nset rules {{{rules}}}\n"
                      f"source {{{EXTRACT}}}\n")
    log = spef.with_suffix(".log")
    command = ["openroad", "-no_init", "-no_splash", "-threads", "2", "-exit", str(script)]
    try:
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise Failure(f"extraction of {database} timed out after {timeout} s")
    log.write_text(result.stdout + result.stderr)
    errors = [line for line in (result.stdout + result.stderr).splitlines()
              if line.startswith("Error") or "[ERROR" in line]
    partial = Path(f"{spef}.tmp")
    if result.returncode != 0 or errors or not partial.is_file() or partial.stat().st_size == 0:
        detail = errors[0] if errors else f"exit {result.returncode}"
        raise Failure(f"extraction of {database} stopped: {detail} (log {log})")
    partial.replace(spef)


def total_capacitance(spef):
    """Sum of the *D_NET totals, in pF."""
    unit = None
    total = 0.0
    with open(spef) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                value, name = line.split()[1:3]
                unit = float(value) * {"PF": 1.0, "FF": 1e-3}[name.upper()]
            elif line.startswith("*D_NET"):
                total += float(line.split()[2])
    if unit is None:
        raise Failure(f"no *C_UNIT in {spef}")
    return total * unit


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-db", type=Path, default=ROOT / "build/srh_slice/6_final.odb")
    parser.add_argument("--pipe-db", type=Path, default=ROOT / "build/srh_pipe/6_final.odb")
    parser.add_argument("--top-netlist", type=Path, default=ROOT / "build/srh_slice/6_final.v")
    parser.add_argument("--pipe-netlist", type=Path, default=ROOT / "build/srh_pipe/6_final.v")
    parser.add_argument("--sdc", type=Path, default=ROOT / "constraints/srh_slice_func.sdc")
    parser.add_argument("--scale", type=float, default=1.12, help="M4 capacitance factor")
    parser.add_argument("--compare", action="store_true",
                        help="also extract and time with the kit's rules, for the effect of the scaling")
    parser.add_argument("--fault", action="store_true",
                        help="make the driver of pipe 1's lst_valid 50 times slower in memory; the check must fail")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each extraction and sta session")
    parser.add_argument("--out", type=Path, help="run folder")
    args = parser.parse_args()
    out = (args.out or ROOT / "build/checks/bus_m4").resolve()
    out.mkdir(parents=True, exist_ok=True)

    # Inputs
    try:
        inputs = [args.top_db, args.pipe_db, args.top_netlist, args.pipe_netlist, args.sdc, RULES, EXTRACT]
        missing = [str(path) for path in inputs if not path.is_file()]
        if missing:
            raise Failure(f"missing {', '.join(missing)}")
        for label, path in [("top database ", args.top_db), ("pipe database", args.pipe_db),
                            ("top netlist  ", args.top_netlist), ("pipe netlist ", args.pipe_netlist)]:
            print(f"{label} {flat_sta.describe(path)}")

        # Extraction, one level at a time
        rows = scaled_rules(RULES, out / "rcx_m4_scaled.rules", 4, args.scale)
        print(f"M4 coupling and fringe capacitance x {args.scale} in {rows} rows of {out / 'rcx_m4_scaled.rules'}")
        rule_sets = {"scaled": out / "rcx_m4_scaled.rules"}
        if args.compare:
            rule_sets["kit"] = RULES
        spefs = {}
        for label, rules in rule_sets.items():
            for level, database in (("pipe", args.pipe_db), ("top", args.top_db)):
                spef = out / f"{level}_{label}.spef"
                extract(database, spef, rules, args.timeout)
                spefs[label, level] = spef
                print(f"{level} SPEF, {label} rules: {spef} ({total_capacitance(spef):.2f} pF)")

        # Flat sessions at SS in the functional mode
        jobs = []
        for label in rule_sets:
            script = flat_sta.session_script(out / label, "SS", args.sdc.resolve(), spefs[label, "pipe"],
                                             spefs[label, "top"], args, [REPORT],
                                             "set inject_fault 1" if args.fault else "")
            jobs.append((label, script))
        results = flat_sta.run_all(jobs, args.timeout, flat_sta.FAULT_WARNING if args.fault else None)
    except Failure as failure:
        sys.exit(f"{NAME}: FAIL, {failure}")

    # Figures
    failures = []
    slack = {}
    bare = {}
    try:
        for label, (lines, seconds) in results.items():
            print(f"{label} session {seconds:.0f} s, log {out / label / 'sta.log'}")
            for line in lines:
                if line[:1] == ["fault"]:
                    print("fault: " + " ".join(line[1:]))
                elif line[:1] == ["unannotated"] and len(line) == 7:
                    bare[label, line[1], line[2]] = int(number(line[3]))
                elif line[:1] == ["bus"] and line[4:] == ["none"]:
                    slack[(label, *line[1:4])] = None
                elif line[:1] == ["bus"] and len(line) == 7:
                    slack[(label, *line[1:4])] = (number(line[4]), line[5], line[6])
                elif line != ["end"]:
                    raise Failure(f"unparsed line: FLAT {' '.join(line)}")
            for pipe in flat_sta.PIPES:
                for bus in BUSES:
                    if (label, pipe, bus) not in bare:
                        raise Failure(f"no parasitics count for {pipe} {bus} in the {label} session")
                    if bare[label, pipe, bus]:
                        failures.append(f"{pipe} {bus} {label}: {bare[label, pipe, bus]} pins on nets "
                                        f"without parasitics")
    except Failure as failure:
        sys.exit(f"{NAME}: FAIL, {failure}")

    compared = "kit" in results
    header = f"{'pipe':<8} {'bus':<12} {'check':<6} {'slack ps':>9}"
    print(f"\nworst paths with M4 x {args.scale}\n{header}" + (f" {'kit ps':>8}" if compared else "")
          + "  startpoint -> endpoint")
    for pipe in flat_sta.PIPES:
        for bus, title in BUSES.items():
            for check in ("setup", "hold"):
                key = ("scaled", pipe, bus, check)
                if key not in slack:
                    sys.exit(f"{NAME}: FAIL, no figure for {pipe} {bus} {check}")
                figure = slack[key]
                if figure is None:
                    print(f"{pipe:<8} {title:<12} {check:<6} {'none':>9}")
                    failures.append(f"{pipe} {bus} {check}: no timed path through the pins")
                    continue
                kit = slack.get(("kit", pipe, bus, check))
                extra = f" {kit[0]:>8.1f}" if kit else (f" {'none':>8}" if compared else "")
                print(f"{pipe:<8} {title:<12} {check:<6} {figure[0]:>9.1f}{extra}  {figure[1]} -> {figure[2]}")
                if figure[0] < 0:
                    failures.append(f"{pipe} {bus} {check}: {figure[0]:.1f} ps from {figure[1]} to {figure[2]}")
    print(f"worst paths: {out}/scaled/setup_bus.rpt, hold_bus.rpt")
    worst = min((value[0] for key, value in slack.items() if key[0] == "scaled" and value), default=float("nan"))
    flat_sta.finish(NAME, failures, f"worst slack {worst:.1f} ps with M4 capacitance x {args.scale}")


if __name__ == "__main__":
    main()
