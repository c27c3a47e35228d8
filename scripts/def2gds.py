#!/usr/bin/env python3
"""Stream a routed DEF to GDS with the cells' and macros' own layouts merged in.

    def2gds.py OUT.gds TOP DEF TECH_LEF MAP --lef LEF... --gds GDS...

Every cell that the DEF places must come from one of the GDS files; a cell that stays a LEF abstract
is an error, so a missing layout cannot pass unseen.
"""
import argparse
import os
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out")
    parser.add_argument("top")
    parser.add_argument("def_file")
    parser.add_argument("tech_lef")
    parser.add_argument("map_file")
    parser.add_argument("--lef", nargs="+", default=[])
    parser.add_argument("--gds", nargs="+", required=True)
    args = parser.parse_args()

    # Layouts of the cells and macros
    library = []
    for path in args.gds:
        layout = db.Layout()
        layout.read(path)
        library.append(layout)

    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    # The DEF reader looks for relative LEF paths beside the DEF, where it finds none, and then places
    # flipped cells by their bare outlines
    config.map_file = os.path.abspath(args.map_file)
    config.lef_files = [os.path.abspath(path) for path in [args.tech_lef] + args.lef]
    config.read_lef_with_def = False
    config.macro_layouts = library
    config.macro_resolution_mode = 2
    layout = db.Layout()
    layout.read(args.def_file, options)

    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"def2gds: no cell {args.top} in {args.def_file}")

    # Any placed cell still empty of shapes came from LEF alone
    missing = set()
    for index in top.each_child_cell():
        child = layout.cell(index)
        if child.is_empty() and not child.name.startswith("VIA"):
            missing.add(child.name)
    if missing:
        sys.exit(f"def2gds: no layout for {', '.join(sorted(missing))}")

    # No write time in the file, so that the same layout always gives the same bytes; the sign-off's
    # stamps and its check of levels compare GDS files by content
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(args.out, options)
    print(f"def2gds: wrote {args.out} with {top.child_instances()} instances")


if __name__ == "__main__":
    main()
