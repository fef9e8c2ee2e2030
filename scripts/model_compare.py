#!/usr/bin/env python3
"""Port timing of srh_slice through its Liberty model against flat timing, interface by interface."""

import argparse
import csv
import re
import shutil
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import flat_sta  # noqa: E402
from flat_sta import Failure, number  # noqa: E402

NAME = "model_compare"
REPORT = flat_sta.ROOT / "scripts/model_compare.tcl"
WRAPPER_TOP = "srh_slice_model_wrapper"
FAULT_SETUP_MARGIN_PS = 100.0
FAULT_BUDGET_PS = 5.0
BUDGET_TOLERANCE_PS = 0.05

FIGURES = [("input setup", "in", "setup"), ("input hold", "in", "hold"),
           ("output setup", "out", "setup"), ("output hold", "out", "hold"),
           ("clock to output max", "out", "late"), ("clock to output min", "out", "early")]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    flat_sta.add_arguments(parser, ["SS", "FF"])
    parser.set_defaults(sdc=[flat_sta.ROOT / "constraints/srh_slice_func.sdc"])
    parser.add_argument("--slice-lib", required=True, metavar="PATTERN",
                        help="the slice's Liberty model, {corner} standing for SS, TT or FF")
    parser.add_argument("--slice-early-lib", metavar="PATTERN",
                        help="the slice's early (hold) companion model, read with read_liberty -min beside "
                             "the late one, {corner} standing for SS, TT or FF")
    parser.add_argument("--liberty-dir", type=Path, default=flat_sta.KIT,
                        help=f"the standard-cell Liberty folder (default {flat_sta.KIT})")
    parser.add_argument("--tolerance", type=float, default=10.0,
                        help="ps the model may be optimistic on setup at SS and hold at FF")
    parser.add_argument("--fault", nargs="+", default=[], choices=["setup", "arc", "pin", "budget", "early"],
                        help="setup: one input's setup arc made smaller by the tolerance and 100 ps in a copy of "
                             "the model; arc: another input's setup arc taken out of it; pin: a third input left "
                             "out of it; budget: the model's clock budgets 5 ps late; early: one output's "
                             "clock-to-output tables in a copy of the early model later by the tolerance and "
                             "100 ps. The check must fail")
    args = parser.parse_args()
    out = (args.out or flat_sta.ROOT / "build/checks/model_compare").resolve()
    flat_sta.KIT = args.liberty_dir.resolve()

    try:
        results = run(args, out)
    except Failure as failure:
        sys.exit(f"{NAME}: FAIL, {failure}")
    failures, summary = results
    flat_sta.finish(NAME, failures, summary)


