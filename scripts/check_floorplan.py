#!/usr/bin/env python3
"""Hold the placed srh_pipe and its flow settings to the floorplan and scan targets.

Usage: python3 scripts/check_floorplan.py [build/srh_pipe/3_place.odb]
"""

import fnmatch
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SETTINGS = os.path.join(ROOT, "flow/srh_pipe/settings.tcl")
CONFIG = os.path.join(ROOT, "flow/srh_pipe/config.mk")

# Targets of the specification
UTILIZATION = 0.52
GROWTH_ALLOWED = 1.20
ASPECT = 1.6
ASPECT_RANGE = (1.584, 1.616)
AREA_LIMIT = 11200.0
# The width is a whole number of placement sites (0.054 um) and of M1, M3
# and M5 tracks (0.036, 0.036 and 0.048 um), so steps of 0.864 um; the
# pipes' origins, not their width, keep the top's grid. The height steps by
# two rows (0.54 um), because steps of 8.64 um cannot meet 1:1.6 within 1%.
GRID_X = 0.864
ROW_PAIR = 0.54
PIN_LAYERS = {"M3", "M5"}
MIN_ROUTING_LAYER = "M2"
MAX_ROUTING_LAYER = "M6"
SRAM = "fakeram_256x64"
EDGES = {
    "hdr_": "south",
    "scan_": "south",
    "rw_": "north",
    "lst_": "north",
    "req_": "north",
    "tw_": "north",
    "rst_n": "north",
    "clk": "north",
}
PLAIN_SEQUENTIAL = ["DFF*", "DHL*", "DLL*"]
SCAN_FLOPS = ["SDFH*"]


