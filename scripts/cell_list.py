#!/usr/bin/env python3
# Approved cell list

import argparse
import gzip
import os
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
LIBRARY_FLAVOURS = ("RVT", "LVT", "SLVT")
CELL_SUFFIX = re.compile(r"^(?P<stem>.+)_ASAP7_75t_(?P<tag>R|L|SL|SRAM)$")
DRIVE = re.compile(r"^(?P<base>.*?)x(?P<drive>\d*p?\d+)(?P<tail>[A-Za-z]*)$")
THREE_GROUP = re.compile(r"^(AOI|OAI)(211|221|222|3\d\d)$")
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
SCAN_SEQUENTIALS = ("SDFH", "SDFL")
CLASSES = ("combinational", "sequential", "clock gate", "buffer/inverter",
           "tap/fill/tie", "macro", "other")
VTS = ("RVT", "LVT", "SLVT", "other")


def progress(text):
    print(f"cell_list: {text}", flush=True)


def fail(text, code=2):
    print(f"cell_list: ERROR: {text}", file=sys.stderr, flush=True)
    sys.exit(code)


def read_text(path):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt", errors="replace") as handle:
        return handle.read()


# Liberty reading

BRACE = re.compile(r"[{}]")


def group_end(text, start):
    """Return the position just past the brace that closes a group opened before start."""
    depth = 1
    for brace in BRACE.finditer(text, start):
        depth += 1 if brace.group() == "{" else -1
        if not depth:
            return brace.end()
    return len(text)


def liberty_cells(text):
    for match in re.finditer(r"\bcell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", text):
        yield match.group(1), text[match.end():group_end(text, match.end()) - 1]


def pin_functions(body):
    """Map each pin of a cell body to (direction, function)."""
    pins = {}
    for match in re.finditer(r"\bpin\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", body):
        end = group_end(body, match.end())
        inner = body[match.end():end - 1]
        # Keep the pin's own attributes, not those of its timing and power groups
        own = re.sub(r"\{[^{}]*\}", "", inner)
        while "{" in own:
            own = re.sub(r"\{[^{}]*\}", "", own)
        direction = re.search(r"\bdirection\s*:\s*(\w+)", own)
        function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", own)
        pins[match.group(1)] = (direction.group(1) if direction else "",
                                function.group(1).replace(" ", "") if function else "")
    return pins


def liberty_class(name, body):
    if "clock_gating_integrated_cell" in body:
        return "clock gate"
    if re.search(r"\b(ff|latch|ff_bank|latch_bank|statetable)\s*\(", body):
        return "sequential"
    pins = pin_functions(body)
    inputs = [pin for pin, (direction, _) in pins.items() if direction == "input"]
    outputs = [(pin, function) for pin, (direction, function) in pins.items()
               if direction == "output"]
    if not inputs and outputs and all(function in ("0", "1") for _, function in outputs):
        return "tap/fill/tie"
    if len(inputs) == 1 and len(outputs) == 1:
        function = outputs[0][1].strip("()")
        if function in (inputs[0], f"!{inputs[0]}", f"!({inputs[0]})"):
            return "buffer/inverter"
    return "combinational"


# Rules of the approved list

def drive_of(stem):
    match = DRIVE.match(stem)
    if not match:
        return None, stem
    text = match.group("drive")
    if text.startswith("p"):
        value = float("0." + text[1:])
    elif "p" in text:
        whole, fraction = text.split("p", 1)
        value = float(f"{whole}.{fraction}")
    else:
        value = float(text)
    return value, match.group("base")


def verdict(name, cell_class):
    """Return the reasons that bar a cell; none means approved."""
    stem = CELL_SUFFIX.match(name).group("stem")
    drive, base = drive_of(stem)
    reasons = []
    if cell_class != "tap/fill/tie" and drive is not None and drive < 1.0:
        reasons.append("drive below x1")
    if base.startswith(("MAJ", "FA", "HA")):
        reasons.append("majority or adder cell")
    if THREE_GROUP.match(base):
        reasons.append("three-group inverting cell")
    if cell_class == "sequential" and not stem.startswith(SCAN_SEQUENTIALS):
        reasons.append("sequential other than a scan flop")
    return reasons


