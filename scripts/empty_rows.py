#!/usr/bin/env python3
"""Empty cell rows of a placed DEF"""

import argparse
import re
import sys
from pathlib import Path

ROW = re.compile(r"^ROW (\S+) (\S+) (-?\d+) (-?\d+) (\w+) DO (\d+) BY (\d+) STEP (\d+) (\d+) ;$")
HEAD = re.compile(r"^- (\S+) (\S+)$")
PLACEMENT = re.compile(r"^(?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) \w+$")
KNOWN = re.compile(r"^(?:UNPLACED|SOURCE \w+|WEIGHT \d+)$")
PHYSICAL = ("FILLER", "TAPCELL")


def fail(text):
    print(f"empty rows: FAIL: {text}")
    sys.exit(1)


def read_def(path):
    """Units, rows (y, first x, last x) and placed components (name, master, x, y) of a DEF."""
    text = Path(path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;$", text, re.M)
    if not units:
        fail(f"{path} has no UNITS line")
    rows = []
    for line in text.splitlines():
        if line.startswith("ROW "):
            match = ROW.match(line)
            if not match:
                fail(f"unparsed row: {line}")
            if int(match[7]) != 1:
                fail(f"row {match[1]} is not a single row")
            x, y, count, step = int(match[3]), int(match[4]), int(match[6]), int(match[8])
            rows.append((y, x, x + count * step))
    if len({row[0] for row in rows}) < 2:
        fail(f"{path} has fewer than two rows")

    section = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS$", text, re.M | re.S)
    if not section:
        fail(f"{path} has no COMPONENTS section")
    statements = [" ".join(part.split()) for part in section[2].split(";") if part.strip()]
    if len(statements) != int(section[1]):
        fail(f"COMPONENTS says {section[1]}, the section holds {len(statements)}")
    components = []
    for statement in statements:
        head, *parts = statement.split(" + ")
        names = HEAD.match(head)
        places = [PLACEMENT.match(part) for part in parts if PLACEMENT.match(part)]
        if not names or len(places) > 1 or any(not PLACEMENT.match(part) and not KNOWN.match(part) for part in parts):
            fail(f"unparsed component: {statement[:120]}")
        if places:
            components.append((names[1], names[2], int(places[0][1]), int(places[0][2])))
    return int(units[1]), rows, components


def count_from_end(ys, empty):
    """Rows from the start of ys up to the first one that is not empty."""
    for index, y in enumerate(ys):
        if not empty(y):
            return index
    fail("every row is empty")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--macro", action="append", default=[], help="master of a macro, left out of the rows")
    parser.add_argument("--edge-um", type=float, default=1.08,
                        help="a cell starting this close to either end of its row counts as a port cell")
    args = parser.parse_args()
    if not Path(args.def_file).is_file():
        fail(f"{args.def_file} not found")
    units, rows, components = read_def(args.def_file)
    ys = sorted({row[0] for row in rows})
    row_height = min(upper - lower for lower, upper in zip(ys, ys[1:]))
    row_start = {y: min(row[1] for row in rows if row[0] == y) for y in ys}
    row_end = {y: max(row[2] for row in rows if row[0] == y) for y in ys}
    edge = round(args.edge_um * units)
    print(f"empty rows: {args.def_file}, {len(ys)} rows of {row_height / units:.3f} um")

    # Put every standard cell on the row that starts at its origin
    inner = {y: 0 for y in ys}
    at_ends = {y: 0 for y in ys}
    physical = macros = 0
    for name, master, x, y in components:
        if master in args.macro:
            macros += 1
            continue
        if y not in inner:
            fail(f"{name} ({master}) at y {y / units:.3f} um stands on no row")
        if master.startswith(PHYSICAL):
            physical += 1
        elif x - row_start[y] <= edge or row_end[y] - x <= edge:
            at_ends[y] += 1
        else:
            inner[y] += 1
    cells = sum(inner.values()) + sum(at_ends.values())
    if cells == 0:
        fail("no standard cell other than fill and taps is placed")
    print(f"empty rows: {cells} standard cells, {physical} fill and tap cells, {macros} macros")

    # Count from each end the rows with fill and taps alone, then those with cells at the row ends alone
    height = row_height / units
    for side, order in (("south", ys), ("north", ys[::-1])):
        empty = count_from_end(order, lambda y: inner[y] + at_ends[y] == 0)
        beside = count_from_end(order, lambda y: inner[y] == 0)
        print(f"empty rows: {side}, fill and taps alone in {empty} rows ({empty * height:.2f} um), "
              f"no cell farther than {args.edge_um} um from a row end in {beside} rows "
              f"({beside * height:.2f} um), {sum(at_ends[y] for y in order[:beside])} cells there")
    south = count_from_end(ys, lambda y: inner[y] + at_ends[y] == 0)
    north = count_from_end(ys[::-1], lambda y: inner[y] + at_ends[y] == 0)
    print(f"EMPTY ROWS PASS: {south} south, {north} north, of {len(ys)}")


if __name__ == "__main__":
    main()