def run(args, out):
    out.mkdir(parents=True, exist_ok=True)
    ports = netlist_ports(args.top_netlist)
    groups = {name: interface(name) for name, _ in bits(ports)}

    if "early" in args.fault and not args.slice_early_lib:
        raise Failure("the early fault needs --slice-early-lib")

    # Models of every corner, checked against the netlist's ports
    models = {}
    for corner in args.corners:
        path = Path(args.slice_lib.format(corner=corner)).resolve()
        if not path.is_file():
            raise Failure(f"missing {path}")
        text = path.read_text()
        if set(args.fault) & {"setup", "arc", "pin"}:
            path, text = faulty_copy(args.fault, text, ports, out / "fault" / path.name,
                                     args.tolerance + FAULT_SETUP_MARGIN_PS)
        model = read_model(text)
        model["path"] = path
        check_ports(model, ports, corner)
        model["early"] = None
        if args.slice_early_lib:
            early = Path(args.slice_early_lib.format(corner=corner)).resolve()
            if not early.is_file():
                raise Failure(f"missing {early}")
            early_text = early.read_text()
            if "early" in args.fault:
                early, early_text = late_output_copy(early_text, ports, out / "fault" / early.name,
                                                     args.tolerance + FAULT_SETUP_MARGIN_PS)
            early_model = read_model(early_text)
            check_ports(early_model, ports, corner)
            if early_model["cell"] != model["cell"]:
                raise Failure(f"{early} models {early_model['cell']}, the late model {model['cell']}")
            model["early"] = early
        models[corner] = model

    wrapper = out / "wrapper.v"
    write_wrapper(wrapper, ports, models[args.corners[0]]["cell"])
    probes = probe_ports(ports, groups)

    # Flat sessions, then the model sessions with the flat clock budgets
    for corner in args.corners:
        fresh_liberty(out / f"liberty_{corner}")
    sdcs = flat_sta.modes(args.sdc)
    flat_jobs = []
    for corner in args.corners:
        pipe_spef, top_spef = flat_sta.inputs(args, corner)
        for mode, sdc in sdcs.items():
            if not sdc.is_file():
                raise Failure(f"missing {sdc}")
            before = f"set compare_side flat\nset probe_ports {{{' '.join(probes)}}}"
            script = flat_sta.session_script(out / f"{mode}_{corner}_flat", corner, sdc, pipe_spef, top_spef,
                                             args, [REPORT], before)
            flat_jobs.append(((mode, corner), script))
    print("top netlist  " + flat_sta.describe(args.top_netlist))
    print("pipe netlist " + flat_sta.describe(args.pipe_netlist))
    for corner in args.corners:
        pipe_spef, top_spef = flat_sta.inputs(args, corner)
        print(f"{corner} model     {flat_sta.describe(models[corner]['path'])}")
        if models[corner]["early"]:
            print(f"{corner} early     {flat_sta.describe(models[corner]['early'])}")
        print(f"{corner} SPEFs     pipe {flat_sta.describe(pipe_spef)}, top "
              + (flat_sta.describe(top_spef) if top_spef else "none"))
        if models[corner]["path"].stat().st_mtime < args.top_netlist.stat().st_mtime:
            print(f"note: the {corner} model is older than the top netlist it is compared with")
    print(f"standard cells {flat_sta.KIT}")
    flat_results = flat_sta.run_all(flat_jobs, args.timeout)

    model_jobs = []
    references = {}
    for (mode, corner), (lines, _) in flat_results.items():
        references[mode, corner] = clock_references(lines)
        arrivals = dict(references[mode, corner])
        if "budget" in args.fault:
            arrivals = {clock: {"max": times["max"] + FAULT_BUDGET_PS, "min": times["min"]}
                        for clock, times in arrivals.items()}
        script = model_script(out / f"{mode}_{corner}_model", corner, sdcs[mode], models[corner]["path"],
                              models[corner]["early"], wrapper, arrivals, probes)
        model_jobs.append(((mode, corner), script))
    model_results = flat_sta.run_all(model_jobs, args.timeout)

    # Figures
    failures = []
    rows = []
    port_rows = []
    report = [f"Differences are model minus flat, in ps. The model is optimistic where a slack difference is "
              f"positive, a clock to output max difference negative or a clock to output min difference "
              f"positive. Checks: setup at SS and hold at FF, port by port, within {args.tolerance:g} ps."]
    for mode, corner in flat_results:
        flat_lines, flat_seconds = flat_results[mode, corner]
        model_lines, model_seconds = model_results[mode, corner]
        flat_ports = port_figures(flat_lines, groups, "flat")
        model_ports = port_figures(model_lines, groups, "model")
        clocks = clock_ports(flat_lines, model_lines, groups)
        label = f"{mode} {corner}"

        report.append(f"\n{label}: flat session {flat_seconds:.0f} s, model session {model_seconds:.0f} s")
        report.append(f"  model {models[corner]['path'].name}, early (read with -min) "
                      f"{models[corner]['early'].name if models[corner]['early'] else 'none'}")
        for clock, times in sorted(references[mode, corner].items()):
            report.append(f"  {clock} budgets taken at the flat clock arrival of {times['pin']}: "
                          f"late {times['max']:.2f} ps, early {times['min']:.2f} ps")
        skipped = [" ".join(line[1:]) for line in model_lines if line[0] == "skipped"]
        report.append(f"  model SDC: {len(skipped)} commands on objects inside the slice left out")
        report += [f"    {command}" for command in skipped]

        failures += check_budgets(flat_lines, model_lines, label, report)
        interface_rows, interface_failures = compare(flat_ports, model_ports, groups, clocks, corner,
                                                     args.tolerance, label)
        failures += interface_failures
        report += table(interface_rows, groups, clocks, flat_ports)
        rows += [dict(mode=mode, corner=corner, **row) for row in interface_rows]
        for name in sorted(flat_ports, key=port_order(ports)):
            flat, model = flat_ports[name], model_ports[name]
            port_rows.append(dict(mode=mode, corner=corner, port=name, interface=groups[name],
                                  direction=flat["direction"],
                                  **{f"{kind}_{side}": show(figures[kind]) for side, figures in
                                     (("model", model), ("flat", flat)) for kind in
                                     ("setup", "hold", "late", "early", "slew")}))
        report += slew_notes(models[corner], sdcs[mode], flat_ports, model_ports)
        constants = {side: sorted(" ".join(line[1:]) for line in lines if line[0] == "constant")
                     for side, lines in (("flat", flat_lines), ("model", model_lines))}
        report.append(f"  inputs held by case analysis: {', '.join(constants['flat']) or 'none'} flat, "
                      f"{', '.join(constants['model']) or 'none'} in the model")
        extra = sorted(set(models[corner]["pins"]) - set(groups))
        report.append(f"  model pins without a netlist port: {', '.join(extra) or 'none'}")

    # Output
    text = "\n".join(report)
    print(text)
    (out / "model_compare.txt").write_text(text.lstrip("\n") + "\n")
    write_csv(out / "model_compare.csv", rows)
    write_csv(out / "ports.csv", port_rows)
    print(f"\ntables {out}/model_compare.txt, model_compare.csv; every port in ports.csv")
    if args.fault:
        print(f"fault: {' '.join(args.fault)}")
    return failures, (f"{len(rows)} interface figures in {len(flat_results)} sessions, the model nowhere "
                      f"optimistic by more than {args.tolerance:g} ps")


