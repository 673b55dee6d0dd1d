import argparse
import os
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt)")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first")
    parser.add_argument("--gds", action="append", required=True, help="cell layouts")
    parser.add_argument("--black-box", action="append", default=[], help="a macro with no layout of its own")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    # The reader takes relative paths from the DEF's folder, so every path is made absolute.
    config.read_lef_with_def = False
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    config.macro_layout_files = [os.path.abspath(path) for path in args.gds]
    config.macro_resolution_mode = 0
    options.lefdef_config = config

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cells()
    if len(top) != 1:
        sys.exit(f"stream_gds: expected one top cell, found {[cell.name for cell in top]}")
    top = top[0]

    # Every placed cell must come from the kit's layouts, not from an empty abstract.
    empty = sorted(
        layout.cell(index).name
        for index in top.called_cells()
        if layout.cell(index).is_empty() and layout.cell(index).name not in args.black_box
    )
    if empty:
        sys.exit(f"stream_gds: {len(empty)} cells have no layout: {', '.join(empty[:10])}")

    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    # No time stamps, so that the same layout gives the same file.
    save.gds2_write_timestamps = False
    save.select_cell(top.cell_index())
    layout.write(args.out, save)
    print(f"stream_gds: {args.out}, top cell {top.name}, {len(top.called_cells())} cells")


if __name__ == "__main__":
    main()
