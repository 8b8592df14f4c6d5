"""Cell layouts for the top's GDS merge"""

import argparse

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--gds", nargs="+", required=True, help="the kit's cell layouts first, then the blocks'")
    args = parser.parse_args()

    # read every layout into one, each cell once
    # A block's GDS holds its own copies of the kit's cells. Read into a layout of their own, they came into the
    # merge a second time under new names (INVx1_ASAP7_75t_R$1), so a cell that is already known is skipped and
    # the block's instances of it bind to the kit's.
    layout = db.Layout()
    options = db.LoadLayoutOptions()
    options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.SkipNewCell
    for path in args.gds:
        layout.read(path, options)
        print(f"gds cells: read {path}")

    save = db.SaveLayoutOptions()
    save.gds2_write_timestamps = False
    layout.write(args.out, save)
    print(f"gds cells: wrote {args.out}, {len(list(layout.each_cell()))} cells")


if __name__ == "__main__":
    main()
