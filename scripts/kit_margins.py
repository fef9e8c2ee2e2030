#!/usr/bin/env python3
"""Flat margins of srh_slice in the installed kit and in the updated one, on the same routed databases."""

import argparse
import csv
import hashlib
import os
import shutil
import subprocess
import sys
import time
from collections import defaultdict
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import clock_tree  # noqa: E402
import flat_sta  # noqa: E402
from flat_sta import Failure, field, number  # noqa: E402

NAME = "kit_margins"
ROOT = flat_sta.ROOT
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7"
EXTRACT = ROOT / "scripts/extract_spef.tcl"
REPORTS = [ROOT / "scripts/flat_timing.tcl", ROOT / "scripts/flat_clock.tcl", ROOT / "scripts/flat_groups.tcl"]
KITS = ["installed", "updated"]
CORNERS = ["SS", "FF"]

# The rules raise M1 to M5 by 12%, and M6 and up carry part of every level's
# wire, so a level's total must rise by more than this and by less than 12%.
LEAST_RISE = 1.002

GROUPS = [("list", "list return (lst_ into the pipes)"),
          ("request", "requests (req_ to the arbiter)"),
          ("select", "segment select (u_segment E3 registers)"),
          ("segment", "segment unit, other registers"),
          ("rest", "worst of the other paths"),
          ("design", "whole design")]

KIT_REPORT = r"""
# Cells barred in the libraries read

set dont_use 0
foreach cell [get_lib_cells */*] {
  if {[get_property $cell dont_use]} {
    incr dont_use
  }
}
puts "FLAT kit dont_use $dont_use"
"""


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def stage_inputs(args, folder):
    """Copies of the databases and netlists, so that a rebuild elsewhere cannot change them mid-run."""
    folder.mkdir(parents=True, exist_ok=True)
    sources = {"srh_pipe.odb": args.pipe_db, "srh_pipe.v": args.pipe_netlist,
               "srh_slice.odb": args.top_db, "srh_slice.v": args.top_netlist}
    copies = {}
    lines = []
    for name, source in sources.items():
        if not source.is_file():
            raise Failure(f"missing {source}")
        copy = folder / name
        before = source.stat()
        if not (copy.is_file() and copy.stat().st_size == before.st_size
                and copy.stat().st_mtime_ns == before.st_mtime_ns):
            shutil.copy2(source, copy.with_suffix(copy.suffix + ".tmp"))
            after = source.stat()
            if (after.st_size, after.st_mtime_ns) != (before.st_size, before.st_mtime_ns):
                raise Failure(f"{source} changed while it was copied")
            copy.with_suffix(copy.suffix + ".tmp").rename(copy)
        copies[name] = copy
        stamp = time.strftime("%Y-%m-%d %H:%M UTC", time.gmtime(before.st_mtime))
        lines.append(f"{name} {sha256(copy)} from {source.resolve()} ({stamp})")
    (folder / "SOURCES.txt").write_text("\n".join(lines) + "\n")
    return copies, lines


def extract(database, rules, spef):
    """One level's SPEF with one set of rules, reused while the database, rules and script are unchanged."""
    key = hashlib.sha256("\0".join([sha256(database), sha256(rules), sha256(EXTRACT)]).encode()).hexdigest()
    key_file = spef.with_suffix(".key")
    if spef.is_file() and key_file.is_file() and key_file.read_text().strip() == key:
        return "reused"
    spef.parent.mkdir(parents=True, exist_ok=True)
    script = spef.with_suffix(".tcl")
    partial = spef.with_suffix(".spef.tmp")
    script.write_text(f"set database {{{database}}}\nset spef {{{partial}}}\nset rules {{{rules}}}\n"
                      f"source {{{EXTRACT}}}\n")
    log = spef.with_suffix(".log")
    command = ["openroad", "-no_init", "-no_splash", "-threads", "2", "-exit", str(script)]
    try:
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=3600)
    except subprocess.TimeoutExpired:
        raise Failure(f"extraction of {database.name} timed out (script {script})")
    log.write_text(result.stdout + result.stderr)
    errors = [line for line in log.read_text().splitlines() if "[ERROR" in line or line.startswith("Error")]
    if result.returncode != 0 or errors or not partial.is_file():
        raise Failure(f"extraction of {database.name} with {rules} failed: "
                      f"{errors[0] if errors else 'exit ' + str(result.returncode)} (log {log})")
    partial.rename(spef)
    key_file.write_text(key + "\n")
    return "extracted"


def wire_capacitance(spef):
    """Total of the *D_NET capacitances, in pF."""
    unit = None
    total = 0.0
    nets = 0
    with open(spef) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                value, name = line.split()[1:3]
                unit = float(value) * {"PF": 1.0, "FF": 1e-3}[name.upper()]
            elif line.startswith("*D_NET"):
                total += float(line.split()[2])
                nets += 1
    if unit is None or not nets:
        raise Failure(f"{spef}: no *C_UNIT or no nets")
    return total * unit, nets


