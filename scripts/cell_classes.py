"""Cells of a database by class, with their area.

Run under openroad:  openroad -exit -python scripts/cell_classes.py DATABASE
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


def classify(master):
    if master.isBlock():
        return "Macros"
    for name, pattern in CLASSES:
        if re.match(pattern, master.getName()):
            return name
    return "Logic"


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: openroad -exit -python scripts/cell_classes.py DATABASE")
    database = odb.dbDatabase.create()
    if odb.read_db(database, sys.argv[1]) is None:
        sys.exit(f"cell_classes: cannot read {sys.argv[1]}")
    block = database.getChip().getBlock()
    scale = block.getDbUnitsPerMicron() ** 2
    count, area = Counter(), Counter()
    for inst in block.getInsts():
        master = inst.getMaster()
        name = classify(master)
        count[name] += 1
        area[name] += master.getWidth() * master.getHeight() / scale
    if not count:
        sys.exit(f"cell_classes: no instances in {sys.argv[1]}")
    order = ["Logic", "Inverters", "Buffers", "Hold cells", "Flops", "Clock gates", "Ties",
             "Taps and end caps", "Macros", "Fill and decap"]
    placed = [name for name in order if name != "Fill and decap"]
    print(f"{'class':<20} {'cells':>8} {'um2':>10}")
    for name in order:
        print(f"{name:<20} {count[name]:>8,} {area[name]:>10,.0f}")
    print(f"{'placed, no fill':<20} {sum(count[name] for name in placed):>8,} "
          f"{sum(area[name] for name in placed):>10,.0f}")


if __name__ == "__main__":
    main()
