#!/usr/bin/env python3
# ==========================================================================
# gds.py: GDS of a routed DEF merged with cell layouts
# ==========================================================================
"""Write the GDS of a routed DEF, with the standard cells' own layouts.

The DEF is read with the kit's LEF files and layer map, every cell as an
empty placeholder; reading the cell libraries' GDS files then fills the
placeholders. Cells without a layout (the fakeram macros) stay empty, and
any other empty cell is an error.
"""

import argparse
import glob
import os
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--allow-empty", default=r"fakeram.*")
    args = parser.parse_args()

    platform = args.platform
    tech = db.Technology()
    tech.load(os.path.join(platform, "KLayout", "asap7.lyt"))

    # LEF paths in the technology file count from the DEF's folder, so they
    # are given here in full.
    lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
    lefs += sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
    lefs += [os.path.join(platform, "lef", name + ".lef")
             for name in ("fakeram_256x64", "fakeram_256x128", "fakeram7_64x256")]

    options = tech.load_layout_options
    config = options.lefdef_config
    config.lef_files = lefs
    config.read_lef_with_def = False
    config.macro_resolution_mode = 2

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()

    for gds in sorted(glob.glob(os.path.join(platform, "gds", "asap7sc7p5t_28_*_220121a.gds"))):
        layout.read(gds)

    allowed = re.compile(args.allow_empty)
    empty = []
    for index in top.called_cells():
        cell = layout.cell(index)
        if cell.is_empty() or cell.is_ghost_cell():
            if not allowed.fullmatch(cell.name):
                empty.append(cell.name)
    if empty:
        print("gds: cells without a layout: " + ", ".join(sorted(empty)[:20]))
        return 1

    # Other top cells come from the libraries and are left out.
    for index in list(layout.each_top_cell()):
        if index != top.cell_index():
            layout.delete_cell_rec(index)

    layout.write(args.out)
    print("gds: %s, %d cells under %s" % (args.out, len(list(top.called_cells())), top.name))
    return 0


if __name__ == "__main__":
    sys.exit(main())