def read_groups(lines):
    groups = {}
    for line in lines:
        if line[0] != "group":
            continue
        if len(line) == 5 and line[4] == "none":
            groups[tuple(line[1:4])] = None
        elif len(line) == 7:
            groups[tuple(line[1:4])] = (number(line[4]), line[5], line[6])
        else:
            raise Failure(f"unparsed line: FLAT {' '.join(line)}")
    return groups


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--pipe-db", type=Path, default=ROOT / "build/srh_pipe/6_final.odb")
    parser.add_argument("--pipe-netlist", type=Path, default=ROOT / "build/srh_pipe/6_final.v")
    parser.add_argument("--top-db", type=Path, default=ROOT / "build/srh_slice/6_final.odb")
    parser.add_argument("--top-netlist", type=Path, default=ROOT / "build/srh_slice/6_final.v")
    parser.add_argument("--kit", type=Path, default=ROOT / "build/kit/asap7", help="the updated platform copy")
    parser.add_argument("--updated-rules", type=Path, help="extraction rules of the updated kit "
                        "(default: the copy's rcx_patterns.rules)")
    parser.add_argument("--sdc", type=Path, default=ROOT / "constraints/srh_slice_func.sdc")
    parser.add_argument("--inputs", type=Path, default=ROOT / "build/kit/inputs",
                        help="folder for the copies of the databases and netlists")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each sta session")
    parser.add_argument("--out", type=Path, default=ROOT / "build/kit/margins")
    args = parser.parse_args()
    out = args.out.resolve()
    out.mkdir(parents=True, exist_ok=True)
    kit = args.kit.resolve()
    rules = {"installed": PLATFORM / "rcx_patterns.rules",
             "updated": (args.updated_rules or kit / "rcx_patterns.rules").resolve()}
    libraries = {"installed": PLATFORM / "lib/NLDM", "updated": kit / "lib/NLDM"}
    report = []

    def say(text=""):
        print(text)
        report.append(text)

    try:
        for path in [*rules.values(), *libraries.values(), args.sdc, EXTRACT, *REPORTS]:
            if not path.exists():
                raise Failure(f"missing {path}")

        # Inputs
        copies, sources = stage_inputs(args, args.inputs.resolve())
        for line in sources:
            say(f"input {line}")
        say(f"sdc {args.sdc} {sha256(args.sdc)[:16]}")
        say(f"updated kit {kit}, rules {rules['updated']}")

        # Parasitics, two extractions at a time
        spefs = {(level, name): out / "spef" / f"{level}_{name}.spef"
                 for level in ("srh_pipe", "srh_slice") for name in KITS}
        with ThreadPoolExecutor(max_workers=2) as pool:
            futures = {key: pool.submit(extract, copies[f"{key[0]}.odb"], rules[key[1]], spef)
                       for key, spef in spefs.items()}
            states = {key: future.result() for key, future in futures.items()}
        capacitance = {key: wire_capacitance(spef) for key, spef in spefs.items()}
        say()
        say(f"{'level':<10} {'wire pF installed':>18} {'updated':>10} {'rise':>7}  nets  extraction")
        for level in ("srh_pipe", "srh_slice"):
            before, nets = capacitance[(level, "installed")]
            after, _ = capacitance[(level, "updated")]
            say(f"{level:<10} {before:>18.3f} {after:>10.3f} {100 * (after / before - 1):>6.2f}%  {nets}  "
                f"{states[(level, 'installed')]}, {states[(level, 'updated')]}")
            if not LEAST_RISE < after / before < 1.12:
                raise Failure(f"the updated rules change {level}'s wire capacitance by "
                              f"{100 * (after / before - 1):.2f}%, outside {100 * (LEAST_RISE - 1):.1f}% to 12%")

        # Sessions, one for each kit and corner
        jobs = []
        for name in KITS:
            flat_sta.KIT = libraries[name]
            for corner in CORNERS:
                shutil.rmtree(out / name / f"liberty_{corner}", ignore_errors=True)
            session = argparse.Namespace(top_netlist=copies["srh_slice.v"], pipe_netlist=copies["srh_pipe.v"],
                                         pipe_spef=str(spefs[("srh_pipe", name)]),
                                         top_spef=str(spefs[("srh_slice", name)]), no_top_spef=False)
            kit_report = out / "kit_dont_use.tcl"
            kit_report.write_text(KIT_REPORT)
            for corner in CORNERS:
                pipe_spef, top_spef = flat_sta.inputs(session, corner)
                script = flat_sta.session_script(out / name / f"func_{corner}", corner, args.sdc.resolve(),
                                                 pipe_spef, top_spef, session, [*REPORTS, kit_report])
                jobs.append(((name, corner), script))
        results = flat_sta.run_all(jobs, args.timeout)

        # Figures
        figures = {}
        for (name, corner), (lines, seconds) in results.items():
            unannotated = [int(number(value)) for value in field(lines, "unannotated")[1::2]]
            if any(unannotated):
                raise Failure(f"{name} {corner}: loaded nets without parasitics (pipe, boundary, top: "
                              f"{', '.join(map(str, unannotated))})")
            unclocked = [line for line in lines if line[0] == "unclocked"]
            if any(int(number(line[1])) for line in unclocked):
                raise Failure(f"{name} {corner}: register clock pins reached by no clock")
            marks = int(number(field(lines, "kit", "dont_use")[0]))
            if (marks > 0) != (name == "updated"):
                raise Failure(f"{name} {corner}: {marks} dont_use cells in the libraries read")
            groups = read_groups(lines)
            for check in ("setup", "hold"):
                values = field(lines, check)
                groups[("design", "all", check)] = (number(values[1]), values[3], values[5])
            sinks, missing = clock_tree.read_sinks(out / name / f"func_{corner}" / "sinks.txt")
            if missing:
                raise Failure(f"{name} {corner}: {len(missing)} sinks without a clock arrival, first {missing[0]}")
            for clock, members in sinks.items():
                latest = max(members, key=lambda sink: sink[2])
                earliest = min(members, key=lambda sink: sink[2])
                groups[("insertion", clock, "late")] = (latest[2], str(len(members)), latest[4])
                groups[("skew", clock, "late")] = (latest[2] - earliest[2], earliest[4], latest[4])
            figures[(name, corner)] = (groups, marks, seconds)
    except Failure as failure:
        sys.exit(f"{NAME}: FAIL, {failure}")

    # Worst over the pipes of each group
    def worst(name, corner, group, check):
        groups = figures[(name, corner)][0]
        found = [value for (label, scope, kind), value in groups.items()
                 if label == group and kind == check and value is not None]
        if not found:
            return None
        return min(found, key=lambda value: value[0])

    def describe(group, value):
        if value is None:
            return ""
        if group == "design":
            return f"TNS {value[1]} ps, {value[2]} endpoints failing"
        if group == "insertion":
            return f"at {value[2]} ({value[1]} sinks)"
        return f"{value[1]} -> {value[2]}"

    rows = []
    for corner, check in (("SS", "setup"), ("FF", "hold"), ("SS", "hold"), ("FF", "setup")):
        for group, label in GROUPS:
            before, after = (worst(name, corner, group, check) for name in KITS)
            rows.append((label, check, corner, before, after, describe(group, after), corner == "SS" and
                         check == "setup" or corner == "FF" and check == "hold"))
    for corner in CORNERS:
        clocks = sorted({scope for (label, scope, _) in figures[("installed", corner)][0] if label == "insertion"})
        for clock in clocks:
            for figure in ("insertion", "skew"):
                before, after = (figures[(name, corner)][0].get((figure, clock, "late")) for name in KITS)
                rows.append((f"{clock} {figure} (late arrival)", figure, corner, before, after,
                             describe(figure, after), True))

    say()
    say(f"{'figure':<42} {'check':<9} {'corner':<6} {'installed':>10} {'updated':>10} {'change':>8}  "
        f"worst path in the updated kit")
    table = out / "margins.csv"
    with open(table, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["figure", "check", "corner", "installed_ps", "updated_ps", "change_ps", "from", "to"])
        for label, check, corner, before, after, text, shown in rows:
            first = f"{before[0]:.1f}" if before else "none"
            second = f"{after[0]:.1f}" if after else "none"
            change = f"{after[0] - before[0]:+.1f}" if before and after else ""
            if shown:
                say(f"{label:<42} {check:<9} {corner:<6} {first:>10} {second:>10} {change:>8}  {text}")
            writer.writerow([label, check, corner, first, second, change,
                             after[1] if after else "", after[2] if after else ""])

        # Each pipe on its own
        labels = dict(GROUPS)
        for corner in CORNERS:
            for (group, scope, check) in sorted(figures[("installed", corner)][0]):
                if not scope.startswith("u_pipe"):
                    continue
                before, after = (figures[(name, corner)][0].get((group, scope, check)) for name in KITS)
                writer.writerow([f"{labels[group]}, {scope}", check, corner,
                                 f"{before[0]:.1f}" if before else "none", f"{after[0]:.1f}" if after else "none",
                                 f"{after[0] - before[0]:+.1f}" if before and after else "",
                                 after[1] if after else "", after[2] if after else ""])
    say()
    for (name, corner), (groups, marks, seconds) in sorted(figures.items()):
        say(f"session {name} func {corner}: {marks} dont_use cells read, {seconds:.0f} s, "
            f"log {out / name / f'func_{corner}' / 'sta.log'}")
    say(f"table {table}")
    (out / "margins.txt").write_text("\n".join(report) + "\n")
    print(f"{NAME}: done, both kits timed at SS and FF in func mode (text {out / 'margins.txt'})")


if __name__ == "__main__":
    main()
