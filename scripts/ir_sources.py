#!/usr/bin/env python3
"""Supply feed points against the grid's via stacks and the solver's currents."""

import argparse
import bisect
import collections
import re
import sys
import tomllib
from pathlib import Path


class SourceError(Exception):
    pass


def read_def(path):
    text = Path(path).read_text()
    match = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not match:
        raise SourceError(f"{path}: no UNITS line")
    units = int(match.group(1))
    start = text.find("\nSPECIALNETS")
    end = text.find("\nEND SPECIALNETS")
    if start < 0 or end < 0:
        raise SourceError(f"{path}: no SPECIALNETS section")
    straps = collections.defaultdict(lambda: collections.defaultdict(list))
    for block in re.split(r"\n\s+- ", text[start:end])[1:]:
        net = block.split()[0]
        for layer, width, x0, y0, x1, y1 in re.findall(
                r"(?:ROUTED|NEW) (M\d) (\d+) \+ SHAPE STRIPE \( (\S+) (\S+) \) \( (\S+) (\S+) \)", block):
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            straps[net][layer].append((int(width) / units, int(x0) / units, int(y0) / units,
                                       int(x1) / units, int(y1) / units))
    return straps


def read_sources(path):
    with open(path, "rb") as handle:
        sources = tomllib.load(handle).get("power", {}).get("sources", {})
    if not sources:
        raise SourceError(f"{path}: no power.sources")
    for net, points in sources.items():
        for point in points:
            if len(point) != 3 or point[0] != "M9":
                raise SourceError(f"{path}: {net} feed point {point} is not on M9")
    return sources


def grid_of(straps, net):
    upright = [s for s in straps[net]["M9"] if s[1] == s[3]]
    across = sorted((s[2], s[0]) for s in straps[net]["M8"] if s[2] == s[4])
    if not upright or not across:
        raise SourceError(f"{net}: the DEF has no M9 or no M8 straps")
    return upright, across


def strap_under(upright, x, y):
    for width, x0, y0, x1, y1 in upright:
        if abs(x0 - x) < 1e-3 and min(y0, y1) <= y <= max(y0, y1):
            return width
    raise SourceError(f"feed point ({x:.3f}, {y:.3f}) is on no M9 strap of its net")


def stack_distance(across, y, half):
    """Distance from a feed point's box to the nearest via stack of the net, 0 where they overlap."""
    return min(max(0.0, abs(y - centre) - half - width / 2) for centre, width in across)


def pad_rows(points, upright):
    """Group each strap's feed points into the rows that one pad gives it."""
    by_strap = collections.defaultdict(list)
    for _, x, y in points:
        by_strap[x].append(y)
    rows = []
    for x, ys in sorted(by_strap.items()):
        ys.sort()
        width = strap_under(upright, x, ys[0])
        row = [ys[0]]
        for y in ys[1:]:
            strap_under(upright, x, y)
            if y - row[-1] <= width + 1e-3:
                row.append(y)
            else:
                rows.append((x, width, row))
                row = [y]
        rows.append((x, width, row))
    return rows


def check(args):
    straps = read_def(args.def_file)
    sources = read_sources(args.bumps)
    failed = 0
    for net, points in sources.items():
        upright, across = grid_of(straps, net)
        rows = pad_rows(points, upright)
        missing = [(x, row) for x, width, row in rows
                   if min(stack_distance(across, y, width / 2) for y in row) > 0]
        print(f"{net}: {len(points)} feed points in {len(rows)} pad rows, "
              f"{len(rows) - len(missing)} of them on a via stack of the net")
        for x, row in missing[:5]:
            print(f"  {net} strap x {x:.3f}: the row at y {row[0]:.3f} to {row[-1]:.3f} reaches no via stack")
        failed += bool(missing)
    if failed:
        print("IR SOURCES FAIL: a pad row feeds its strap away from every via stack of its net, so the drop "
              "would follow the solver's strap model rather than the grid")
        return 1
    print("IR SOURCES PASS: every pad row feeds a via stack of its net")
    return 0


def read_currents(path):
    edges = []
    with open(path) as handle:
        header = handle.readline().strip()
        if not header.startswith("Node0 Layer"):
            raise SourceError(f"{path}: unexpected header {header!r}")
        for number, line in enumerate(handle, start=2):
            fields = line.strip().split(",")
            try:
                if len(fields) != 7:
                    raise ValueError
                edges.append(((fields[0], float(fields[1]), float(fields[2])),
                              (fields[3], float(fields[4]), float(fields[5])), abs(float(fields[6]))))
            except ValueError:
                raise SourceError(f"{path}:{number}: unparsed line {line.strip()!r}")
    if not edges:
        raise SourceError(f"{path}: no segments")
    return edges


