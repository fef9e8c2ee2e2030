#!/usr/bin/env python3
"""Updated copy of the ASAP7 platform: barred cells marked dont_use, M1 to M5 capacitance x 1.12."""

import argparse
import gzip
import os
import re
import shutil
import sys
from collections import Counter, defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7"
NAME = "kit_update"
SCALE = 1.12
LAYERS = [1, 2, 3, 4, 5]
VTS = ["L", "R", "SL"]
CORNERS = ["FF", "SS", "TT"]

# Named in the update; each must be found in every Vt at every corner
FRACTIONAL_INVERTERS = ["INVxp33", "INVxp67", "CKINVDCx5p33", "CKINVDCx6p67", "CKINVDCx9p33"]

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)\w*_ASAP7_75t_SL$")
FRACTIONAL = re.compile(r"^(CK)?INV[A-Z]*x\d*p\d+\w*_ASAP7_75t_(L|R|SL)$")
LIBERTY = re.compile(r"^asap7sc7p5t_\w+?_(LVT|RVT|SLVT)_(FF|SS|TT)_nldm_\w+\.lib(\.gz)?$")
CELL = re.compile(r'^\s*cell\s*\(\s*"?(\w+)"?\s*\)\s*\{')
SECTION = re.compile(r"^Metal\s+(\d+)\s+(OVER|UNDER|OVERUNDER|DIAGUNDER|RESOVER)\b")
LAYER_RC = re.compile(r"^(\s*set_layer_rc\s+-layer\s+M(\d+)\b.*-capacitance\s+)(\S+)(.*)$")


class Failure(Exception):
    pass


def barred(master):
    """The reason the update bars a cell, or None."""
    if SEQUENTIAL.match(master):
        return "SLVT flip-flop, latch or clock gate"
    if FRACTIONAL.match(master):
        return "inverter with a fractional drive"
    return None


def read_text(path):
    opener = gzip.open if path.name.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def write_text(path, text):
    if path.name.endswith(".gz"):
        # No name or date in the header, so that a rebuild gives the same bytes
        with open(path, "wb") as raw, gzip.GzipFile(filename="", fileobj=raw, mode="wb", mtime=0) as handle:
            handle.write(text.encode())
    else:
        path.write_text(text)


def cells(text):
    """Each cell's name, its kind as the Liberty describes it, and its body's line span."""
    lines = text.split("\n")
    starts = [(index, match.group(1)) for index, line in enumerate(lines) if (match := CELL.match(line))]
    found = []
    for number, (start, name) in enumerate(starts):
        end = starts[number + 1][0] if number + 1 < len(starts) else len(lines)
        body = "\n".join(lines[start:end])
        sequential = bool(re.search(r"^\s*(ff|latch|ff_bank|latch_bank|statetable)\s*\(", body, re.M)
                          or re.search(r"^\s*clock_gating_integrated_cell\s*:", body, re.M))
        inputs = 0
        for pin in re.finditer(r"^\s*pin\s*\(", body, re.M):
            direction = re.compile(r"^\s*direction\s*:\s*(\w+)", re.M).search(body, pin.end())
            inputs += bool(direction and direction.group(1) == "input")
        functions = [value.replace(" ", "").strip('"') for value in
                     re.findall(r"^\s*function\s*:\s*(\"[^\"]*\"|\S+?)\s*;?\s*$", body, re.M)]
        inverter = inputs == 1 and any(re.fullmatch(r"\(?!\(?\w+\)?\)?", value) for value in functions)
        found.append((name, start, sequential, inverter, "dont_use" in body))
    return lines, found


def liberty_reason(name, sequential, inverter):
    """The same rule, judged from the Liberty's own description of the cell."""
    base, _, vt = name.partition("_ASAP7_75t_")
    if sequential and vt == "SL":
        return "SLVT flip-flop, latch or clock gate"
    drive = re.search(r"x(\d*p\d+|\d+)", base)
    if inverter and vt in VTS and drive and "p" in drive.group(1):
        return "inverter with a fractional drive"
    return None


def update_liberty(source, target):
    """Mark every barred cell of one library; returns the names marked."""
    text = read_text(source)
    lines, found = cells(text)
    if not found:
        raise Failure(f"{source.name}: no cells read")
    marked = []
    for name, start, sequential, inverter, has_dont_use in found:
        reason = barred(name)
        if reason != liberty_reason(name, sequential, inverter):
            raise Failure(f"{source.name}: the name rule and the Liberty disagree on {name} "
                          f"({reason or 'allowed'} by name)")
        if reason is None:
            continue
        if has_dont_use:
            raise Failure(f"{source.name}: {name} already has a dont_use attribute")
        marked.append((start, name))
    if not marked:
        return []
    indent = re.match(r"^(\s*)", lines[marked[0][0]]).group(1) + "  "
    for start, name in reversed(marked):
        lines.insert(start + 1, f"{indent}dont_use : true;")
    write_text(target, "\n".join(lines))
    return [name for _, name in marked]


