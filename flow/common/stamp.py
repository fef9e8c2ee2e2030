#!/usr/bin/env python3
"""Run a flow stage only when the content of its inputs has changed."""

import argparse
import hashlib
import os
import subprocess
import sys


def digest_path(path, digest):
    if os.path.isdir(path):
        for name in sorted(os.listdir(path)):
            digest_path(os.path.join(path, name), digest)
        return
    digest.update(path.encode() + b"\0")
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    digest.update(b"\0")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stamp")
    parser.add_argument("--input", action="append", default=[])
    parser.add_argument("--value", action="append", default=[])
    parser.add_argument("--output", action="append", default=[])
    argv = sys.argv[1:]
    if "--" not in argv:
        parser.error("give the stage's command after --")
    split = argv.index("--")
    args = parser.parse_args(argv[:split])
    command = argv[split + 1:]
    if not command:
        parser.error("no command given")

    digest = hashlib.sha256()
    for path in args.input:
        if not os.path.exists(path):
            sys.exit(f"stamp: input {path} is missing")
        digest_path(path, digest)
    for value in args.value:
        digest.update(b"value\0" + value.encode() + b"\0")
    digest.update(b"command\0" + "\0".join(command).encode())
    key = digest.hexdigest()

    name = os.path.basename(args.stamp)
    outputs_present = all(os.path.exists(path) for path in args.output)
    if os.path.exists(args.stamp) and outputs_present:
        with open(args.stamp) as handle:
            if handle.read().strip() == key:
                print(f"{name}: inputs unchanged, stage skipped")
                return 0

    if os.path.exists(args.stamp):
        os.remove(args.stamp)
    result = subprocess.run(command)
    if result.returncode != 0:
        return result.returncode
    missing = [path for path in args.output if not os.path.exists(path)]
    if missing:
        print(f"{name}: stage left no {', '.join(missing)}", file=sys.stderr)
        return 1
    os.makedirs(os.path.dirname(os.path.abspath(args.stamp)), exist_ok=True)
    with open(args.stamp, "w") as handle:
        handle.write(key + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
