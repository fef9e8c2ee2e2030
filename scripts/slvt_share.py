#!/usr/bin/env python3
"""SLVT share of the standard cells of the pipe, the top's own cells and the whole slice."""

import argparse
import json
import re
import subprocess
import sys
from collections import Counter
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
LIMIT_PCT = 25.0
CELL = re.compile(r"^\w+_ASAP7_75t_(L|R|SL|\w+)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_\w+$")
PHYSICAL_CLASSES = {"CORE_WELLTAP", "CORE_SPACER", "ENDCAP", "CORE_ENDCAP_PRE", "CORE_ENDCAP_POST"}
MEMORY = re.compile(r"^fakeram\w*$")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}

# Masters of every module in a database, read by OpenROAD's Python
ODB_SCRIPT = """
import json
import sys
import odb
database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
masters = {}
classes = {}
for inst in block.getInsts():
    master = inst.getMaster()
    masters[master.getName()] = masters.get(master.getName(), 0) + 1
    classes[master.getName()] = master.getType()
json.dump({"modules": {block.getName(): masters}, "classes": classes}, open(sys.argv[2], "w"))
"""


def read_odb(path, out):
    script = out / "odb_masters.py"
    script.write_text(ODB_SCRIPT)
    result_file = out / (path.stem + "_masters.json")
    result = subprocess.run(["openroad", "-python", "-no_splash", "-threads", "2", str(script), str(path),
                             str(result_file)], capture_output=True, text=True)
    if result.returncode != 0 or not result_file.is_file():
        print(result.stdout[-2000:] + result.stderr[-2000:])
        sys.exit(f"slvt_share: FAIL, OpenROAD could not read {path}")
    data = json.loads(result_file.read_text())
    return {name: Counter(masters) for name, masters in data["modules"].items()}, data["classes"]


def read_verilog(path):
    modules = {}
    current = None
    instance = re.compile(r"^\s*([A-Za-z_]\w*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_]\w*)\s*\(")
    for line in path.read_text().splitlines():
        header = re.match(r"^\s*module\s+(\w+)", line)
        if header:
            current = modules.setdefault(header.group(1), Counter())
            continue
        match = instance.match(line)
        if current is not None and match and match.group(1) not in KEYWORDS:
            current[match.group(1)] += 1
    return modules, {}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("designs", nargs="*", type=Path, metavar="FILE",
                        help="odb databases or Verilog netlists of the top and its blocks "
                             "(default: the placed pipe and slice)")
    parser.add_argument("--out", type=Path, default=ROOT / "build/checks/slvt_share")
    args = parser.parse_args()
    designs = args.designs or [ROOT / "build/srh_pipe/3_place.odb", ROOT / "build/srh_slice/3_place.odb"]
    args.out.mkdir(parents=True, exist_ok=True)

    # Masters by module
    modules = {}
    classes = {}
    for path in designs:
        if not path.is_file():
            sys.exit(f"slvt_share: FAIL, missing {path}")
        found, found_classes = read_odb(path, args.out) if path.suffix == ".odb" else read_verilog(path)
        modules.update(found)
        classes.update(found_classes)
    placed = {master for masters in modules.values() for master in masters}
    tops = [name for name in modules if name not in placed]
    if len(tops) != 1:
        sys.exit(f"slvt_share: FAIL, cannot tell the top among {', '.join(modules)}")

    # Own cells of each level, by Vt
    failures = []
    own = {}
    skipped = {}
    for name, masters in modules.items():
        counts = Counter()
        for master, number in masters.items():
            cell = CELL.match(master)
            if master in modules or MEMORY.match(master):
                continue
            if not cell:
                failures.append(f"{name}: no netlist or database for {number} instances of {master}")
                continue
            if PHYSICAL.match(master) or classes.get(master) in PHYSICAL_CLASSES:
                skipped.setdefault(name, Counter())[master] += number
                continue
            counts[cell.group(1)] += number
        own[name] = counts

    def whole(name):
        counts = Counter(own[name])
        for master, number in modules[name].items():
            if master in modules:
                for vt, cells in whole(master).items():
                    counts[vt] += number * cells
        return counts

    # Table
    rows = []
    for name in sorted(modules, key=lambda module: module == tops[0]):
        blocks = [master for master in modules[name] if master in modules]
        rows.append((f"{name} own cells" if blocks else name, own[name]))
        if blocks:
            copies = ", ".join(f"{modules[name][block]} x {block}" for block in blocks)
            rows.append((f"{name} in all ({copies})", whole(name)))
    print(f"{'level':<44} {'cells':>8} {'L':>8} {'R':>8} {'SL':>8} {'other':>6} {'SL %':>7}")
    for label, counts in rows:
        total = sum(counts.values())
        other = total - counts["L"] - counts["R"] - counts["SL"]
        share = 100.0 * counts["SL"] / total if total else 0.0
        print(f"{label:<44} {total:>8} {counts['L']:>8} {counts['R']:>8} {counts['SL']:>8} {other:>6} {share:>6.2f}%")
        if not total:
            failures.append(f"{label}: no standard cells counted")
        elif share > LIMIT_PCT:
            failures.append(f"{label}: SLVT {share:.2f}% of cells, above {LIMIT_PCT:.0f}%")
    for name, masters in skipped.items():
        print(f"not counted in {name}: " + ", ".join(f"{number} {master}" for master, number in sorted(masters.items())))
    for failure in failures:
        print("FAIL " + failure)
    if failures:
        sys.exit(f"slvt_share: FAIL, {len(failures)} {'problem' if len(failures) == 1 else 'problems'}")
    print(f"slvt_share: PASS, SLVT at most {LIMIT_PCT:.0f}% of cells at every level")


if __name__ == "__main__":
    main()
