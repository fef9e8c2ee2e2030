#!/usr/bin/env python3
"""Hold the placed srh_slice and its flow settings to the floorplan targets.

Run under openroad:  openroad -exit -python scripts/check_top_floorplan.py DATABASE
With --fault, one pipe and one parser pin are moved in memory first, and the
check must then fail.
"""

import argparse
import os
import re
import sys

import odb

SETTINGS = "flow/srh_slice/settings.tcl"
PIPE = "srh_pipe"
SRAMS = {"fakeram_256x128": 3, "fakeram_256x64": 1}
CHANNEL_LIMIT = 12.0
ASPECT = (2.4, 2.6)
AREA_LIMIT = 76500.0
SOUTH_BAND = (4.0, 9.0)
NORTH_BAND = (29.0, 35.0)
WEST_PORTS = re.compile(r"^(ring_|scan_|clk$|rst_n$)")


def read_settings(path):
    values = {}
    for line in open(path):
        match = re.match(r"^set\s+(\w+)\s+(\S+)\s*$", line)
        if match:
            values[match.group(1)] = match.group(2)
    return values


class Check:
    def __init__(self):
        self.faults = []
        self.notes = []

    def require(self, condition, text):
        if not condition:
            self.faults.append(text)
        return condition

    def note(self, text):
        self.notes.append(text)


def on_grid(value, step):
    return value % step == 0


def driven_pipe_pin(net, seen=0):
    """The srh_pipe pin that a port's net reaches, through buffers."""
    if net is None or seen > 8:
        return None
    for iterm in net.getITerms():
        inst = iterm.getInst()
        master = inst.getMaster()
        if master.getName() == PIPE:
            return iterm
        if master.getName().startswith(("BUF", "HB")) and iterm.isInputSignal():
            for other in inst.getITerms():
                if other.isOutputSignal():
                    found = driven_pipe_pin(other.getNet(), seen + 1)
                    if found:
                        return found
    return None


def driving_pipe_pin(net, seen=0):
    """The srh_pipe pin that drives a port's net, through buffers."""
    if net is None or seen > 8:
        return None
    for iterm in net.getITerms():
        if not iterm.isOutputSignal():
            continue
        inst = iterm.getInst()
        master = inst.getMaster()
        if master.getName() == PIPE:
            return iterm
        if master.getName().startswith(("BUF", "HB")):
            for other in inst.getITerms():
                if other.isInputSignal():
                    return driving_pipe_pin(other.getNet(), seen + 1)
    return None


def pin_layer(iterm):
    return iterm.getMTerm().getMPins()[0].getGeometry()[0].getTechLayer()


def centre_x(box):
    return (box.xMin() + box.xMax()) // 2


def on_track(block, layer, x):
    grid = block.findTrackGrid(layer)
    if grid is None:
        return False
    for index in range(grid.getNumGridPatternsX()):
        origin, count, step = grid.getGridPatternX(index)
        if x >= origin and (x - origin) % step == 0 and (x - origin) // step < count:
            return True
    return False