# Netlist and model

def netlist_ports(path):
    """(name, direction, msb, lsb) of the top module's ports, msb None for a scalar."""
    text = path.read_text()
    header = re.search(r"^module\s+srh_slice\s*\((.*?)\);(.*?)^\s*(?:wire|endmodule|\w+\s+\\?\S+\s*\()",
                       text, re.S | re.M)
    if not header:
        raise Failure(f"no srh_slice module header in {path}")
    ports = []
    for direction, msb, lsb, names in re.findall(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);",
                                                 header.group(2), re.M):
        for name in names.split(","):
            ports.append((name.strip(), direction, int(msb) if msb else None, int(lsb) if lsb else None))
    listed = [name.strip() for name in header.group(1).split(",")]
    if sorted(listed) != sorted(port[0] for port in ports):
        raise Failure(f"the port list of srh_slice in {path} does not match its declarations")
    return ports


def bits(ports):
    for name, direction, msb, lsb in ports:
        if msb is None:
            yield name, direction
        else:
            step = -1 if msb >= lsb else 1
            for index in range(msb, lsb + step, step):
                yield f"{name}[{index}]", direction


def port_order(ports):
    order = {name: index for index, (name, _) in enumerate(bits(ports))}
    return lambda name: order[name]


def read_model(text):
    cell = re.findall(r'^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)', text, re.M)
    if len(cell) != 1:
        raise Failure(f"the model has {len(cell)} cells, wanted one")
    pins = dict(re.findall(r'pin\s*\(\s*"([^"]+)"\s*\)\s*\{\s*direction\s*:\s*(\w+)\s*;', text))
    templates = {}
    for name, body in re.findall(r"lu_table_template\s*\(\s*(\w+)\s*\)\s*\{(.*?)\}", text, re.S):
        variables = re.findall(r"variable_\d\s*:\s*(\w+)\s*;", body)
        indexes = [[number(value) for value in values.replace(" ", "").split(",")]
                   for values in re.findall(r'index_\d\s*\(\s*"([^"]*)"\s*\)', body)]
        templates[name] = list(zip(variables, indexes))
    tables = {}
    for group, template in re.findall(r"\b(\w+)\s*\(\s*(\w+)\s*\)\s*\{\s*(?:index_1|values)", text):
        tables.setdefault(group, set()).add(template)
    loads = sorted({value for entries in templates.values() for variable, index in entries
                    if variable == "total_output_net_capacitance" for value in index})
    return dict(cell=cell[0], pins=pins, templates=templates, tables=tables, loads=loads)


def check_ports(model, ports, corner):
    missing = [name for name, _ in bits(ports) if name not in model["pins"]]
    if missing:
        raise Failure(f"{len(missing)} ports of the netlist are missing in the {corner} model, first {missing[0]}")
    wrong = [name for name, direction in bits(ports) if model["pins"][name] != direction]
    if wrong:
        raise Failure(f"{len(wrong)} ports have another direction in the {corner} model, first {wrong[0]}")