def collect(lib_dir, lef_dir):
    cells = {}
    lib_files = sorted(path for path in lib_dir.iterdir()
                       if path.name.startswith("asap7sc7p5t_")
                       and any(f"_{flavour}_" in path.name for flavour in LIBRARY_FLAVOURS))
    if not lib_files:
        fail(f"no RVT, LVT or SLVT Liberty in {lib_dir}")
    for path in lib_files:
        count = 0
        for name, body in liberty_cells(read_text(path)):
            match = CELL_SUFFIX.match(name)
            if not match or match.group("tag") not in FLAVOURS:
                continue
            cell_class = liberty_class(name, body)
            known = cells.get(name)
            if known and known != cell_class:
                fail(f"{name} reads as {known} and as {cell_class}")
            cells[name] = cell_class
            count += 1
        progress(f"read {count} cells from {path.name}")

    # Fillers, taps and decaps have no Liberty, so take them from the cell LEF
    lef_files = sorted(path for path in lef_dir.glob("asap7sc7p5t_*_1x_*.lef")
                       if any(f"_{tag}_1x" in path.name for tag in FLAVOURS))
    if not lef_files:
        fail(f"no cell LEF in {lef_dir}")
    for path in lef_files:
        count = 0
        for name in re.findall(r"^MACRO\s+(\S+)", read_text(path), re.MULTILINE):
            match = CELL_SUFFIX.match(name)
            if match and match.group("tag") in FLAVOURS and PHYSICAL.match(match.group("stem")):
                cells.setdefault(name, "tap/fill/tie")
                count += 1
        progress(f"read {count} physical cells from {path.name}")
    return cells


def derive(arguments):
    platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
    lib_dir = Path(arguments.lib_dir) if arguments.lib_dir else platform / "lib" / "NLDM"
    lef_dir = Path(arguments.lef_dir) if arguments.lef_dir else platform / "lef"
    out_dir = Path(arguments.out)
    for folder in (lib_dir, lef_dir):
        if not folder.is_dir():
            fail(f"{folder} is not a folder")
    cells = collect(lib_dir, lef_dir)

    approved, barred, rows = [], [], []
    reasons_seen = Counter()
    for name in sorted(cells):
        reasons = verdict(name, cells[name])
        vt = FLAVOURS[CELL_SUFFIX.match(name).group("tag")]
        rows.append((name, vt, cells[name], "barred" if reasons else "approved",
                     "; ".join(reasons) or "-"))
        (barred if reasons else approved).append(name)
        reasons_seen.update(reasons)

    # Write the lists
    out_dir.mkdir(parents=True, exist_ok=True)
    header = (f"# Generated by scripts/cell_list.py from {lib_dir} and {lef_dir}; "
              "do not edit\n")
    (out_dir / "approved.txt").write_text(header + "".join(f"{name}\n" for name in approved))
    (out_dir / "dont_use.txt").write_text(header + "".join(f"{name}\n" for name in barred))
    (out_dir / "cells.tsv").write_text(
        header + "cell\tvt\tclass\tstatus\treason\n"
        + "".join("\t".join(row) + "\n" for row in rows))
    (out_dir / "dont_use.tcl").write_text(
        header + "set dont_use_cells {\n" + "".join(f"  {name}\n" for name in barred) + "}\n")

    for reason, count in sorted(reasons_seen.items()):
        progress(f"barred for {reason}: {count}")
    progress(f"{len(approved)} approved, {len(barred)} barred, written to {out_dir}")
    return 0


# Netlist reading

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "logic", "tri", "supply0",
                "supply1", "assign", "parameter", "localparam", "genvar", "defparam",
                "specify", "endspecify", "timeunit", "timeprecision", "integer", "real"}


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.DOTALL)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.DOTALL)
    return re.sub(r"^\s*`[^\n]*", " ", text, flags=re.MULTILINE)


def instance_name(statement):
    """The instance name of a cell statement, past any parameter list."""
    index = 1
    if index < len(statement) and statement[index] == "#":
        depth = 0
        for index in range(2, len(statement)):
            depth += {"(": 1, ")": -1}.get(statement[index], 0)
            if not depth:
                break
        index += 1
    return statement[index].lstrip("\\") if index < len(statement) else ""


