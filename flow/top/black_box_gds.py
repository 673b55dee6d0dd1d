import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="Empties the cells of macros that have no layout of their own.")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--cell", action="append", required=True, help="a macro kept as a black box")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    for name in args.cell:
        if not layout.has_cell(name):
            sys.exit(f"black_box_gds: {args.gds} has no cell {name}")
        cell = layout.cell(name)
        # The streamer drew the macro's LEF pins and obstructions; sign-off reads a black box from
        # its LEF, and drawn obstructions would short its pins.
        placed = sum(1 for _ in cell.each_parent_inst())
        cell.clear()
        print(f"black_box_gds: {name} emptied, placed {placed} times")
    top = layout.top_cells()
    if len(top) != 1:
        sys.exit(f"black_box_gds: expected one top cell, found {[cell.name for cell in top]}")
    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    # No time stamps, so that the same layout gives the same file.
    save.gds2_write_timestamps = False
    save.select_cell(top[0].cell_index())
    layout.write(args.out, save)


if __name__ == "__main__":
    main()