def inject_fault(block):
    pipes = sorted((i for i in block.getInsts() if i.getMaster().getName() == PIPE),
                   key=lambda inst: inst.getName())
    inst = pipes[2]
    x, y = inst.getLocation()
    inst.setPlacementStatus("PLACED")
    inst.setLocation(x + 54, y)
    bterm = block.findBTerm("hdr1_data[100]")
    bpin = bterm.getBPins()[0]
    box = bpin.getBoxes()[0]
    layer = box.getTechLayer()
    rect = (box.xMin() + 108, box.yMin(), box.xMax() + 108, box.yMax())
    odb.dbBox.destroy(box)
    odb.dbBox.create(bpin, layer, *rect)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database")
    parser.add_argument("--fault", action="store_true")
    args = parser.parse_args()

    settings = read_settings(SETTINGS)
    db = odb.dbDatabase.create()
    db = odb.read_db(db, args.database)
    block = db.getChip().getBlock()
    if args.fault:
        inject_fault(block)
    units = db.getTech().getDbUnitsPerMicron()

    def um(value):
        return value / units

    check = Check()
    grid_x = round(float(settings["grid_x"]) * units)
    grid_y = round(float(settings["grid_y"]) * units)

    # Settings against the targets
    check.require(settings["grid_x"] == "1.728" and settings["grid_y"] == "8.64",
                  "settings: the pipe grid is not 1.728 by 8.64 um")
    check.require(0 < float(settings["pipe_channel"]) <= CHANNEL_LIMIT,
                  "settings: channel target outside (0, 12] um")
    check.require(SOUTH_BAND[0] <= float(settings["south_band"]) <= SOUTH_BAND[1],
                  "settings: south band target off")
    check.require(NORTH_BAND[0] <= float(settings["north_band"]) <= NORTH_BAND[1],
                  "settings: north band target off")

    # Outline
    die = block.getDieArea()
    core = block.getCoreArea()
    aspect = die.dx() / die.dy()
    area = um(die.dx()) * um(die.dy())
    check.require(ASPECT[0] <= aspect <= ASPECT[1],
                  f"outline {aspect:.3f}:1, outside {ASPECT[0]}:1 to {ASPECT[1]}:1")
    check.require(area <= AREA_LIMIT, f"die area {area:,.1f} um2, over {AREA_LIMIT:,.0f} um2")
    check.note(f"outline {um(die.dx()):.3f} x {um(die.dy()):.3f} um ({aspect:.3f}:1), {area:,.1f} um2")

    # Pipes: four, R0, one row, on the grid, with blocked channels
    pipes = sorted((i for i in block.getInsts() if i.getMaster().getName() == PIPE),
                   key=lambda inst: inst.getLocation()[0])
    if not check.require(len(pipes) == 4, f"{len(pipes)} {PIPE} instances, not four"):
        return report(check)
    rows = {inst.getLocation()[1] for inst in pipes}
    check.require(len(rows) == 1, "pipes are not on one row")
    for inst in pipes:
        x, y = inst.getLocation()
        x -= die.xMin()
        y -= die.yMin()
        check.require(inst.getOrient() == "R0", f"{inst.getName()} is {inst.getOrient()}, not R0")
        check.require(inst.getPlacementStatus() in ("FIRM", "LOCKED"), f"{inst.getName()} is not fixed")
        check.require(on_grid(x, grid_x) and on_grid(y, grid_y),
                      f"{inst.getName()} origin ({um(x)}, {um(y)}) from the die origin is off the "
                      f"1.728 x 8.64 um grid")
        check.note(f"{inst.getName()} at ({um(x):.3f}, {um(y):.3f}) from the die origin")
    blockages = [b.getBBox() for b in block.getBlockages()]
    for west, east in zip(pipes, pipes[1:]):
        left = west.getBBox().xMax()
        right = east.getBBox().xMin()
        width = um(right - left)
        check.require(on_grid(east.getLocation()[0] - west.getLocation()[0], grid_x),
                      f"pitch {west.getName()} to {east.getName()} is off the grid")
        check.require(0 < width <= CHANNEL_LIMIT, f"channel {west.getName()} to {east.getName()} {width:.3f} um")
        check.require(abs(width - float(settings["pipe_channel"])) <= float(settings["grid_x"]),
                      f"channel {width:.3f} um is not the nearest grid step to the target")
        bottom = west.getBBox().yMin()
        top = west.getBBox().yMax()
        covered = any(b.xMin() <= left and b.xMax() >= right and b.yMin() <= bottom and b.yMax() >= top
                      for b in blockages)
        check.require(covered, f"channel east of {west.getName()} has no placement blockage")
        for inst in block.getInsts():
            box = inst.getBBox()
            if (not inst.getMaster().isBlock() and box.xMax() > left and box.xMin() < right
                    and box.yMax() > bottom and box.yMin() < top):
                check.require(False, f"{inst.getName()} stands in the channel east of {west.getName()}")
                break
        check.note(f"channel {west.getName()} to {east.getName()}: {width:.3f} um")

    # Bands
    row_box = pipes[0].getBBox()
    south = um(row_box.yMin() - core.yMin())
    north = um(core.yMax() - row_box.yMax())
    check.require(SOUTH_BAND[0] <= south <= SOUTH_BAND[1], f"south band {south:.2f} um")
    check.require(NORTH_BAND[0] <= north <= NORTH_BAND[1], f"north band {north:.2f} um")
    check.note(f"south band {south:.2f} um, north band {north:.2f} um")

    # SRAMs: three columns against the west edge, pins facing east
    srams = [i for i in block.getInsts() if i.getMaster().getName() in SRAMS]
    for master, count in SRAMS.items():
        found = sum(1 for inst in srams if inst.getMaster().getName() == master)
        check.require(found == count, f"{found} {master}, not {count}")
    columns = sorted({inst.getBBox().xMin() for inst in srams})
    check.require(len(columns) == 3, f"SRAMs stand in {len(columns)} columns, not three")
    check.require(bool(columns) and columns[0] == core.xMin(), "the first SRAM column is off the west edge")
    for inst in srams:
        box = inst.getBBox()
        check.require(box.xMax() <= row_box.xMin(), f"{inst.getName()} is not west of the pipes")
        east_pins = all(iterm.getBBox().xMax() == box.xMax()
                        for iterm in inst.getITerms() if iterm.isInputSignal() or iterm.isOutputSignal())
        check.require(east_pins, f"{inst.getName()} pins do not face east")

    # Ports
    pipe_index = {inst.getName(): index for index, inst in enumerate(pipes)}
    counts = {"south": 0, "north": 0, "west": 0}
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        bpins = bterm.getBPins()
        if not check.require(bool(bpins), f"{name} has no pin"):
            continue
        box = bpins[0].getBBox()
        match = re.match(r"^(hdr|rw)([0-9])_(.*)$", name)
        if match:
            kind, number, rest = match.groups()
            edge = "south" if kind == "hdr" else "north"
            counts[edge] += 1
            at_edge = box.yMin() == die.yMin() if edge == "south" else box.yMax() == die.yMax()
            check.require(at_edge, f"{name} is not on the {edge} edge")
            if bterm.getIoType() == "INPUT":
                pin = driven_pipe_pin(bterm.getNet())
            else:
                pin = driving_pipe_pin(bterm.getNet())
            if not check.require(pin is not None, f"{name} reaches no pipe pin"):
                continue
            pipe = pin.getInst().getName()
            check.require(pipe_index[pipe] == int(number), f"{name} reaches {pipe}, not pipe {number}")
            check.require(pin.getMTerm().getName() == f"{kind}_{rest}",
                          f"{name} reaches {pipe}/{pin.getMTerm().getName()}")
            check.require(centre_x(box) == centre_x(pin.getBBox()),
                          f"{name} at x {um(centre_x(box))} is not over {pipe}/{pin.getMTerm().getName()}"
                          f" at x {um(centre_x(pin.getBBox()))}")
            layer = bpins[0].getBoxes()[0].getTechLayer().getName()
            check.require(layer == pin_layer(pin).getName(), f"{name} on {layer}, its pipe pin on another layer")
        elif WEST_PORTS.match(name):
            counts["west"] += 1
            check.require(box.xMin() == die.xMin(), f"{name} is not on the west edge")
            if name == "clk":
                check.require(row_box.yMax() <= box.yMin() and box.yMax() <= core.yMax(),
                              "clk is not in the north band")
        else:
            check.require(False, f"{name} belongs to no edge")
    check.note(f"pins: {counts['south']} south, {counts['north']} north, {counts['west']} west")

    # Every copy's signal pins on the top's tracks
    off_track = 0
    for inst in pipes:
        for iterm in inst.getITerms():
            if not (iterm.isInputSignal() or iterm.isOutputSignal()):
                continue
            layer = pin_layer(iterm)
            if layer.getDirection() == "VERTICAL":
                off_track += not on_track(block, layer, centre_x(iterm.getBBox()))
    check.require(off_track == 0, f"{off_track} pipe pins off the top's tracks")

    return report(check)


def report(check):
    for line in check.notes:
        print(line)
    for line in check.faults:
        print(f"FAIL {line}")
    if check.faults:
        print(f"check_top_floorplan: {len(check.faults)} faults")
        return 1
    print("check_top_floorplan: all targets held")
    return 0


if __name__ == "__main__":
    # openroad's Python ignores sys.exit, so the status leaves by os._exit.
    status = main()
    sys.stdout.flush()
    os._exit(status)