def faulty_copy(kinds, text, ports, path, amount):
    """The model with one input's setup arc made smaller, another's taken out and a third input left out,
    as asked."""
    path.parent.mkdir(parents=True, exist_ok=True)
    inputs = (name for name, direction in bits(ports) if direction == "input" and not re.fullmatch(r"\w*clk", name))
    for kind in [kind for kind in ("setup", "arc", "pin") if kind in kinds]:
        for name in inputs:
            block = re.search(r'\n\s*pin\s*\(\s*"' + re.escape(name) + r'"\s*\)\s*\{.*?\n    \}', text, re.S)
            arc = block and re.search(r"\n\s*timing\s*\(\s*\)\s*\{[^{}]*?timing_type\s*:\s*setup_rising;.*?\n      \}",
                                      block.group(0), re.S)
            if arc:
                break
        else:
            raise Failure(f"no input with a setup arc left for the {kind} fault")
        if kind == "setup":
            changed = re.sub(r'values\("([-\d.]+)"\)',
                             lambda value: f'values("{float(value.group(1)) - amount:.5f}")', arc.group(0))
            if changed == arc.group(0):
                raise Failure(f"no setup value of {name} to change")
            replacement = block.group(0).replace(arc.group(0), changed)
            print(f"fault: setup of {name} {amount:g} ps smaller")
        elif kind == "arc":
            replacement = block.group(0).replace(arc.group(0), "")
            print(f"fault: setup arc of {name} taken out")
        else:
            replacement = ""
            print(f"fault: {name} left out")
        text = text[:block.start()] + replacement + text[block.end():]
    path.write_text(text)
    print(f"fault: model copy {path}")
    return path, text


def late_output_copy(text, ports, path, amount):
    """The early model with the first output's clock-to-output tables later by amount."""
    path.parent.mkdir(parents=True, exist_ok=True)
    for name, direction in bits(ports):
        if direction != "output":
            continue
        block = re.search(r'\n\s*pin\s*\(\s*"' + re.escape(name) + r'"\s*\)\s*\{.*?\n    \}', text, re.S)
        if block and "rising_edge" in block.group(0):
            break
    else:
        raise Failure("no output with a clock-to-output arc for the early fault")
    changed = re.sub(r'(cell_(?:rise|fall)\s*\(\s*\w+\s*\)\s*\{\s*index_1\s*\("[^"]*"\);\s*values\(")([^"]*)"',
                     lambda table: table.group(1) + ",".join(f"{float(value) + amount:.5f}"
                                                             for value in table.group(2).split(",")) + '"',
                     block.group(0))
    if changed == block.group(0):
        raise Failure(f"no clock-to-output table of {name} to change")
    print(f"fault: clock-to-output tables of {name} {amount:g} ps later in the early model")
    text = text[:block.start()] + changed + text[block.end():]
    path.write_text(text)
    print(f"fault: early model copy {path}")
    return path, text


def write_wrapper(path, ports, cell):
    names = [name for name, _, _, _ in ports]
    lines = [f"// Made by {Path(__file__).name}: one {cell} with every port wired to a top port of the same name",
             f"module {WRAPPER_TOP} ({', '.join(names)});"]
    for name, direction, msb, lsb in ports:
        lines.append(f"  {direction} " + (f"[{msb}:{lsb}] " if msb is not None else "") + f"{name};")
    lines.append(f"  {cell} u_slice (" + ", ".join(f".{name}({name})" for name in names) + ");")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")


def interface(name):
    for pattern, group in [(r"^(hdr\d+)_", None), (r"^(rw\d+)_", None), (r"^(\w*rst_n)$", "resets"),
                           (r"^ring_", "ring"), (r"^scan_(in|out)\[", "scan"), (r"^scan_", "test")]:
        match = re.match(pattern, name)
        if match:
            return group or match.group(1)
    return re.split(r"[_\[]", name)[0]


def probe_ports(ports, groups):
    """The first input and output of each interface, clock ports aside."""
    probes = {}
    for name, direction in bits(ports):
        if re.fullmatch(r"\w*clk", name):
            continue
        probes.setdefault((groups[name], direction), name)
    return list(probes.values())


def fresh_liberty(folder):
    """Run copies of the kit's Liberty are kept between runs; drop them when the kit changed."""
    stamp = folder / "kit.txt"
    if folder.exists() and (not stamp.is_file() or stamp.read_text().strip() != str(flat_sta.KIT)):
        shutil.rmtree(folder)
    folder.mkdir(parents=True, exist_ok=True)
    stamp.write_text(f"{flat_sta.KIT}\n")