def read_settings():
    settings = {}
    with open(SETTINGS) as handle:
        for line in handle:
            match = re.match(r"set (\w+) (.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2).strip("{}")
    with open(CONFIG) as handle:
        match = re.search(r"^export MAX_ROUTING_LAYER\s*=\s*(\S+)", handle.read(), re.M)
    settings["config_max_routing_layer"] = match.group(1) if match else None
    return settings


def on_grid(value, step):
    return abs(value / step - round(value / step)) < 1e-6


class Report:
    def __init__(self):
        self.failures = []

    def check(self, ok, text):
        print(("pass  " if ok else "FAIL  ") + text)
        if not ok:
            self.failures.append(text)


def main(path):
    import odb

    settings = read_settings()
    report = Report()

    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    tech = db.getTech()
    um = float(block.getDbUnitsPerMicron())

    die = block.getDieArea()
    core = block.getCoreArea()
    width = die.dx() / um
    height = die.dy() / um

    # Flow settings
    report.check(settings.get("min_routing_layer") == MIN_ROUTING_LAYER
                 and settings.get("max_routing_layer") == MAX_ROUTING_LAYER
                 and settings.get("config_max_routing_layer") == MAX_ROUTING_LAYER,
                 f"routing layers {settings.get('min_routing_layer')} to "
                 f"{settings.get('max_routing_layer')} (config.mk "
                 f"{settings.get('config_max_routing_layer')}), wanted {MIN_ROUTING_LAYER} to "
                 f"{MAX_ROUTING_LAYER}")
    report.check({settings.get("data_pin_layer"), settings.get("control_pin_layer")} <= PIN_LAYERS,
                 f"pin layers of the settings {settings.get('data_pin_layer')} and "
                 f"{settings.get('control_pin_layer')}")
    report.check(float(settings.get("target_utilization", 0)) == UTILIZATION
                 and float(settings.get("target_aspect", 0)) == ASPECT,
                 f"settings aim at {settings.get('target_utilization')} utilization and "
                 f"1:{settings.get('target_aspect')}")

    # Outline
    report.check(on_grid(width, GRID_X) and on_grid(height, ROW_PAIR),
                 f"die {width:.3f} x {height:.3f} um, width on the {GRID_X} um grid and height "
                 f"in steps of {ROW_PAIR} um")
    aspect = height / width
    report.check(ASPECT_RANGE[0] <= aspect <= ASPECT_RANGE[1],
                 f"aspect 1:{aspect:.3f}, wanted 1:{ASPECT_RANGE[0]} to 1:{ASPECT_RANGE[1]}")
    report.check(width * height <= AREA_LIMIT,
                 f"die area {width * height:,.1f} um2, at most {AREA_LIMIT:,.0f} um2")
    top_level = tech.findLayer(MAX_ROUTING_LAYER).getRoutingLevel()
    too_high = []
    for net in block.getNets():
        for swire in net.getSWires():
            for box in swire.getWires():
                layer = box.getTechLayer()
                if not box.isVia() and layer.getRoutingLevel() > top_level:
                    too_high.append(net.getName())
    report.check(not too_high, f"no supply wire above {MAX_ROUTING_LAYER} ({len(too_high)} found)")

    # Utilization: cells with taps, and macros, over the core; fill and decap aside
    used = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        name = master.getName()
        if name.startswith(("FILLER", "DECAP")):
            continue
        used += master.getWidth() * master.getHeight() / um / um
    core_area = core.dx() * core.dy() / um / um
    utilization = used / core_area
    report.check(UTILIZATION / GROWTH_ALLOWED <= utilization <= UTILIZATION,
                 f"utilization {utilization:.1%} leaves the tree and repair "
                 f"{UTILIZATION / utilization - 1:.0%} of growth to {UTILIZATION:.0%} "
                 f"(at most {GROWTH_ALLOWED - 1:.0%})")

    # Macros
    srams = [inst for inst in block.getInsts() if inst.getMaster().getName() == SRAM]
    report.check(len(srams) == 2, f"{len(srams)} {SRAM} found, wanted 2")
    grid = tech.getManufacturingGrid()
    halo_x = float(settings.get("sram_halo_x", 0)) * um
    halo_y = float(settings.get("sram_halo_y", 0)) * um
    keep_outs = []
    for inst in srams:
        box = inst.getBBox()
        name = inst.getName()
        x, y = inst.getOrigin()
        west = box.xMin() == die.xMin()
        east = box.xMax() == die.xMax()
        report.check(west or east, f"{name} flush with the west or east edge")
        report.check(x % grid == 0 and y % grid == 0, f"{name} on the manufacturing grid")
        report.check((box.yMin() + box.yMax()) / 2 < die.yMin() + die.dy() / 3,
                     f"{name} in the southern third (centre at "
                     f"{(box.yMin() + box.yMax()) / 2 / um:.1f} um)")
        report.check(inst.getPlacementStatus() in ("FIRM", "LOCKED"), f"{name} fixed")
        pins = [iterm.getBBox() for iterm in inst.getITerms()
                if iterm.getSigType() == "SIGNAL"]
        pin_x = sum((pin.xMin() + pin.xMax()) / 2 for pin in pins) / len(pins)
        centre_x = (box.xMin() + box.xMax()) / 2
        inward = pin_x > centre_x if west else pin_x < centre_x
        report.check(inward, f"{name} ({inst.getOrient()}) has its pins facing inward")
        m4 = block.findTrackGrid(tech.findLayer("M4")).getGridY()
        off_track = [pin for pin in pins if (pin.yMin() + pin.yMax()) // 2 not in set(m4)]
        report.check(not off_track, f"{name} pins on M4 tracks ({len(off_track)} off)")
        keep_outs.append((name, box.xMin() - halo_x, box.yMin() - halo_y,
                          box.xMax() + halo_x, box.yMax() + halo_y))
    intruders = []
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            continue
        box = inst.getBBox()
        for name, xl, yl, xh, yh in keep_outs:
            if box.xMin() < xh and xl < box.xMax() and box.yMin() < yh and yl < box.yMax():
                intruders.append(inst.getName())
    report.check(not intruders and halo_x > 0 and halo_y > 0,
                 f"no cell within the SRAMs' halos of {halo_x / um} x {halo_y / um} um "
                 f"({len(intruders)} found{': ' + intruders[0] if intruders else ''})")

    # Pins
    tracks = {}
    for layer in PIN_LAYERS:
        tracks[layer] = set(block.findTrackGrid(tech.findLayer(layer)).getGridX())
    wrong_edge, wrong_layer, off_track, unplaced = [], [], [], []
    columns = {}
    clock_x = None
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        bpins = bterm.getBPins()
        if not bpins or bpins[0].getPlacementStatus() == "NONE":
            unplaced.append(name)
            continue
        box = bpins[0].getBoxes()[0]
        layer = box.getTechLayer().getName()
        centre = (box.xMin() + box.xMax()) // 2
        if box.yMin() == die.yMin():
            edge = "south"
        elif box.yMax() == die.yMax():
            edge = "north"
        else:
            edge = "inside or on a side"
        wanted = [side for prefix, side in EDGES.items() if name.startswith(prefix)]
        if not wanted or wanted[0] != edge:
            wrong_edge.append(f"{name} ({edge})")
        if layer not in PIN_LAYERS:
            wrong_layer.append(f"{name} ({layer})")
        elif centre not in tracks[layer]:
            off_track.append(name)
        match = re.match(r"(hdr|rw)_data\[(\d+)\]$", name)
        if match:
            byte = (767 - int(match.group(2))) // 8
            columns.setdefault(byte, {}).setdefault(match.group(1), []).append(centre / um)
        if name == "clk":
            clock_x = centre / um
    report.check(not unplaced, f"every port has a pin ({len(unplaced)} without)")
    report.check(not wrong_edge, f"each port prefix on its edge ({len(wrong_edge)} wrong"
                 f"{': ' + ', '.join(wrong_edge[:5]) if wrong_edge else ''})")
    report.check(not wrong_layer, f"pins on {sorted(PIN_LAYERS)} only ({len(wrong_layer)} wrong"
                 f"{': ' + ', '.join(wrong_layer[:5]) if wrong_layer else ''})")
    report.check(not off_track, f"pins on their layer's tracks ({len(off_track)} off"
                 f"{': ' + ', '.join(off_track[:5]) if off_track else ''})")
    slot = width / 96
    apart = []
    for byte in range(96):
        sides = columns.get(byte, {})
        if set(sides) != {"hdr", "rw"}:
            apart.append(byte)
            continue
        south = sum(sides["hdr"]) / len(sides["hdr"])
        north = sum(sides["rw"]) / len(sides["rw"])
        if abs(south - north) > slot / 2 or abs(south - (byte + 0.5) * slot) > slot:
            apart.append(byte)
    report.check(not apart, f"byte i of hdr_data and rw_data share column i "
                 f"({len(apart)} bytes apart)")
    report.check(clock_x is not None and abs(clock_x - width / 2) < 1.0,
                 f"clk at {clock_x} um, the north middle of {width / 2:.3f} um")

    # Scan
    synchronizers = settings.get("synchronizers", "").split()
    plain, loose = [], []
    scan = 0
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        name = inst.getName()
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in synchronizers):
            continue
        if any(fnmatch.fnmatchcase(master, pattern) for pattern in PLAIN_SEQUENTIAL):
            plain.append(f"{name} ({master})")
        elif any(fnmatch.fnmatchcase(master, pattern) for pattern in SCAN_FLOPS):
            scan += 1
            for pin in ("SI", "SE"):
                if inst.findITerm(pin).getNet() is None:
                    loose.append(f"{name}/{pin}")
    report.check(not plain, f"{scan} scan flops, {len(plain)} other flops or latches off the "
                 f"synchronizer list{': ' + ', '.join(plain[:5]) if plain else ''}")
    report.check(not loose, f"scan inputs connected ({len(loose)} loose)")

    print(f"{len(report.failures)} failed" if report.failures else "all floorplan checks passed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    database = sys.argv[1] if len(sys.argv) > 1 else os.path.join(ROOT, "build/srh_pipe/3_place.odb")
    if not os.path.exists(database):
        sys.exit(f"no database at {database}")
    try:
        import odb  # noqa: F401
    except ImportError:
        command = ["openroad", "-no_init", "-no_splash", "-python", "-exit",
                   os.path.abspath(__file__), os.path.abspath(database)]
        sys.exit(subprocess.run(command).returncode)
    sys.exit(main(database))
