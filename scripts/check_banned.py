#!/usr/bin/env python3
"""Instances of cells that the kit update bars, in Verilog netlists and odb databases."""

import argparse
import re
import subprocess
import sys
import tempfile
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from kit_update import barred  # noqa: E402

NAME = "check_banned"
KEYWORDS = {"module", "macromodule", "endmodule", "input", "output", "inout", "wire", "reg", "tri", "assign",
            "supply0", "supply1", "parameter", "localparam", "defparam", "specify", "endspecify", "genvar",
            "integer", "real", "always", "initial", "function", "endfunction", "task", "endtask", "generate",
            "endgenerate", "timescale", "default_nettype"}
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")

ODB_SCRIPT = """
import sys
import odb
database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
with open(sys.argv[2], "w") as out:
    for inst in block.getInsts():
        out.write(f"{block.getName()} {inst.getName()} {inst.getMaster().getName()}\\n")
"""


class Unreadable(Exception):
    pass


def verilog_instances(path):
    """(module, instance, master) of every instance statement in a structural netlist."""
    try:
        text = path.read_text(errors="replace")
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    text = re.sub(r"\\\S+|//[^\n]*|/\*.*?\*/",
                  lambda match: match.group(0) if match.group(0).startswith("\\") else " ", text, flags=re.S)
    tokens = TOKEN.findall(text)
    found = []
    modules = 0
    module = None
    statement = []
    depth = 0
    for token in tokens:
        if token == "endmodule" and depth == 0:
            module = None
            statement = []
            continue
        if token == "(":
            depth += 1
        elif token == ")":
            depth -= 1
        if token != ";" or depth:
            statement.append(token)
            continue
        if statement and statement[0] in ("module", "macromodule") and len(statement) > 1:
            module = statement[1]
            modules += 1
        elif module and statement and statement[0] not in KEYWORDS and not statement[0].startswith("`"):
            rest = statement[1:]
            if rest[:1] == ["#"]:
                level = 0
                for index, item in enumerate(rest[1:], 1):
                    level += (item == "(") - (item == ")")
                    if level == 0:
                        rest = rest[index + 1:]
                        break
            if len(rest) >= 2 and rest[1] == "(":
                found.append((module, rest[0].lstrip("\\"), statement[0]))
        statement = []
    if not modules:
        raise Unreadable(f"{path}: no module")
    if not found:
        raise Unreadable(f"{path}: no instances read")
    return found


def odb_instances(path, threads):
    with tempfile.TemporaryDirectory() as folder:
        script = Path(folder) / "instances.py"
        listing = Path(folder) / "instances.txt"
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
        found = [tuple(line.split(" ", 2)) for line in listing.read_text().splitlines()]
    if not found:
        raise Unreadable(f"{path}: no instances read")
    return found


def listed(path):
    """A rule from the list that kit_update.py writes, one cell a line."""
    try:
        names = {line.split()[0] for line in path.read_text().splitlines() if line.strip() and line[0] != "#"}
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    if not names:
        raise Unreadable(f"{path}: no cell names")
    return lambda master: "listed" if master in names else None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("designs", nargs="+", type=Path, metavar="FILE",
                        help="Verilog netlists (.v) or odb databases (.odb)")
    parser.add_argument("--list", type=Path,
                        help="barred cells as kit_update.py writes them (default: its own rule)")
    parser.add_argument("--threads", type=int, default=2, help="for openroad on a database")
    args = parser.parse_args()

    try:
        rule = listed(args.list) if args.list else barred
    except Unreadable as problem:
        sys.exit(f"{NAME}: FAIL, cannot read {problem}")

    total = 0
    hits = Counter()
    problems = []
    for path in args.designs:
        try:
            if not path.is_file():
                raise Unreadable(f"{path}: no such file")
            instances = odb_instances(path, args.threads) if path.suffix == ".odb" else verilog_instances(path)
        except Unreadable as problem:
            problems.append(str(problem))
            print(f"{path}: cannot read ({problem})")
            continue
        total += len(instances)
        masters = Counter(master for _, _, master in instances)
        banned = [(module, instance, master) for module, instance, master in instances if rule(master)]
        for module, instance, master in banned:
            print(f"BANNED {path} {module} {instance} {master} ({rule(master)})")
            hits[master] += 1
        print(f"{path}: {len(instances)} instances of {len(masters)} masters, {len(banned)} banned")

    if hits:
        print("banned by master: " + ", ".join(f"{count} {master}" for master, count in sorted(hits.items())))
    if problems:
        sys.exit(f"{NAME}: FAIL, cannot read {len(problems)} of {len(args.designs)} inputs: {problems[0]}")
    if hits:
        count = sum(hits.values())
        sys.exit(f"{NAME}: FAIL, {count} banned {'instance' if count == 1 else 'instances'} "
                 f"({', '.join(sorted(hits))}) among {total} instances")
    print(f"{NAME}: PASS, no banned instance among {total} instances in {len(args.designs)} inputs")


if __name__ == "__main__":
    main()
