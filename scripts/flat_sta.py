"""Flat OpenSTA sessions of srh_slice with its four pipes, shared by the flat checks."""

import os
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
# The updated kit's copy can stand in for the installed libraries (FLAT_LIBERTY)
KIT = Path(os.environ.get("FLAT_LIBERTY")
           or Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lib/NLDM")
SESSION = ROOT / "scripts/flat_session.tcl"
PIPES = ["u_pipe0", "u_pipe1", "u_pipe2", "u_pipe3"]
SRAMS = ["fakeram_256x64", "fakeram_256x128"]

# A fault's instance derate is over 2, which OpenSTA warns about.
FAULT_WARNING = r"derating factor greater than 2\.0"

# The gated clock of an ICG passes only under its when condition, and OpenSTA
# then passes no rising edge once case analysis holds SE at 1 (shift mode), so
# every flop behind a gate would go untimed. The run copy drops that condition.
ICG_WHEN = re.compile(r'(timing_type : combinational_fall;\s*\n)\s*when : "\(ENA\) \+ \(!ENA \* SE\)";\s*\n')


class Failure(Exception):
    pass


def add_arguments(parser, corners):
    parser.add_argument("--top-netlist", type=Path, required=True, help="the top's final netlist")
    parser.add_argument("--pipe-netlist", type=Path, required=True, help="the pipe's final netlist")
    parser.add_argument("--pipe-spef", required=True, metavar="PATTERN",
                        help="the pipe's SPEF, {corner} standing for SS, TT or FF")
    parser.add_argument("--top-spef", metavar="PATTERN", help="the top's SPEF, {corner} as above")
    parser.add_argument("--no-top-spef", action="store_true",
                        help="time the top's nets without parasitics (a placed top, for development)")
    parser.add_argument("--sdc", nargs="+", type=Path,
                        default=[ROOT / "constraints/srh_slice_func.sdc", ROOT / "constraints/srh_slice_shift.sdc"],
                        help="one SDC per mode, named srh_slice_MODE.sdc or given as MODE=FILE")
    parser.add_argument("--corners", nargs="+", default=corners, choices=["SS", "TT", "FF"])
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each sta session")
    parser.add_argument("--out", type=Path, help="run folder")


def modes(sdc_files):
    found = {}
    for item in sdc_files:
        text = str(item)
        if "=" in text:
            mode, path = text.split("=", 1)
        else:
            match = re.search(r"_([a-z]+)\.sdc$", text)
            if not match:
                raise Failure(f"cannot tell the mode of {text}; give it as MODE=FILE")
            mode, path = match.group(1), text
        found[mode] = Path(path).resolve()
    return found


def libraries(corner, folder):
    """The kit's libraries at one corner, with run copies of the sequential ones."""
    folder.mkdir(parents=True, exist_ok=True)
    files = []
    for vt in ["LVT", "RVT", "SLVT"]:
        for group in ["AO", "OA", "SIMPLE"]:
            files.append(KIT / f"asap7sc7p5t_{group}_{vt}_{corner}_nldm_211120.lib.gz")
        files.append(KIT / f"asap7sc7p5t_INVBUF_{vt}_{corner}_nldm_220122.lib.gz")
        source = KIT / f"asap7sc7p5t_SEQ_{vt}_{corner}_nldm_220123.lib"
        copy = folder / source.name
        if not copy.is_file():
            if not source.is_file():
                raise Failure(f"missing {source}")
            text, count = ICG_WHEN.subn(r"\1", source.read_text())
            if count == 0:
                raise Failure(f"{source.name} has no ICG arc condition to drop")
            copy.write_text(text)
        files.append(copy)
    files += [KIT / f"{sram}.lib" for sram in SRAMS]
    missing = [str(path) for path in files if not path.is_file()]
    if missing:
        raise Failure(f"missing {', '.join(missing)}")
    return files


def inputs(args, corner):
    """Netlists and SPEFs of one corner, checked to exist."""
    pipe_spef = Path(args.pipe_spef.format(corner=corner)).resolve()
    top_spef = None
    if not args.no_top_spef:
        if not args.top_spef:
            raise Failure("no --top-spef given (use --no-top-spef for a placed top)")
        top_spef = Path(args.top_spef.format(corner=corner)).resolve()
    files = [args.top_netlist.resolve(), args.pipe_netlist.resolve(), pipe_spef] + ([top_spef] if top_spef else [])
    missing = [str(path) for path in files if not path.is_file()]
    if missing:
        raise Failure(f"missing {', '.join(missing)}")
    return pipe_spef, top_spef


def describe(path):
    stamp = time.strftime("%Y-%m-%d %H:%M UTC", time.gmtime(path.stat().st_mtime))
    return f"{path} ({stamp})"


def session_script(folder, corner, sdc, pipe_spef, top_spef, args, reports, before=""):
    folder.mkdir(parents=True, exist_ok=True)
    libs = libraries(corner, folder.parent / f"liberty_{corner}")
    spefs = " ".join(f"{pipe} {{{pipe_spef}}}" for pipe in PIPES)
    lines = [f"set corner {corner}",
             f"set run_dir {{{folder}}}",
             "set libraries [list " + " ".join(f"{{{lib}}}" for lib in libs) + "]",
             f"set top_netlist {{{args.top_netlist.resolve()}}}",
             f"set pipe_netlist {{{args.pipe_netlist.resolve()}}}",
             f"set pipe_spefs [list {spefs}]",
             f"set top_spef {{{top_spef or ''}}}",
             f"set sdc {{{sdc}}}",
             before,
             f"source {{{SESSION}}}"]
    lines += [f"source {{{report}}}" for report in reports]
    script = folder / "run.tcl"
    script.write_text("\n".join(lines) + "\n")
    return script


def run(script, timeout, allowed=None):
    """Run one sta session and return its FLAT lines; a crash, a time-out or a missing end fails."""
    log = script.parent / "sta.log"
    command = ["sta", "-no_init", "-no_splash", "-threads", "1", "-exit", str(script)]
    start = time.monotonic()
    try:
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired as expired:
        log.write_text((expired.stdout or b"").decode(errors="replace") if isinstance(expired.stdout, bytes)
                       else (expired.stdout or ""))
        raise Failure(f"sta timed out after {timeout} s ({script})")
    log.write_text(result.stdout + result.stderr)
    lines = [line[5:].split() for line in result.stdout.splitlines() if line.startswith("FLAT ")]
    errors = [line for line in (result.stdout + result.stderr).splitlines() if line.startswith("Error")]
    if result.returncode != 0 or errors or ["end"] not in lines:
        detail = errors[0] if errors else f"exit {result.returncode}, no end line"
        raise Failure(f"sta stopped in {script.parent.name}: {detail} (log {log})")
    # Any warning fails (a SPEF net or an SDC object not found, a cell without
    # a model), except the black boxes made for physical-only cells.
    warnings = [line for line in (result.stdout + result.stderr).splitlines()
                if line.startswith("Warning")
                and not re.search(r"module (TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_\w+ not found", line)
                and not (allowed and re.search(allowed, line))]
    if warnings:
        raise Failure(f"{len(warnings)} warnings in {script.parent.name}, first: {warnings[0]} (log {log})")
    return lines, time.monotonic() - start


def run_all(jobs, timeout, allowed=None):
    """Run (label, script) jobs two at a time; returns {label: (lines, seconds)} or raises the first failure."""
    results = {}
    with ThreadPoolExecutor(max_workers=2) as pool:
        futures = {label: pool.submit(run, script, timeout, allowed) for label, script in jobs}
        for label, future in futures.items():
            results[label] = future.result()
    return results


def field(lines, *words):
    """The rest of the one FLAT line that starts with words."""
    found = [line[len(words):] for line in lines if tuple(line[:len(words)]) == words]
    if len(found) != 1:
        raise Failure(f"{len(found)} report lines start with '{' '.join(words)}', wanted one")
    return found[0]


def number(text):
    try:
        return float(text)
    except ValueError:
        raise Failure(f"unparsed figure '{text}'")


def finish(name, failures, passed):
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        sys.exit(f"{name}: FAIL, {len(failures)} {'miss' if len(failures) == 1 else 'misses'}")
    print(f"{name}: PASS, {passed}")