def update_layer_rc(source, target):
    out = []
    scaled = {}
    for line in source.read_text().splitlines():
        match = LAYER_RC.match(line)
        if match and int(match.group(2)) in LAYERS:
            layer = int(match.group(2))
            value = float(match.group(3))
            line = f"{match.group(1)}{value * SCALE:.6g}{match.group(4)}"
            scaled[layer] = (match.group(3), f"{value * SCALE:.6g}")
        out.append(line)
    missing = [f"M{layer}" for layer in LAYERS if layer not in scaled]
    if missing:
        raise Failure(f"{source.name}: no set_layer_rc capacitance for {', '.join(missing)}")
    target.write_text("\n".join(out) + "\n")
    return scaled


def update_rules(source, target):
    """Scale the coupling and fringe columns of every capacitance table of M1 to M5."""
    out = []
    layer = kind = None
    in_table = False
    rows = Counter()
    for number, line in enumerate(source.read_text().splitlines(), 1):
        section = SECTION.match(line)
        if section:
            layer, kind = int(section.group(1)), section.group(2)
        elif line.startswith("DIST count"):
            in_table = True
        elif line.startswith("END DIST"):
            in_table = False
        elif line.startswith(("Metal ", "END", "DensityModel")):
            layer = kind = None
        elif in_table and kind != "RESOVER" and layer in LAYERS and line.strip():
            fields = line.split()
            if len(fields) != 4:
                raise Failure(f"{source.name} line {number}: unparsed row in Metal {layer} {kind}: {line}")
            distance, coupling, fringe, resistance = fields
            line = f"{distance} {float(coupling) * SCALE:.6g} {float(fringe) * SCALE:.6g} {resistance}"
            rows[(layer, "OVER" if kind == "OVERUNDER" else kind)] += 1
        out.append(line)
    missing = [f"Metal {layer}" for layer in LAYERS if not any(key[0] == layer for key in rows)]
    if missing:
        raise Failure(f"{source.name}: no capacitance rows scaled for {', '.join(missing)}")
    target.write_text("\n".join(out) + "\n")
    return rows


def update_config(source, target, names):
    lines = source.read_text().splitlines()
    anchors = [index for index, line in enumerate(lines) if re.match(r"^\s*export\s+DONT_USE_CELLS\s*\+?=", line)]
    if not anchors:
        raise Failure(f"{source.name}: no DONT_USE_CELLS list")
    stock = []
    for index in anchors:
        stock += lines[index].split("=", 1)[1].split()
    addition = ["", "# Kit update: barred cells (written by scripts/kit_update.py)",
                "export DONT_USE_CELLS += " + " \\\n\t".join(names)]
    lines[anchors[-1] + 1:anchors[-1] + 1] = addition
    target.write_text("\n".join(lines) + "\n")
    return stock


def link(source, target):
    target.symlink_to(source.resolve())