# Sessions

def model_script(folder, corner, sdc, slice_lib, early_lib, wrapper, arrivals, probes):
    folder.mkdir(parents=True, exist_ok=True)
    libs = flat_sta.libraries(corner, folder.parent / f"liberty_{corner}")
    budgets = " ".join(f"{clock} {{max {times['max']} min {times['min']}}}" for clock, times in arrivals.items())
    lines = ["set compare_side model",
             f"set corner {corner}",
             f"set run_dir {{{folder}}}",
             "set libraries [list " + " ".join(f"{{{lib}}}" for lib in libs) + "]",
             f"set slice_lib {{{slice_lib}}}",
             f"set slice_early_lib {{{early_lib or ''}}}",
             f"set wrapper {{{wrapper}}}",
             f"set wrapper_top {WRAPPER_TOP}",
             f"set sdc {{{sdc}}}",
             f"set flat_arrivals {{{budgets}}}",
             f"set probe_ports {{{' '.join(probes)}}}",
             f"source {{{REPORT}}}"]
    script = folder / "run.tcl"
    script.write_text("\n".join(lines) + "\n")
    return script


def clock_references(lines):
    found = {}
    for line in lines:
        if line[0] == "reference":
            clock, pin = line[1], line[2]
            if clock in found:
                raise Failure(f"two budget registers for {clock}")
            values = dict(zip(line[3::2], line[4::2]))
            if set(values) != {"max", "min"}:
                raise Failure(f"unparsed reference line {' '.join(line)}")
            found[clock] = {"pin": pin, "max": number(values["max"]), "min": number(values["min"])}
    counted = [line for line in lines if line[0] == "references"]
    if len(counted) != 1 or int(number(counted[0][1])) != len(found):
        raise Failure("the flat session's budget registers were not all read")
    return found


def figure(text):
    return None if text == "none" else number(text)


def port_figures(lines, groups, side):
    found = {}
    for line in lines:
        if line[0] != "port":
            continue
        name, direction, values = line[1], line[2], line[3:]
        if name not in groups:
            raise Failure(f"the {side} session has a port {name} the netlist does not have")
        if direction == "in" and len(values) == 3:
            figures = dict(setup=figure(values[0]), hold=figure(values[1]), slew=figure(values[2]),
                           late=None, early=None)
        elif direction == "out" and len(values) == 6:
            late = [figure(value) for value in values[2:4]]
            early = [figure(value) for value in values[4:6]]
            figures = dict(setup=figure(values[0]), hold=figure(values[1]), slew=None,
                           late=max((value for value in late if value is not None), default=None),
                           early=min((value for value in early if value is not None), default=None))
        else:
            raise Failure(f"unparsed port line in the {side} session: {' '.join(line)}")
        figures["direction"] = direction
        found[name] = figures
    return found


def clock_ports(flat_lines, model_lines, groups):
    flat = [line[1:] for line in flat_lines if line[0] == "clocks"]
    model = [line[1:] for line in model_lines if line[0] == "clocks"]
    if len(flat) != 1 or flat != model:
        raise Failure(f"the sessions' clock ports differ: flat {flat}, model {model}")
    named = sorted(name for name in groups if re.fullmatch(r"\w*clk", name))
    if sorted(flat[0]) != named:
        raise Failure(f"clock ports {flat[0]} are not the ports named *clk ({named})")
    return set(flat[0])


def check_budgets(flat_lines, model_lines, label, report):
    """Both sessions must put the same clock edge, latency and external delay at a probe port."""
    failures = []
    flat = {(line[1], line[2]): Path(line[3]) for line in flat_lines if line[0] == "probe"}
    model = {(line[1], line[2]): Path(line[3]) for line in model_lines if line[0] == "probe"}
    if not flat or set(flat) != set(model):
        raise Failure(f"{label}: the sessions' budget probes differ")
    compared = 0
    worst = 0.0
    for key in sorted(flat):
        flat_budget, model_budget = budget(flat[key]), budget(model[key])
        if flat_budget is None and model_budget is None:
            continue
        if flat_budget is None or model_budget is None:
            failures.append(f"{label}: budget at {key[0]} ({key[1]}) found in one session only")
            continue
        compared += 1
        worst = max(worst, abs(flat_budget - model_budget))
        if abs(flat_budget - model_budget) > BUDGET_TOLERANCE_PS:
            failures.append(f"{label}: {key[0]} {key[1]} budget {model_budget:.2f} ps in the model, "
                            f"{flat_budget:.2f} ps flat")
    if compared == 0:
        failures.append(f"{label}: no budget probe had a path")
    report.append(f"  port budgets: {compared} probe paths, largest model-flat difference {worst:.2f} ps")
    return failures


