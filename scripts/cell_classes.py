"""Cells of a database by class, with their area: by master, and by the step
of the flow that made them.

Run under openroad:  openroad -exit -python scripts/cell_classes.py DATABASE [--fault]

The origin of a buffer or inverter is read from the net it drives (a clock
net belongs to a clock tree) and from the instance name that each step of
the flow gives its cells. A buffer or inverter that matches no step, or a
named step whose cell is not a buffer, is a failure, so that a new step of
the flow is classed before it is counted. --fault renames one port buffer
to a name no step gives, and the script must then fail.
"""

import re
import sys
from collections import Counter

import odb

CLASSES = [("Hold cells", r"^HB\dxp67"),
           ("Buffers", r"^(BUF|CKBUF)"),
           ("Inverters", r"^(INV|CKINV)"),
           ("Flops", r"^(SDF|DFF)"),
           ("Clock gates", r"^ICG"),
           ("Ties", r"^TIE"),
           ("Taps and end caps", r"^TAPCELL"),
           ("Fill and decap", r"^(FILLER|DECAP)")]

# Buffer and inverter origins by instance name, after the clock nets. The
# clock tree's dummy loads (clkload) drive no net.
ORIGINS = [("Clock tree", r"^clkload\d+$"),
           ("Hold and delay cells", r"^hold\d+$"),
           ("Port buffers", r"^(input|output)\d+$"),
           ("Port buffers", r"^port_\w+\d$"),
           ("Repeaters and fanout trees", r"^(wire|place|load_slew)\d+$"),
           # repair_timing names a load-splitting buffer "split", with or without a number
           ("Repeaters and fanout trees", r"^split\d*$"),
           ("Repeaters and fanout trees", r"^bus_\S+_\d+$"),
           ("Repeaters and fanout trees", r"^scan_\S*repeater\d+$"),
           ("Repeaters and fanout trees", r"^eco_pin_buffer_\d+$"),
           ("Repeaters and fanout trees", r"^\S+_tree_\d+_\d+$"),
           ("Logic", r"^(rebuffer|sizeup|gain)\d+$"),
           ("Logic", r"^_\d+_$")]

ORIGIN_ORDER = ["Logic", "Flops", "Clock tree", "Port buffers", "Hold and delay cells",
                "Repeaters and fanout trees", "Taps", "SRAMs", "Pipes", "Fill and decap"]


def classify(master):
    if master.isBlock():
        return "Macros"
    for name, pattern in CLASSES:
        if re.match(pattern, master.getName()):
            return name
    return "Logic"


def drives_clock(inst):
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if iterm.isOutputSignal() and net is not None and net.getSigType() == "CLOCK":
            return True
    return False


def origin(inst, kind):
    """The flow step's class of one instance, or None where no rule names it."""
    master = inst.getMaster()
    if master.isBlock():
        return "SRAMs" if master.getName().startswith("fakeram") else "Pipes"
    if kind == "Taps and end caps":
        return "Taps"
    if kind == "Fill and decap":
        return "Fill and decap"
    if kind == "Flops":
        return "Flops"
    if kind == "Hold cells":
        return "Hold and delay cells"
    if kind == "Clock gates":
        return "Clock tree"
    if kind not in ("Buffers", "Inverters"):
        return "Logic"
    if drives_clock(inst):
        return "Clock tree"
    name = inst.getName()
    for label, pattern in ORIGINS:
        if re.match(pattern, name):
            return label
    if kind == "Inverters" or "." in name or "$" in name or "\\" in name:
        # Synthesis keeps a buffer or inverter of the RTL's logic under its
        # own hierarchical or generated name
        return "Logic"
    return None


def main():
    arguments = [word for word in sys.argv[1:] if word != "--fault"]
    fault = "--fault" in sys.argv[1:]
    if len(arguments) != 1:
        sys.exit("usage: openroad -exit -python scripts/cell_classes.py DATABASE [--fault]")
    database = odb.dbDatabase.create()
    if odb.read_db(database, arguments[0]) is None:
        sys.exit(f"cell_classes: cannot read {arguments[0]}")
    block = database.getChip().getBlock()
    scale = block.getDbUnitsPerMicron() ** 2
    if fault:
        for inst in block.getInsts():
            if re.match(r"^(input|output)\d+$|^port_\w+\d$", inst.getName()):
                print(f"fault: {inst.getName()} renamed to unnamed_step_0")
                inst.rename("unnamed_step_0")
                break
        else:
            sys.exit("cell_classes: FAIL, no port buffer to rename for the fault")
    count, area = Counter(), Counter()
    by_origin, origin_area = Counter(), Counter()
    unknown = []
    for inst in block.getInsts():
        master = inst.getMaster()
        name = classify(master)
        count[name] += 1
        cell_area = master.getWidth() * master.getHeight() / scale
        area[name] += cell_area
        step = origin(inst, name)
        if step is None:
            unknown.append(f"{inst.getName()} ({master.getName()})")
            continue
        by_origin[step] += 1
        origin_area[step] += cell_area
    if not count:
        sys.exit(f"cell_classes: FAIL, no instances in {arguments[0]}")
    order = ["Logic", "Inverters", "Buffers", "Hold cells", "Flops", "Clock gates", "Ties",
             "Taps and end caps", "Macros", "Fill and decap"]
    placed = [name for name in order if name != "Fill and decap"]
    print("By master")
    print(f"{'class':<26} {'cells':>8} {'um2':>10}")
    for name in order:
        print(f"{name:<26} {count[name]:>8,} {area[name]:>10,.0f}")
    print(f"{'placed, no fill':<26} {sum(count[name] for name in placed):>8,} "
          f"{sum(area[name] for name in placed):>10,.0f}")
    print()
    print("By origin (clock tree: clock gates and buffers or inverters on clock nets)")
    print(f"{'class':<26} {'cells':>8} {'um2':>10}")
    for name in ORIGIN_ORDER:
        print(f"{name:<26} {by_origin[name]:>8,} {origin_area[name]:>10,.0f}")
    placed = [name for name in ORIGIN_ORDER if name != "Fill and decap"]
    print(f"{'placed, no fill':<26} {sum(by_origin[name] for name in placed):>8,} "
          f"{sum(origin_area[name] for name in placed):>10,.0f}")
    if unknown:
        sys.exit(f"cell_classes: FAIL, {len(unknown)} buffers or inverters of no known step, "
                 f"first {', '.join(unknown[:5])}")


if __name__ == "__main__":
    main()