def build(platform, out):
    for name in ("lib/NLDM", "setRC.tcl", "rcx_patterns.rules", "config.mk"):
        if not (platform / name).exists():
            raise Failure(f"missing {platform / name}")
    staging = out.parent / (out.name + ".partial")
    if staging.exists():
        shutil.rmtree(staging)
    staging.mkdir(parents=True)

    # Wires first, because they are quick to fail
    layer_rc = update_layer_rc(platform / "setRC.tcl", staging / "setRC.tcl")
    rules = update_rules(platform / "rcx_patterns.rules", staging / "rcx_patterns.rules")

    # Liberty of every Vt and corner that the flow reads
    library = staging / "lib/NLDM"
    library.mkdir(parents=True)
    changed = {}
    linked = 0
    skipped = []
    by_file = defaultdict(set)
    for source in sorted((platform / "lib/NLDM").iterdir()):
        match = LIBERTY.match(source.name)
        if not match:
            link(source, library / source.name)
            skipped.append(source.name)
            continue
        names = update_liberty(source, library / source.name)
        by_file[(match.group(1), match.group(2))].update(names)
        if names:
            changed[source.name] = names
        else:
            link(source, library / source.name)
            linked += 1
    if not changed:
        raise Failure("no barred cell in any library")
    for vt_name in ("LVT", "RVT", "SLVT"):
        for corner in CORNERS:
            found = by_file[(vt_name, corner)]
            vt = vt_name[:-2]
            missing = [cell for cell in FRACTIONAL_INVERTERS if f"{cell}_ASAP7_75t_{vt}" not in found]
            if missing:
                raise Failure(f"{vt_name} {corner}: {', '.join(missing)} not found in the libraries")
            if vt == "SL" and not any(SEQUENTIAL.match(name) for name in found):
                raise Failure(f"SLVT {corner}: no flip-flop, latch or clock gate found")
    barred_names = sorted({name for names in changed.values() for name in names})
    stock = update_config(platform / "config.mk", staging / "config.mk", barred_names)

    # Everything else as links into the installed tree
    for entry in sorted((platform / "lib").iterdir()):
        if not (staging / "lib" / entry.name).exists():
            link(entry, staging / "lib" / entry.name)
    for entry in sorted(platform.iterdir()):
        if not (staging / entry.name).exists():
            link(entry, staging / entry.name)

    # Manifest
    text = [f"Updated ASAP7 platform, written by scripts/kit_update.py from {platform}",
            f"M1 to M5 capacitance x {SCALE}, and {len(barred_names)} cells barred",
            "",
            f"Barred cells ({len(barred_names)})"]
    text += [f"  {name:<28} {barred(name)}" for name in barred_names]
    marks = sum(len(names) for names in changed.values())
    text += ["", f"Liberty: {len(changed)} files changed, {marks} dont_use marks, {linked} files of "
                 f"LVT, RVT and SLVT linked unchanged"]
    text += [f"  {name:<48} {len(names):>3} cells" for name, names in sorted(changed.items())]
    text += [f"  not edited (other Vts, views and SRAMs): {len(skipped)} files linked"]
    text += ["", f"setRC.tcl: set_layer_rc capacitance of {len(layer_rc)} layers"]
    text += [f"  M{layer}  {before} -> {after}" for layer, (before, after) in sorted(layer_rc.items())]
    text += ["  set_wire_rc (the layer-average used before global routing) is unchanged"]
    text += ["", f"rcx_patterns.rules: {sum(rules.values())} rows of coupling and fringe capacitance scaled"]
    for layer in LAYERS:
        counts = ", ".join(f"{kind} {rules[(layer, kind)]}" for kind in ("OVER", "UNDER", "DIAGUNDER")
                           if rules[(layer, kind)])
        text.append(f"  Metal {layer}: {counts}")
    text += ["  resistance rows and Metal 6 to 10 are unchanged"]
    text += ["", f"config.mk: DONT_USE_CELLS {' '.join(stock)} plus the {len(barred_names)} barred cells"]
    text += ["", "Not changed: yoSys/cells_latch_SL.v and yoSys/cells_clkgate_SL.v map latches and clock",
             "gates to barred SLVT cells. The flow reads them only when SLVT is its first Vt."]
    (staging / "MANIFEST.txt").write_text("\n".join(text) + "\n")

    # Replace the previous copy as a whole
    if out.is_symlink():
        out.unlink()
    elif out.exists():
        shutil.rmtree(out)
    staging.rename(out)
    return barred_names, stock, changed, layer_rc, rules


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("out", type=Path, nargs="?", default=ROOT / "build/kit/asap7",
                        help="folder of the updated copy")
    parser.add_argument("--platform", type=Path, default=PLATFORM, help="the installed platform, never edited")
    args = parser.parse_args()
    out = args.out.resolve()
    platform = args.platform.resolve()
    if out == platform or platform in out.parents:
        sys.exit(f"{NAME}: FAIL, the copy must lie outside {platform}")

    try:
        barred_names, stock, changed, layer_rc, rules = build(platform, out)
    except Failure as failure:
        sys.exit(f"{NAME}: FAIL, {failure}")

    # List and make fragment beside the copy
    reasons = [f"{name} {barred(name)}" for name in barred_names]
    (out.parent / "banned_cells.txt").write_text(
        "# Cells barred by the kit update, written by scripts/kit_update.py\n" + "\n".join(reasons) + "\n")
    fragment = ["# DONT_USE_CELLS of the updated kit, written by scripts/kit_update.py",
                f"KIT_PLATFORM_DIR = {out}",
                f"KIT_RCX_RULES = {out}/rcx_patterns.rules",
                f"KIT_SET_RC_TCL = {out}/setRC.tcl",
                "KIT_BANNED_CELLS = " + " \\\n\t".join(barred_names),
                f"KIT_DONT_USE_CELLS = {' '.join(stock)} $(KIT_BANNED_CELLS)"]
    (out.parent / "dont_use.mk").write_text("\n".join(fragment) + "\n")

    print((out / "MANIFEST.txt").read_text(), end="")
    print(f"{NAME}: PASS, {len(barred_names)} cells barred in {len(changed)} libraries, "
          f"{len(layer_rc)} set_layer_rc layers and {sum(rules.values())} rule rows scaled, copy in {out}")


if __name__ == "__main__":
    main()
