#!/usr/bin/env python3
"""Scan flush of every chain of a stitched netlist (Verilog netlists or odb databases)."""

import argparse
import json
import re
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from reset_x_check import ROOT, module_names, write_cell_models  # noqa: E402

SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_(L|R|SL)$")
INVERTER = re.compile(r"^(INV|CKINVDC)x\w+_ASAP7_75t_(L|R|SL)$")
BUFFER = re.compile(r"^(BUF|HB\d)x\w+_ASAP7_75t_(L|R|SL)$")
PERIOD_NS = 10
SHOWN = 10


def odb_to_verilog(database, out):
    """Write the netlist of an odb database with OpenROAD."""
    netlist = out / (database.stem + ".v")
    script = out / (database.stem + "_write.tcl")
    script.write_text(f"read_db {database}\nwrite_verilog {netlist}\n")
    result = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "2", "-exit", str(script)],
                            capture_output=True, text=True)
    if result.returncode != 0 or not netlist.is_file():
        print(result.stdout[-2000:] + result.stderr[-2000:])
        sys.exit(f"scan_flush: FAIL, OpenROAD could not write the netlist of {database}")
    return netlist


def legal_names(netlist, out):
    """The netlist, or a copy in which no instance shares the name of a net."""
    text = netlist.read_text()
    nets = set()
    for declaration in re.finditer(r"^\s*(?:wire|input|output|inout)\b(?:\s*\[[^\]]*\])?([^;]*);", text, re.M):
        nets.update(name.strip() for name in declaration.group(1).split(","))
    instance = re.compile(r"^(\s*[A-Za-z_]\w*\s+)(\\\S+ |[A-Za-z_]\w*)(\s*\()", re.M)
    clashes = {match.group(2).strip() for match in instance.finditer(text)} & nets
    if not clashes:
        return netlist

    # OpenROAD names a tie cell and its net alike, which Verilog forbids, so
    # such instances are renamed in a copy.
    def rename(match):
        name = match.group(2).strip()
        if name not in clashes:
            return match.group(0)
        escaped = " " if name.startswith("\\") else ""
        return f"{match.group(1)}{name}_cell{escaped}{match.group(3)}"

    copy = out / (netlist.stem + "_names.v")
    copy.write_text(instance.sub(rename, text))
    print(f"{netlist.name}: {len(clashes)} instances renamed, because a net has the same name")
    return copy


def flatten(netlists, top, cells, models, out):
    """Flat netlist of the top as yosys JSON, with cells and macros as black boxes."""
    stubs = out / "stubs.v"
    text = ""
    for name, pins in cells.items():
        text += f"(* blackbox *)\nmodule {name}({', '.join(pins)});\n"
        for pin, direction in pins.items():
            text += f"  {direction} {pin};\n"
        text += "endmodule\n"
    stubs.write_text(text)
    flat = out / "flat.json"
    commands = [f"read_verilog {stubs}"]
    commands += [f"read_verilog -lib {model}" for model in models]
    commands += [f"read_verilog {netlist}" for netlist in netlists]
    commands += [f"hierarchy -top {top}" if top else "hierarchy -auto-top", "flatten", f"write_json {flat}"]
    script = out / "flatten.ys"
    script.write_text("\n".join(commands) + "\n")
    result = subprocess.run(["yosys", "-q", "-l", str(out / "flatten.log"), "-s", str(script)],
                            capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout[-2000:] + result.stderr[-2000:])
        sys.exit("scan_flush: FAIL, yosys could not read and flatten the netlist")
    design = json.loads(flat.read_text())
    tops = [name for name, module in design["modules"].items()
            if int(module.get("attributes", {}).get("top", "0"), 2) == 1]
    if len(tops) != 1:
        sys.exit(f"scan_flush: FAIL, cannot tell the top module ({', '.join(tops) or 'none'})")
    return tops[0], design["modules"][tops[0]]