def read_ohms(path):
    match = re.search(r"set ::so::ohms \[list (.*)\]", Path(path).read_text())
    if not match:
        raise SourceError(f"{path}: no layer resistances")
    ohms = {layer: float(value) for layer, value in re.findall(r'"(\w+)" "([\d.]+)"', match.group(1))}
    if "M9" not in ohms:
        raise SourceError(f"{path}: no M9 resistance")
    return ohms["M9"]


def trace(args):
    straps = read_def(args.def_file)
    sources = read_sources(args.bumps)
    ir = Path(args.ir_dir)
    for net, points in sources.items():
        upright, across = grid_of(straps, net)
        edges = read_currents(ir / f"{net}.current.csv")
        sheet = read_ohms(ir / f"{net}.tcl")

        # index the solver's segments by their M9 ends
        touching = collections.defaultdict(list)
        for edge in edges:
            for node in edge[:2]:
                if node[0] == "M9":
                    touching[node[1]].append(edge)
        columns = sorted(touching)

        taken = up_total = 0.0
        reach = []
        drops = []
        for _, x, y in points:
            width = strap_under(upright, x, y)
            half = width / 2

            # sum what leaves the point's box, by direction along the strap
            up = down = 0.0
            first = bisect.bisect_left(columns, x - half - 1e-6)
            last = bisect.bisect_right(columns, x + half + 1e-6)
            seen = set()
            for column in columns[first:last]:
                for edge in touching[column]:
                    if id(edge) in seen:
                        continue
                    seen.add(id(edge))
                    inside = [n[0] == "M9" and abs(n[1] - x) <= half and abs(n[2] - y) <= half for n in edge[:2]]
                    if inside[0] != inside[1]:
                        other = edge[1] if inside[0] else edge[0]
                        if other[2] >= y:
                            up += edge[2]
                        else:
                            down += edge[2]
            taken += up + down
            up_total += up

            # M9 from the point to the stacks that take its current
            above = min((c - w / 2 - y for c, w in across if c - w / 2 >= y), default=None)
            below = min((y - c - w / 2 for c, w in across if c + w / 2 <= y), default=None)
            inside = stack_distance(across, y, 0.0) == 0
            reach.append(0.0 if inside else min(d for d in (above, below) if d is not None))
            path_up = 0.0 if inside or above is None else above
            path_down = 0.0 if inside or below is None else below
            drops.append(1e3 * sheet / width * (up * path_up + down * path_down))

        # count the straps' centre-line pieces that the solver joins to the grid at one end only
        joined = {1: 0, 2: 0}
        for width, x in sorted({(s[0], s[1]) for s in upright}):
            along = sorted((min(a[2], b[2]), max(a[2], b[2])) for a, b, _ in touching.get(x, [])
                           if a[0] == b[0] == "M9" and a[1] == b[1] == x)
            pieces = []
            for low, high in along:
                if pieces and pieces[-1][1] == low:
                    pieces[-1][1] = high
                else:
                    pieces.append([low, high])
            ends = collections.Counter()
            for a, b, _ in touching.get(x, []):
                for node, other in ((a, b), (b, a)):
                    if node[0] == "M9" and node[1] == x and not (other[0] == "M9" and other[1] == x):
                        ends[node[2]] += 1
            for low, high in pieces:
                count = bool(ends[low]) + bool(ends[high])
                if count:
                    joined[count] += 1

        if taken <= 0:
            raise SourceError(f"{net}: the feed points take no current")
        print(f"{net}: {len(points)} feed points take {1e3 * taken:.2f} mA, {1e3 * taken / len(points):.3f} mA a point")
        print(f"{net}: {100 * up_total / taken:.1f}% of it runs up the straps, {100 - 100 * up_total / taken:.1f}% down")
        print(f"{net}: nearest via stack of the net {sum(reach) / len(reach):.2f} um from a point on average, "
              f"{max(reach):.2f} um at most")
        print(f"{net}: M9 drop from a point to the stacks that take its current "
              f"{sum(drops) / len(drops):.2f} mV on average, {max(drops):.2f} mV at most")
        print(f"{net}: the solver joins {joined[1]} strap pieces between via stacks to the grid at one end, "
              f"{joined[2]} at both")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("mode", choices=["check", "trace"])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--bumps", required=True)
    parser.add_argument("--ir-dir", help="sign-off's ir folder, for trace")
    args = parser.parse_args()
    if args.mode == "trace" and not args.ir_dir:
        parser.error("trace needs --ir-dir")
    try:
        return check(args) if args.mode == "check" else trace(args)
    except (SourceError, OSError, tomllib.TOMLDecodeError) as error:
        print(f"IR SOURCES FAIL: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