def read_netlist(path, spares=""):
    """Map each module to a Counter of the cell types that it instantiates, and to another of the spares among
    them, whose instance names begin with spares."""
    tokens = TOKEN.findall(strip_comments(read_text(path)))
    modules = {}
    spare_cells = {}
    index = 0
    while index < len(tokens):
        if tokens[index] != "module":
            index += 1
            continue
        name = tokens[index + 1].lstrip("\\")
        index += 2
        while index < len(tokens) and tokens[index] != ";":
            index += 1
        instances = Counter()
        spared = Counter()
        statement = []
        while index < len(tokens) and tokens[index] != "endmodule":
            token = tokens[index]
            index += 1
            if token != ";":
                statement.append(token)
                continue
            if statement and statement[0] not in DECLARATIONS:
                cell = statement[0].lstrip("\\")
                if spares and instance_name(statement).startswith(spares):
                    spared[cell] += 1
                else:
                    instances[cell] += 1
            statement = []
        modules[name] = instances
        spare_cells[name] = spared
        index += 1
    return modules, spare_cells


def flatten(modules, top, spare_cells=None):
    """Count the leaf cells under top, or only the spares among them where spare_cells is given."""
    counts = Counter()
    stack = []

    def visit(module, weight):
        if module in stack:
            fail(f"module {module} instantiates itself")
        stack.append(module)
        for cell, number in modules[module].items():
            if cell in modules:
                visit(cell, weight * number)
            elif spare_cells is None:
                counts[cell] += weight * number
        if spare_cells is not None:
            for cell, number in spare_cells[module].items():
                counts[cell] += weight * number
        stack.pop()

    visit(top, 1)
    return counts


# LEF reading

def read_areas(paths):
    """Map each LEF macro to its area in um2."""
    areas = {}
    for path in map(Path, paths):
        if not path.is_file():
            fail(f"no LEF {path}")
        for match in re.finditer(r"^MACRO\s+(\S+)\s*$(.*?)^END\s+\1\s*$", read_text(path), re.S | re.M):
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", match.group(2), re.M)
            if size:
                areas[match.group(1)] = float(size.group(1)) * float(size.group(2))
    progress(f"read the sizes of {len(areas)} macros from {len(paths)} LEFs")
    return areas