class Netlist:
    """Drivers and loads of every net bit of a flat module."""

    def __init__(self, module):
        self.ports = module["ports"]
        self.cells = module["cells"]
        self.loads = {}
        self.drivers = {}
        for name, port in self.ports.items():
            for index, bit in enumerate(port["bits"]):
                if port["direction"] == "input":
                    self.drivers.setdefault(bit, []).append(("port", name, index))
                else:
                    self.loads.setdefault(bit, []).append(("port", name, index))
        for name, cell in self.cells.items():
            directions = cell.get("port_directions", {})
            for pin, bits in cell["connections"].items():
                for bit in bits:
                    if directions.get(pin) == "output":
                        self.drivers.setdefault(bit, []).append(("cell", name, pin))
                    else:
                        self.loads.setdefault(bit, []).append(("cell", name, pin))

    def port_bit(self, name, index):
        return self.ports[name]["bits"][index]

    def pin_bit(self, cell, pin):
        bits = self.cells[cell]["connections"].get(pin, [])
        return bits[0] if len(bits) == 1 else None

    def ends(self, bit):
        """Scan inputs and output ports reached from a net bit through buffers and inverters."""
        found = []
        seen = set()
        queue = [(bit, 0)]
        while queue:
            net, parity = queue.pop()
            if net in seen or isinstance(net, str):
                continue
            seen.add(net)
            for kind, name, pin in self.loads.get(net, []):
                if kind == "port":
                    if name == "scan_out":
                        found.append(("port", name, pin, parity))
                    continue
                master = self.cells[name]["type"]
                if SCAN_FLOP.match(master) and pin == "SI":
                    found.append(("flop", name, pin, parity))
                elif INVERTER.match(master) or BUFFER.match(master):
                    step = 1 if INVERTER.match(master) else 0
                    for output in self.outputs(name):
                        queue.append((output, parity ^ step))
        return found

    def source(self, bit):
        """The port or cell output that drives a net bit, through buffers only."""
        for _ in range(64):
            drivers = self.drivers.get(bit, [])
            if len(drivers) != 1:
                return None
            kind, name, pin = drivers[0]
            if kind == "port":
                return name
            if not BUFFER.match(self.cells[name]["type"]):
                return f"{name}/{pin}"
            bit = self.pin_bit(name, "A")
        return None

    def outputs(self, cell):
        directions = self.cells[cell].get("port_directions", {})
        return [bit for pin, bits in self.cells[cell]["connections"].items()
                if directions.get(pin) == "output" for bit in bits]


def trace(netlist, chain):
    """Flops of one chain from scan_in[chain] to scan_out, with the number of inversions."""
    flops = []
    seen = set()
    inversions = 0
    bit = netlist.port_bit("scan_in", chain)
    here = f"scan_in[{chain}]"
    while True:
        ends = netlist.ends(bit)
        if not ends:
            return flops, inversions, None, f"broken after {here}: it reaches no scan input and no scan_out"
        if len(ends) > 1:
            names = ", ".join(f"{name}[{pin}]" if kind == "port" else name for kind, name, pin, _ in ends[:4])
            return flops, inversions, None, f"forks after {here} into {names}"
        kind, name, pin, parity = ends[0]
        inversions += parity
        if kind == "port":
            return flops, inversions, pin, None
        if name in seen:
            return flops, inversions, None, f"loops back to {name}"
        seen.add(name)
        flops.append(name)
        inversions += 1
        bit = netlist.pin_bit(name, "QN")
        here = name
        if bit is None:
            return flops, inversions, None, f"broken at {name}: QN is not connected"


