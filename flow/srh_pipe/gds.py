#!/usr/bin/env python3
"""Stream the final srh_pipe DEF to GDS, with the kit's cell layouts as instances."""

import argparse
import os
import sys

import klayout.db as kdb

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7")
TECH_LEF = "lef/asap7_tech_1x_201209.lef"
CELL_LEFS = [f"lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "R", "SL")]
CELL_GDS = [f"gds/asap7sc7p5t_28_{vt}_220121a.gds" for vt in ("L", "R", "SL")]
MACRO_LEFS = ["lef/fakeram_256x64.lef"]

# The platform ships no layout for fakeram, so its cell stays empty in the GDS,
# as ORFS leaves it (GDS_ALLOW_EMPTY = fakeram.*).
EMPTY_ALLOWED = ("fakeram_",)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("gds_file")
    parser.add_argument("--top", default="srh_pipe")
    args = parser.parse_args()

    # Layer map and options from the platform's technology file. Its LEF paths
    # are relative to the DEF's folder, so they are given here in full, else
    # the vias are lost with only a warning.
    tech = kdb.Technology()
    tech.load(os.path.join(PLATFORM, "KLayout/asap7.lyt"))
    options = tech.load_layout_options
    options.lefdef_config.lef_files = [os.path.join(PLATFORM, path)
                                       for path in [TECH_LEF] + CELL_LEFS + MACRO_LEFS]

    layout = kdb.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds: no cell {args.top} in {args.def_file}")

    # Cell abstracts out, the kit's layouts in; via cells stay as the DEF made them
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()
    for path in CELL_GDS:
        layout.read(os.path.join(PLATFORM, path))

    # Only the design's own tree
    streamed = kdb.Layout()
    streamed.dbu = layout.dbu
    streamed.create_cell(args.top).copy_tree(top)

    errors = 0
    for cell in streamed.each_cell():
        if cell.name == args.top:
            continue
        if cell.is_empty() and not cell.name.startswith(EMPTY_ALLOWED):
            print(f"gds: {cell.name} has no layout")
            errors += 1
        if cell.parent_cells() == 0:
            print(f"gds: {cell.name} is placed nowhere")
            errors += 1
    empty = sorted(cell.name for cell in streamed.each_cell() if cell.is_empty())
    print(f"gds: {streamed.cells()} cells, empty: {', '.join(empty) or 'none'}")
    if errors:
        sys.exit(f"gds: {errors} problems, nothing written")

    streamed.write(args.gds_file)
    print(f"gds: wrote {args.gds_file}")


if __name__ == "__main__":
    main()