def report(arguments):
    netlist = Path(arguments.netlist)
    table = Path(arguments.cells)
    if not netlist.is_file():
        fail(f"no netlist {netlist}")
    if not table.is_file():
        fail(f"no cell table {table}; run scripts/cell_list.py first")

    known = {}
    for line in table.read_text().splitlines():
        if line.startswith("#") or line.startswith("cell\t") or not line.strip():
            continue
        name, vt, cell_class, status, _ = line.split("\t")
        known[name] = (vt, cell_class, status)
    if not known:
        fail(f"{table} lists no cells")

    areas = read_areas(arguments.lef) if arguments.lef else None
    prefix = arguments.spares or arguments.no_spares

    progress(f"reading {netlist} for level {arguments.level}")
    modules, spare_cells = read_netlist(netlist, prefix)
    if not modules:
        fail(f"{netlist} holds no module")
    top = arguments.top
    if top is None:
        used = {cell for instances in modules.values() for cell in instances}
        roots = [module for module in modules if module not in used]
        if len(roots) != 1:
            fail(f"give --top: the netlist has {len(roots)} top modules")
        top = roots[0]
    if top not in modules:
        fail(f"no module {top} in {netlist}")
    counts = flatten(modules, top)
    if not counts:
        fail(f"module {top} holds no instance")
    spares = flatten(modules, top, spare_cells) if prefix else Counter()
    if arguments.spares and not spares:
        fail(f"no instance under {top} is named {arguments.spares}*")
    if areas is not None:
        unsized = sorted(cell for cell in set(counts) | set(spares) if cell not in areas)
        if unsized:
            fail(f"no SIZE in the LEFs for {len(unsized)} cells: {', '.join(unsized[:5])}"
                 + (" and more" if len(unsized) > 5 else ""))

    offenders = Counter()

    # Count by class and Vt, and sum the area of each class
    def tally(cells):
        grid = defaultdict(Counter)
        area = Counter()
        for cell, number in cells.items():
            if cell in arguments.macro:
                cell_class, vt = "macro", "other"
            elif cell not in known:
                cell_class, vt = "other", "other"
                offenders[f"{cell} (not in the library)"] += number
            else:
                vt, cell_class, status = known[cell]
                if status != "approved":
                    offenders[cell] += number
            grid[cell_class][vt] += number
            if areas is not None:
                area[cell_class] += number * areas[cell]
        return grid, area

    def summed(grid):
        return Counter({vt: sum(grid[c][vt] for c in CLASSES) for vt in VTS})

    def row_text(label, row, area):
        text = f"{label:<17}" + "".join(f"{row[vt]:>8}" for vt in VTS) + f"{sum(row.values()):>9}"
        return text + (f"{area:>12.3f}" if areas is not None else "")

    grid, area = tally(counts)
    print(f"\nCells of {arguments.level} ({top}, {netlist.name})\n")
    print(f"{'class':<17}" + "".join(f"{vt:>8}" for vt in VTS) + f"{'total':>9}"
          + (f"{'area um2':>12}" if areas is not None else ""))
    for cell_class in CLASSES:
        print(row_text(cell_class, grid[cell_class], area[cell_class]))
    print(row_text("all", summed(grid), sum(area.values())))

    # SLVT share of standard cells, leaving out macros, unknown cells and physical cells
    def share_base(grid, cells):
        logic = sum(grid[c][vt] for c in CLASSES if c not in ("macro", "other") for vt in LIBRARY_FLAVOURS)
        logic -= sum(cells[cell] for cell in cells
                     if cell in known and PHYSICAL.match(CELL_SUFFIX.match(cell).group("stem")))
        slvt = sum(cells[cell] for cell in cells
                   if cell in known and known[cell][0] == "SLVT"
                   and not PHYSICAL.match(CELL_SUFFIX.match(cell).group("stem")))
        return logic, slvt

    # Give the spares a row of their own, then the total, and count them in the share with the rest
    spare_text = ""
    if prefix:
        spare_grid, spare_area = tally(spares)
        print(row_text(f"{prefix}*", summed(spare_grid), sum(spare_area.values())))
        spare_logic, _ = share_base(spare_grid, spares)
        for cell_class in CLASSES:
            grid[cell_class].update(spare_grid[cell_class])
        area.update(spare_area)
        counts.update(spares)
        print(row_text("all with spares", summed(grid), sum(area.values())))
        spare_text = f", {spare_logic} of them spares" if spares else ", no spares in the level"

    logic, slvt = share_base(grid, counts)
    share = 100.0 * slvt / logic if logic else 0.0
    print(f"\nSLVT share: {slvt} of {logic} standard cells{spare_text}, {share:.1f}% "
          f"(limit {arguments.slvt_limit:g}%)")

    failed = False
    if offenders:
        failed = True
        print(f"\nOutside the approved list: {sum(offenders.values())} instances")
        for cell, number in sorted(offenders.items()):
            print(f"  {number:>7}  {cell}")
    if share > arguments.slvt_limit:
        failed = True
        print(f"\nSLVT share {share:.1f}% is over {arguments.slvt_limit:g}%")
    if arguments.no_spares and spares:
        failed = True
        print(f"\n{sum(spares.values())} instances named {prefix}* in a level without spares")
    print(f"\nCELL LIST {'FAIL' if failed else 'PASS'} {arguments.level}")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(prog="cell_list.py")
    commands = parser.add_subparsers(dest="command")

    derive_parser = commands.add_parser("derive", help="write the approved list (default)")
    derive_parser.add_argument("--lib-dir")
    derive_parser.add_argument("--lef-dir")
    derive_parser.add_argument("--out", default="build/cells")

    report_parser = commands.add_parser("report", help="check a final netlist")
    report_parser.add_argument("netlist")
    report_parser.add_argument("--level", required=True)
    report_parser.add_argument("--top")
    report_parser.add_argument("--macro", action="append", default=[],
                               help="a macro or hardened block allowed in the netlist")
    report_parser.add_argument("--cells", default="build/cells/cells.tsv")
    report_parser.add_argument("--slvt-limit", type=float, default=28.0)
    spare_options = report_parser.add_mutually_exclusive_group()
    spare_options.add_argument("--spares", metavar="PREFIX",
                               help="count the instances whose name begins with PREFIX apart; the level must hold some")
    spare_options.add_argument("--no-spares", metavar="PREFIX",
                               help="give the spare row as well in a level that must hold no instance named PREFIX*")
    report_parser.add_argument("--lef", nargs="+", default=[],
                               help="cell and macro LEFs, for the area of each row")

    words = sys.argv[1:]
    if not words or words[0] not in ("derive", "report", "-h", "--help"):
        words = ["derive"] + words
    arguments = parser.parse_args(words)
    if arguments.command == "report":
        return report(arguments)
    return derive(arguments)


if __name__ == "__main__":
    sys.exit(main())
