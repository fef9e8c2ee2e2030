#!/usr/bin/env python3
"""List the instance paths of every srh_sync in a yosys JSON of the design hierarchy."""

import json
import re
import sys

SYNC = re.compile(r"^\\?srh_sync(\$.*)?$")


def walk(modules, module, prefix, found):
    for name, cell in modules[module]["cells"].items():
        path = prefix + name.lstrip("\\")
        kind = cell["type"]
        if SYNC.match(kind):
            found.append(path)
        elif kind in modules and not modules[kind]["attributes"].get("blackbox"):
            walk(modules, kind, path + ".", found)


def main():
    design = json.load(open(sys.argv[1]))
    modules = design["modules"]
    tops = [name for name, module in modules.items() if module["attributes"].get("top")]
    if len(tops) != 1:
        sys.exit(f"synchronizers: expected one top module, found {tops}")
    found = []
    walk(modules, tops[0], "", found)
    if not found:
        sys.exit("synchronizers: no srh_sync instance in the design")
    print("\n".join(sorted(found)))


if __name__ == "__main__":
    main()