def budget(path):
    """Clock edge, clock latency and external delay at a report's port (its time less uncertainty and
    pessimism removal), or None without a path."""
    text = path.read_text() if path.is_file() else ""
    if "No paths found" in text:
        return None
    row = re.compile(r"^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+[\^v]?\s*(.*?)\s*$")
    parts = text.split("data arrival time")
    for external, section in (("input external delay", 0), ("output external delay", 1)):
        if len(parts) < 2 or external not in parts[section]:
            continue
        margins = 0.0
        for line in parts[section].splitlines():
            match = row.match(line)
            if not match:
                continue
            delay, time, what = float(match.group(1)), float(match.group(2)), match.group(3)
            if what == external:
                return time - margins
            if what in ("clock uncertainty", "clock reconvergence pessimism"):
                margins += delay
            elif not re.fullmatch(r"clock \S+ \((rise|fall) edge\)|clock network delay \((propagated|ideal)\)"
                                  r"|clock source latency|(max|min)_delay", what):
                raise Failure(f"unparsed line '{line.strip()}' before the external delay in {path}")
    raise Failure(f"unparsed budget report {path}")


# Comparison

def compare(flat_ports, model_ports, groups, clocks, corner, tolerance, label):
    failures = []
    expected = {name for name in groups if name not in clocks}
    for side, found in (("flat", flat_ports), ("model", model_ports)):
        if set(found) != expected:
            missing = sorted(expected - set(found))
            raise Failure(f"{label}: the {side} session reports {len(found)} of {len(expected)} ports"
                          + (f", {missing[0]} missing" if missing else ""))
    guarded = {"SS": {"setup"}, "FF": {"hold"}}.get(corner, set())
    rows = []
    for group in sorted({groups[name] for name in expected}, key=group_order):
        names = [name for name in expected if groups[name] == group]
        for title, direction, kind in FIGURES:
            members = [name for name in names if flat_ports[name]["direction"] == direction]
            if not members:
                continue
            pick = max if kind == "late" else min
            row = dict(interface=group, figure=title, model_ps=None, flat_ps=None, difference_ps=None,
                       model_port="", flat_port="", largest_difference_port="", largest_difference_ps=None)
            for side, found in (("model", model_ports), ("flat", flat_ports)):
                timed = [(found[name][kind], name) for name in members if found[name][kind] is not None]
                if timed:
                    value, name = pick(timed, key=lambda item: (item[0], item[1]))
                    row[f"{side}_ps"], row[f"{side}_port"] = value, name
            if row["model_ps"] is not None and row["flat_ps"] is not None:
                row["difference_ps"] = row["model_ps"] - row["flat_ps"]
            differences = [(model_ports[name][kind] - flat_ports[name][kind], name) for name in members
                           if model_ports[name][kind] is not None and flat_ports[name][kind] is not None]
            if differences:
                difference, name = max(differences, key=lambda item: (abs(item[0]), item[1]))
                row["largest_difference_port"], row["largest_difference_ps"] = name, difference
            rows.append(row)

            # Optimism, port by port
            if kind not in guarded:
                continue
            dropped = [name for name in members
                       if flat_ports[name][kind] is not None and model_ports[name][kind] is None]
            if dropped:
                failures.append(f"{label} {group} {title}: the model has no check on {len(dropped)} ports "
                                f"timed flat, first {dropped[0]}")
            optimistic = [(value, name) for value, name in differences if value > tolerance]
            if optimistic:
                value, name = max(optimistic)
                failures.append(f"{label} {group} {title}: model optimistic on {len(optimistic)} ports, "
                                f"by up to {value:.1f} ps at {name}")
    return rows, failures


def group_order(group):
    match = re.fullmatch(r"(hdr|rw)(\d+)", group)
    if match:
        return (0 if match.group(1) == "hdr" else 1, int(match.group(2)), group)
    return ({"ring": 2, "scan": 3, "resets": 4, "test": 5}.get(group, 6), 0, group)


