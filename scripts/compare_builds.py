#!/usr/bin/env python3
"""Two builds of srh_slice, stage by stage: are their databases identical?

    python3 scripts/compare_builds.py BUILD_A BUILD_B [--stages NAME ...] [--fault]

BUILD_A and BUILD_B are two build/srh_slice folders (or any two folders that
hold the stages' files). Each stage's database is compared byte for byte
(SHA-256), in flow order, and the first that differs is named. The
synthesized netlist is compared without its source attributes, which hold
the checkout's path. For a
database that differs, the detailed placer's lines of both stage logs are
shown where they differ, since they count mirrored cells and wirelength.
A stage file missing on either side is a failure, never a skip. --fault
compares BUILD_A with itself after flipping one byte of the last stage's
copy in memory, and must fail.
"""

import argparse
import hashlib
import re
import sys
from pathlib import Path

NAME = "compare_builds"
# Files of the top's flow, in flow order, with the log of the step that writes each
STAGES = [("1_synth.v", None),
          ("2_floorplan.odb", "2_floorplan.log"),
          ("3_1_place_gp.odb", "3_place.log"),
          ("3_place.odb", "3_place.log"),
          ("4_1_cts.odb", "4_1_cts.log"),
          ("4_cts.odb", "4_cts.log"),
          ("5_0_balanced.odb", "5_0_balance.log"),
          ("5_1_grt.odb", "5_1_grt.log"),
          ("5_2_route.odb", "5_2_route.log"),
          ("5_2_repair.odb", "5_2_repair.log"),
          ("5_route.odb", "5_2_repair_route_0.log"),
          ("6_final.odb", "6_final.log"),
          ("6_final.v", "6_final.log"),
          ("6_final.def", "6_final.log")]
# Lines of a log that carry run times or dates, which may differ
TIMES = re.compile(r"elapsed|cpu time|runtime|[0-9]+ ?s\b|seconds|memory|peak|\d\d:\d\d:\d\d")


# Synthesis records each cell's source line with the checkout's path
SOURCE = re.compile(rb'\(\* src = "[^"]*" \*\)')


def digest(path, flip=False):
    data = path.read_bytes()
    if path.name == "1_synth.v":
        data = SOURCE.sub(b"(* src *)", data)
    if flip:
        if not data:
            raise SystemExit(f"{NAME}: FAIL, {path} is empty, no byte to flip for the fault")
        data = data[:-1] + bytes([data[-1] ^ 1])
    return hashlib.sha256(data).hexdigest(), len(data)


def placer_lines(log):
    if log is None or not log.is_file():
        return []
    return [line.rstrip() for line in log.read_text(errors="replace").splitlines()
            if re.search(r"DPL-00|GPL-00|RSZ-00|CTS-00|GRT-0096|DRT-0199", line) and not TIMES.search(line)]


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("build_a", type=Path)
    parser.add_argument("build_b", type=Path)
    parser.add_argument("--stages", nargs="+", help="compare only these files")
    parser.add_argument("--fault", action="store_true", help="flip a byte of the last stage in B's copy")
    args = parser.parse_args()

    stages = STAGES
    if args.stages:
        unknown = sorted(set(args.stages) - {name for name, _ in STAGES})
        if unknown:
            sys.exit(f"{NAME}: FAIL, no stage {unknown[0]}")
        stages = [stage for stage in STAGES if stage[0] in args.stages]
    build_b = args.build_a if args.fault else args.build_b

    failures = []
    first = None
    print(f"{'stage':<18} {'bytes A':>12} {'bytes B':>12}  result")
    for index, (name, log) in enumerate(stages):
        a, b = args.build_a / name, build_b / name
        missing = [str(path) for path in (a, b) if not path.is_file()]
        if missing:
            failures.append(f"{name}: missing {', '.join(missing)}")
            print(f"{name:<18} {'':>12} {'':>12}  missing {', '.join(missing)}")
            continue
        digest_a, size_a = digest(a)
        digest_b, size_b = digest(b, flip=args.fault and index == len(stages) - 1)
        same = digest_a == digest_b
        print(f"{name:<18} {size_a:>12,} {size_b:>12,}  {'identical' if same else 'differs'}"
              + ("" if same else f" ({digest_a[:12]} against {digest_b[:12]})"))
        if not same:
            failures.append(f"{name} differs")
            if first is None:
                first = name
                if log:
                    lines_a = placer_lines(args.build_a / "logs" / log)
                    lines_b = placer_lines(build_b / "logs" / log)
                    shown = 0
                    for line_a, line_b in zip(lines_a, lines_b):
                        if line_a != line_b and shown < 10:
                            print(f"    A: {line_a}\n    B: {line_b}")
                            shown += 1
                    if len(lines_a) != len(lines_b):
                        print(f"    {log}: {len(lines_a)} placer and repair lines in A, {len(lines_b)} in B")
    if args.fault:
        print("fault: one byte of the last stage flipped in B's copy")
    if failures:
        print(f"{NAME}: FAIL, {len(failures)} of {len(stages)} stages"
              + (f", first difference at {first}" if first else "") + f": {'; '.join(failures[:4])}")
        return 1
    print(f"{NAME}: PASS, {len(stages)} stages identical")
    return 0


if __name__ == "__main__":
    sys.exit(main())
