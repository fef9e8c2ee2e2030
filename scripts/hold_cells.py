"""Hold cells of a database by what they protect.

Run under openroad:  openroad -exit -python scripts/hold_cells.py DATABASE [REPORT]
Each delay cell is followed down its chain to the pin that it pads and up to
the chain's source, and counted under one class.
"""

import os
import sys
from collections import Counter

import odb

DELAY_CELLS = ("HB1xp67", "HB2xp67", "HB3xp67", "HB4xp67")
PASSING = ("BUF", "INV")


def is_delay(inst):
    return inst.getMaster().getName().startswith(DELAY_CELLS)


def output_net(inst):
    for iterm in inst.getITerms():
        if iterm.isOutputSignal():
            return iterm.getNet()
    return None


def input_net(inst):
    for iterm in inst.getITerms():
        if iterm.isInputSignal():
            return iterm.getNet()
    return None


def sink(inst):
    """The first load past the chain of delay cells: (instance, pin name), or ('port', name)."""
    seen = set()
    while True:
        seen.add(inst.getName())
        net = output_net(inst)
        if net is None:
            return ("none", "")
        loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
        onward = [iterm.getInst() for iterm in loads if is_delay(iterm.getInst())]
        others = [iterm for iterm in loads if not is_delay(iterm.getInst())]
        if others:
            return (others[0].getInst(), others[0].getMTerm().getName())
        if net.getBTerms():
            return ("port", net.getBTerms()[0].getName())
        if not onward or onward[0].getName() in seen:
            return ("none", "")
        inst = onward[0]


def source(inst):
    """The chain's driver past delay cells, buffers and inverters: ('port', name) or (instance, pin name)."""
    seen = set()
    while True:
        seen.add(inst.getName())
        net = input_net(inst)
        if net is None:
            return ("none", "")
        if net.getBTerms():
            return ("port", net.getBTerms()[0].getName())
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if not drivers:
            return ("none", "")
        driver = drivers[0].getInst()
        if (is_delay(driver) or driver.getMaster().getName().startswith(PASSING)) \
                and driver.getName() not in seen:
            inst = driver
            continue
        return (driver, drivers[0].getMTerm().getName())


def classify(inst):
    target, pin = sink(inst)
    origin, port = source(inst)
    from_port = origin == "port"
    group = port.split("_")[0] + "_" if from_port else ""
    if target in ("port", "none"):
        return "to an output port" if target == "port" else "unconnected"
    if target.getMaster().isBlock():
        return "SRAM input"
    if pin == "SI":
        return f"shift path from a port ({group})" if from_port else "shift path"
    if from_port:
        return f"input port to register ({group})"
    return "register to register"


def main():
    if len(sys.argv) < 2 or not os.path.isfile(sys.argv[1]):
        print("hold_cells: FAIL, missing database")
        return 1
    db = odb.dbDatabase.create()
    odb.read_db(db, sys.argv[1])
    block = db.getChip().getBlock()
    counts = Counter()
    masters = Counter()
    for inst in block.getInsts():
        if is_delay(inst):
            counts[classify(inst)] += 1
            masters[inst.getMaster().getName()] += 1
    total = sum(counts.values())
    lines = [f"hold cells of {block.getName()} in {sys.argv[1]}: {total}"]
    for name, count in counts.most_common():
        lines.append(f"  {name:<28} {count:>6}  {100.0 * count / max(total, 1):5.1f}%")
    lines.append("masters: " + ", ".join(f"{name} {count}" for name, count in masters.most_common()))
    text = "\n".join(lines)
    print(text)
    if len(sys.argv) > 2:
        with open(sys.argv[2], "w") as out:
            out.write(text + "\n")
    return 0


if __name__ == "__main__":
    try:
        status = main()
    except Exception as error:
        print(f"hold_cells: FAIL, {type(error).__name__}: {error}")
        status = 1
    sys.stdout.flush()
    os._exit(status)