def show(value, digits=1):
    return "-" if value is None else f"{value:.{digits}f}"


def table(rows, groups, clocks, flat_ports):
    lines = []
    for group in dict.fromkeys(row["interface"] for row in rows):
        names = [name for name in groups if groups[name] == group and name not in clocks]
        counts = {direction: sum(1 for name in names if flat_ports[name]["direction"] == direction)
                  for direction in ("in", "out")}
        lines.append(f"\n  {group} ({counts['in']} inputs, {counts['out']} outputs)")
        lines.append(f"  {'figure':<20} {'model ps':>9} {'flat ps':>9} {'diff ps':>8}  "
                     f"{'model worst':<20} {'flat worst':<20} largest difference")
        for row in rows:
            if row["interface"] != group:
                continue
            largest = (f"{row['largest_difference_port']} {row['largest_difference_ps']:+.1f}"
                       if row["largest_difference_ps"] is not None else "-")
            lines.append(f"  {row['figure']:<20} {show(row['model_ps']):>9} {show(row['flat_ps']):>9} "
                         f"{show(row['difference_ps']):>8}  {row['model_port'] or '-':<20} "
                         f"{row['flat_port'] or '-':<20} {largest}")
    untimed = sorted(name for name in flat_ports if all(flat_ports[name][kind] is None
                                                        for kind in ("setup", "hold", "late", "early")))
    lines.append(f"\n  ports without a check in the flat session: {len(untimed)} "
                 f"({', '.join(untimed[:8])}{', ...' if len(untimed) > 8 else ''}); clocks {', '.join(sorted(clocks))}")
    return lines


def slew_notes(model, sdc, flat_ports, model_ports):
    """What the model was characterised at, for the integration notes."""
    lines = []
    variables = sorted({variable for entries in model["templates"].values() for variable, _ in entries})
    slew_tables = [group for group, templates in model["tables"].items()
                   if any("transition" in variable for template in templates if template in model["templates"]
                          for variable, _ in model["templates"][template])]
    lines.append(f"  model tables: variables {', '.join(variables) or 'none'}; "
                 f"{'no table follows input slew' if not slew_tables else 'slew tables ' + ', '.join(slew_tables)}")
    if model["loads"]:
        lines.append(f"  output load index {model['loads'][0]:g} to {model['loads'][-1]:g} fF "
                     f"(outside it the delays are extrapolated)")
    text = sdc.read_text()
    transitions = re.findall(r"^\s*set_input_transition\b.*$", text, re.M)
    loads = re.findall(r"^\s*set_load\b.*$", text, re.M)
    drivers = re.findall(r"^\s*set_driving_cell\b.*$", text, re.M)
    slew = "ideal (0 ps), the model's SDC having no driving cell and no set_input_transition"
    if transitions:
        slew = "; ".join(line.strip() for line in transitions)
    lines.append(f"  characterised input slew: {slew}")
    lines.append(f"  SDC port load: {'; '.join(line.strip() for line in loads) or 'none'}; "
                 f"driver: {'; '.join(line.strip() for line in drivers) or 'none'}")
    for side, found in (("flat", flat_ports), ("model", model_ports)):
        slews = [figures["slew"] for figures in found.values() if figures["slew"] is not None]
        if slews:
            lines.append(f"  input port slew in the {side} session: {min(slews):.1f} to {max(slews):.1f} ps")
    loads_found = [float(value) for line in loads for value in re.findall(r"set_load\s+(?:-\S+\s+)*([\d.]+)", line)]
    if model["loads"] and loads_found:
        inside = all(model["loads"][0] <= value <= model["loads"][-1] for value in loads_found)
        lines.append(f"  the model holds for input slew {slew.split(',')[0]} and output loads "
                     f"{model['loads'][0]:g} to {model['loads'][-1]:g} fF; the SDC's load is "
                     f"{'inside' if inside else 'outside'} that range")
    return lines


def write_csv(path, rows):
    if not rows:
        raise Failure(f"nothing to write to {path}")
    with path.open("w", newline="") as file:
        writer = csv.DictWriter(file, fieldnames=list(rows[0]))
        writer.writeheader()
        for row in rows:
            writer.writerow({key: (f"{value:.2f}" if isinstance(value, float) else
                                   "" if value is None else value) for key, value in row.items()})


if __name__ == "__main__":
    main()