def pattern(chain, longest, margin):
    """0011 repeated over the longest chain (phase shifted by chain), then ones and zeros for the margin."""
    bits = [(index + chain) // 2 % 2 for index in range(longest)]
    return bits + [1] * margin + [0] * margin


def write_bench(out, top, netlist, cycles, stimulus):
    ports = netlist.ports
    lines = ["`timescale 1ns/1ps", "module scan_flush_tb;"]
    connections = []
    for name, port in ports.items():
        width = len(port["bits"])
        declared = f"[{width - 1}:0] " if width > 1 else ""
        lines.append(f"  {'wire' if port['direction'] == 'output' else 'reg'} {declared}{name};")
        connections.append(f"    .{name}({name})")
    scan_width = len(ports["scan_in"]["bits"])
    clocks = [name for name in ("clk", "ring_clk") if name in ports]
    lines += [f"  reg [{scan_width - 1}:0] shift_in [0:{cycles - 1}];",
              "  integer cycle;",
              "  integer log;",
              f"  {top} dut (",
              ",\n".join(connections),
              "  );",
              "",
              "  initial begin",
              f"    $readmemb(\"{stimulus}\", shift_in);",
              f"    log = $fopen(\"{out / 'scan_out.txt'}\", \"w\");"]
    for name, port in ports.items():
        if port["direction"] != "input" or name == "scan_in":
            continue
        if name in clocks:
            value = "1'b0"
        elif name in ("scan_en", "scan_mode") or name.endswith("rst_n"):
            value = "1'b1"
        else:
            value = "'0"
        lines.append(f"    {name} = {value};")
    half = PERIOD_NS / 2
    lines += ["    for (cycle = 0; cycle < %d; cycle = cycle + 1) begin" % cycles,
              "      scan_in = shift_in[cycle];",
              f"      #{half - 1};",
              "      $fdisplay(log, \"%b\", scan_out);",
              "      #1;"]
    lines += [f"      {name} = 1'b1;" for name in clocks]
    lines.append(f"      #{half};")
    lines += [f"      {name} = 1'b0;" for name in clocks]
    lines += ["    end",
              "    $fclose(log);",
              "    $finish;",
              "  end",
              "endmodule", ""]
    bench = out / "scan_flush_tb.v"
    bench.write_text("\n".join(lines))
    return bench


def delay_of(sent, seen, limit):
    """The delay and inversion under which seen follows sent best, as (share of cycles, delay, inverted)."""
    best = (-1.0, 0, 0)
    for delay in range(limit + 1):
        for inverted in (0, 1):
            window = range(delay, len(seen))
            matches = sum(1 for cycle in window if seen[cycle] == str(sent[cycle - delay] ^ inverted))
            best = max(best, (matches / len(window), -delay, inverted))
    share, delay, inverted = best
    return share, -delay, inverted


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", nargs="+", required=True, metavar="FILE",
                        help="stitched netlists (.v) or databases (.odb); the top and its blocks")
    parser.add_argument("--top", help="top module (default: the one no other module instantiates)")
    parser.add_argument("--chains", type=Path, metavar="REPORT",
                        help="the stitcher's chain report (chain number and length first on each row)")
    parser.add_argument("--margin", type=int, default=16, help="cycles beyond the longest chain")
    parser.add_argument("--out", type=Path, help="run folder (default build/checks/scan_flush/TOP)")
    args = parser.parse_args()
    start = time.monotonic()

    # Netlists
    inputs = [Path(name).resolve() for name in args.netlist]
    missing = [str(path) for path in inputs if not path.is_file()]
    if missing:
        sys.exit(f"scan_flush: FAIL, missing {' '.join(missing)}")
    out = (args.out or ROOT / "build/checks/scan_flush" / f"{inputs[0].parent.name}_{inputs[0].stem}").resolve()
    out.mkdir(parents=True, exist_ok=True)
    netlists = [odb_to_verilog(path, out) if path.suffix == ".odb" else path for path in inputs]
    netlists = [legal_names(path, out) for path in netlists]
    models_file, cells = write_cell_models(out / "cells")
    library = module_names(models_file)
    macros = [model for model in sorted((ROOT / "tb/models").glob("*.v")) if not module_names(model) & library]
    top, module = flatten(netlists, args.top, cells, macros, out)
    netlist = Netlist(module)
    for port in ("scan_in", "scan_out", "scan_en"):
        if port not in netlist.ports:
            sys.exit(f"scan_flush: FAIL, {top} has no {port} port")

    # Chains
    failures = []
    chains = []
    on_chain = set()
    for chain in range(len(netlist.ports["scan_in"]["bits"])):
        flops, inversions, end, problem = trace(netlist, chain)
        if problem is None and end != chain:
            problem = f"ends at scan_out[{end}]"
        if problem is None and not flops:
            problem = "holds no flop"
        if problem:
            failures.append(f"chain {chain}: {problem} ({len(flops)} flops traced)")
            continue
        for flop in flops:
            if flop in on_chain:
                failures.append(f"chain {chain}: {flop} is on another chain too")
            on_chain.add(flop)
            if netlist.source(netlist.pin_bit(flop, "SE")) != "scan_en":
                failures.append(f"chain {chain}: SE of {flop} is not driven by scan_en")
        chains.append((chain, flops, inversions % 2))
    if args.chains:
        reported = {}
        for row in args.chains.read_text().splitlines():
            fields = row.split()
            if len(fields) >= 2 and fields[0].isdigit() and fields[1].isdigit():
                reported[int(fields[0])] = int(fields[1])
        traced = {chain: len(flops) for chain, flops, _ in chains}
        for chain in sorted(set(reported) | set(traced)):
            if reported.get(chain) != traced.get(chain):
                failures.append(f"chain {chain}: {traced.get(chain, 'no')} flops traced, "
                                f"{reported.get(chain, 'none')} in {args.chains.name}")
    scan_flops = [name for name, cell in netlist.cells.items() if SCAN_FLOP.match(cell["type"])]
    unchained = [name for name in scan_flops if name not in on_chain]
    if unchained:
        failures.append(f"{len(unchained)} of {len(scan_flops)} scan flops are on no chain, "
                        f"for example {', '.join(unchained[:3])}")

    print(f"{top}: {len(scan_flops)} scan flops, {len(netlist.ports['scan_in']['bits'])} chains")
    print(f"{'chain':>5} {'flops':>6} {'inversions':>10}  first and last flop")
    for chain, flops, parity in chains:
        print(f"{chain:>5} {len(flops):>6} {'odd' if parity else 'even':>10}  {flops[0]} ... {flops[-1]}")
    if failures:
        for failure in failures[:SHOWN]:
            print("FAIL " + failure)
        sys.exit(f"scan_flush: FAIL, {len(failures)} {'problem' if len(failures) == 1 else 'problems'} "
                 f"in the chains of {top}")

    # Stimulus
    longest = max(len(flops) for _, flops, _ in chains)
    cycles = 2 * longest + 2 * args.margin
    width = len(netlist.ports["scan_in"]["bits"])
    sent = {chain: pattern(chain, longest, args.margin) + [0] * longest for chain in range(width)}
    stimulus = out / "scan_in.txt"
    stimulus.write_text("".join("".join(str(sent[bit][cycle]) for bit in reversed(range(width))) + "\n"
                                for cycle in range(cycles)))

    # Simulation
    bench = write_bench(out, top, netlist, cycles, stimulus)
    program = out / "scan_flush.vvp"
    command = ["iverilog", "-g2012", "-s", "scan_flush_tb", "-o", str(program), str(bench),
               *map(str, netlists), str(models_file), *map(str, macros)]
    compiled = subprocess.run(command, capture_output=True, text=True)
    (out / "compile.log").write_text(" ".join(command) + "\n" + compiled.stdout + compiled.stderr)
    if compiled.returncode != 0:
        print("\n".join(line for line in compiled.stderr.splitlines() if "sorry:" not in line)[-3000:])
        sys.exit(f"scan_flush: FAIL, iverilog stopped (see {out / 'compile.log'})")
    simulation = time.monotonic()
    simulated = subprocess.run(["vvp", "-n", str(program)], capture_output=True, text=True)
    simulation = time.monotonic() - simulation
    (out / "sim.log").write_text(simulated.stdout + simulated.stderr)
    rows = (out / "scan_out.txt").read_text().split() if (out / "scan_out.txt").is_file() else []
    if simulated.returncode != 0 or len(rows) != cycles:
        sys.exit(f"scan_flush: FAIL, the simulation wrote {len(rows)} of {cycles} cycles")

    # Comparison: scan_out[c] in cycle m is scan_in[c] of cycle m - length, inverted for odd chains
    for chain, flops, parity in chains:
        length = len(flops)
        seen = [row[width - 1 - chain] for row in rows]
        wrong = [cycle for cycle in range(length, cycles)
                 if seen[cycle] != str(sent[chain][cycle - length] ^ parity)]
        if wrong:
            share, delay, inverted = delay_of(sent[chain], seen, 2 * longest)
            if len(set(seen[length:])) == 1:
                how = f"does not shift (scan_out stays {seen[length]})"
            elif share < 0.99:
                how = f"follows scan_in at no delay up to {2 * longest} cycles"
            else:
                how = (f"follows scan_in after {delay} cycles, {'inverted' if inverted else 'not inverted'}, "
                       f"where the netlist gives {length}, {'inverted' if parity else 'not inverted'}")
            failures.append(f"chain {chain}: {len(wrong)} of {cycles - length} cycles wrong, "
                            f"first in cycle {wrong[0]}; it {how}")

    seconds = time.monotonic() - start
    print(f"shifted {cycles} cycles at {PERIOD_NS} ns, longest chain {longest}, margin {args.margin}, "
          f"simulation {simulation:.1f} s")
    if failures:
        for failure in failures[:SHOWN]:
            print("FAIL " + failure)
        sys.exit(f"scan_flush: FAIL, {len(failures)} of {len(chains)} chains of {top} do not flush "
                 f"({seconds:.1f} s)")
    print(f"scan_flush: PASS, {len(chains)} chains of {top}, {len(on_chain)} flops ({seconds:.1f} s)")


if __name__ == "__main__":
    main()
