#!/usr/bin/env python3
"""Stream a routed DEF of bae to GDS with the kit's cell layouts merged in (KLayout)."""

import argparse
import os
import sys

import klayout.db as db

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
LEFS = [
    "lef/asap7_tech_1x_201209.lef",
    "lef/asap7sc7p5t_28_L_1x_220121a.lef",
    "lef/asap7sc7p5t_28_R_1x_220121a.lef",
    "lef/asap7sc7p5t_28_SL_1x_220121a.lef",
    "lef/fakeram_256x64.lef",
    "lef/fakeregfile_64x64.lef",
]
CELL_LAYOUTS = [
    "gds/asap7sc7p5t_28_L_220121a.gds",
    "gds/asap7sc7p5t_28_R_220121a.gds",
    "gds/asap7sc7p5t_28_SL_220121a.gds",
]
# The kit's memory macros are abstracts without a layout; they stay empty cells.
EMPTY_ALLOWED = ("fakeram", "fakeregfile")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("gds_file")
    args = parser.parse_args()

    technology = db.Technology()
    technology.load(os.path.join(PLATFORM, "KLayout", "asap7.lyt"))
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = [os.path.join(PLATFORM, lef) for lef in LEFS]
    config.read_lef_with_def = False
    # Cells come from their own layouts, not from the LEF abstracts
    config.macro_resolution_mode = 2
    options.lefdef_config = config

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()

    for path in CELL_LAYOUTS:
        layout.read(os.path.join(PLATFORM, path))

    missing = [cell.name for cell in layout.each_cell()
               if cell.is_empty() and cell.cell_index() != top.cell_index()
               and not cell.name.startswith(EMPTY_ALLOWED)
               and layout.cell(cell.cell_index()).parent_cells() > 0]
    if missing:
        sys.stderr.write("cells without a layout: %s\n" % " ".join(sorted(missing)[:20]))
        return 1

    for cell in list(layout.each_cell()):
        if cell.parent_cells() == 0 and cell.cell_index() != top.cell_index():
            layout.delete_cell_rec(cell.cell_index())

    layout.write(args.gds_file)
    return 0


if __name__ == "__main__":
    sys.exit(main())
