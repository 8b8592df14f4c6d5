"""GDS merge"""

import argparse
import re
import sys
from pathlib import Path

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file with the DEF layer map")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells")
    parser.add_argument("--allow-empty", default="", help="cells that may have no layout, as a regular expression")
    args = parser.parse_args()

    # read the cells' layouts
    libraries = []
    for path in args.gds:
        library = db.Layout()
        library.read(path)
        libraries.append(library)
        print(f"gds: read {library.cells()} cells from {path}")

    # read the DEF with the platform's layer map, each cell an instance of its layout
    # LEF paths are made absolute, since the technology's count from the DEF's folder and a miss drops the vias.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = [str(Path(path).resolve()) for path in args.lef]
    config.read_lef_with_def = False
    config.macro_resolution_mode = 2
    config.macro_layouts = libraries
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()
    print(f"gds: read {args.def_file}, top cell {top.name}, {layout.cells()} cells")

    # stop on a placed cell without a layout, but for those allowed
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    empty, excused = [], []
    for index in top.each_child_cell():
        cell = layout.cell(index)
        if cell.is_empty() or cell.is_ghost_cell():
            (excused if allowed and allowed.fullmatch(cell.name) else empty).append(cell.name)
    for name in excused:
        print(f"gds: {name} has no layout and stays a black box")
    if empty:
        print(f"gds: FAIL, no layout for {', '.join(sorted(empty))}")
        sys.exit(1)

    # leave the time stamps out, so that a run repeats byte for byte
    save = db.SaveLayoutOptions()
    save.gds2_write_timestamps = False
    top.write(args.out, save)
    print(f"gds: wrote {args.out}, {len(list(top.each_child_cell()))} cells under {top.name}")


if __name__ == "__main__":
    main()
