#!/usr/bin/env python3
# Hand-off manifest

import argparse
import csv
import hashlib
import json
import re
import subprocess
import sys
from pathlib import Path

LEVELS = ("kse_partition", "assens_kse")

# Macros whose kit views are typical only, by level, each named in the singular
TYPICAL_ONLY = {
    "kse_partition": ("fakeregfile_128x64", "the accumulator register file"),
    "assens_kse": ("fakeram7_2048x39", "the input-buffer SRAM"),
}

# Files of the set that sign-off read, by level: hand-off name and the name in sign-off's inputs
SIGNED_INPUTS = {
    "kse_partition": [("kse_partition/kse_partition.gds", "build/flow/kse_partition/final.gds")],
    "assens_kse": [("assens_kse/assens_kse.gds", "build/flow/assens_kse/final.gds"),
                   ("kse_partition/kse_partition.gds", "build/flow/kse_partition/final.gds"),
                   ("kse_partition/kse_partition.lef", "build/flow/kse_partition/kse_partition.lef")]
                  + [(f"kse_partition/kse_partition_{corner}.lib", f"build/flow/kse_partition/kse_partition_{corner}.lib")
                     for corner in ("SS", "TT", "FF")],
}

SPARE_LIST = "spares.csv"
SPARE_COLUMNS = ["name", "cell", "x_um", "y_um", "group", "status"]
SPARE_STATES = ("used", "free")
SPARE_INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+\\?(spare_[\w$]+)\s*\(", re.MULTILINE)

KINDS = {
    ".gds": "layout, macros without layout kept as empty cells",
    ".lef": "abstract",
    ".lib": "timing view",
    ".v": "final netlist, without fill",
    ".spef": "parasitics",
    ".sdc": "standalone constraints",
    ".toml": "bump sites",
    ".py": "cell-list script",
    ".tsv": "cell table of the approved list",
}


def progress(text):
    print(f"handoff manifest: {text}", flush=True)


def fail(text):
    print(f"handoff manifest: ERROR: {text}", file=sys.stderr, flush=True)
    sys.exit(1)


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def git(*words):
    result = subprocess.run(["git", *words], capture_output=True, text=True)
    if result.returncode:
        fail(f"git {' '.join(words)} failed: {result.stderr.strip()}")
    return result.stdout.strip()


def kind(path):
    if path.name == "chains.txt":
        return "scan chain list"
    if path.name == "final_cells.txt":
        return "cell report of the final netlist"
    if path.name == SPARE_LIST:
        return "spare cells: name, cell, lower left corner in um, group, used or free"
    if path.name in ("approved.txt", "dont_use.txt"):
        return "approved cell list" if path.name == "approved.txt" else "barred cell patterns"
    if path.suffix == ".sdc":
        return f"standalone constraints, {path.stem.split('.')[-1]} mode"
    if path.suffix in (".lib", ".spef"):
        return f"{KINDS[path.suffix]}, {path.stem.rsplit('_', 1)[-1]}"
    return KINDS.get(path.suffix, "file")


# Cells of a GDS that hold no shape and no instance
def empty_cells(path):
    try:
        import klayout.db as db
    except ImportError:
        fail("the klayout module is missing, so the GDS cannot be read")
    layout = db.Layout()
    layout.read(str(path))
    empty = []
    for cell in layout.each_cell():
        shapes = sum(cell.shapes(layer).size() for layer in layout.layer_indexes())
        if not shapes and cell.child_cells() == 0:
            empty.append(cell.name)
    return sorted(empty)


# A level's spare list, each spare an instance of its cell in the level's netlist and every spare of the netlist
# in the list
def read_spares(path, netlist):
    with open(path, newline="") as handle:
        rows = list(csv.reader(handle))
    if not rows or rows[0] != SPARE_COLUMNS:
        fail(f"{path} does not begin with the columns {','.join(SPARE_COLUMNS)}")
    if len(rows) == 1:
        fail(f"{path} lists no spare")
    spares = []
    for number, row in enumerate(rows[1:], 2):
        if len(row) != len(SPARE_COLUMNS) or row[5] not in SPARE_STATES or not row[0]:
            fail(f"{path} line {number} is not a spare with a state of {' or '.join(SPARE_STATES)}: {','.join(row)}")
        spares.append(dict(zip(SPARE_COLUMNS, row)))

    if not netlist.is_file():
        fail(f"{netlist} not found, so {path} cannot be checked against it")
    instances = {name: cell for cell, name in SPARE_INSTANCE.findall(netlist.read_text())}
    listed = {spare["name"]: spare["cell"] for spare in spares}
    faults = [f"{name} is not in {netlist.name}" for name in listed if name not in instances]
    faults += [f"{name} is a {instances[name]} in {netlist.name}, not a {cell}" for name, cell in listed.items()
               if name in instances and instances[name] != cell]
    faults += [f"{name} of {netlist.name} is not listed" for name in instances if name not in listed]
    if faults:
        fail(f"{path} disagrees with {netlist}: " + "; ".join(faults[:4])
             + (f" and {len(faults) - 4} more" if len(faults) > 4 else ""))
    return spares


# The kind of sign-off run and the checks that it left out, as its report gives them
def run_text(report):
    release = report.get("release")
    kind = {True: "release run", False: "not a release run"}.get(release, "release not stated")
    skipped = report.get("not_run")
    if skipped is None:
        return f"{kind}, checks not run not stated"
    if not skipped:
        return f"{kind}, every check run"
    return f"{kind}, not run: {', '.join(str(name) for name in skipped)}"


def table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return lines + [""]


def main():
    parser = argparse.ArgumentParser(prog="handoff_manifest.py")
    parser.add_argument("--handoff-dir", type=Path, required=True)
    parser.add_argument("--reports", nargs="+", required=True, help="LEVEL=REPORT, or REPORT named by its level")
    parser.add_argument("--signed", nargs="*", default=[],
                        help="FILE=PATH: the path under which sign-off read a file of the set, where it differs")
    arguments = parser.parse_args()
    root = arguments.handoff_dir
    out = root / "MANIFEST.rst"

    # Hash every file of the set, after reading its spare lists
    files = sorted(path for path in root.rglob("*") if path.is_file() and path != out)
    if not files:
        fail(f"{root} holds no files")
    spare_lists = {level: read_spares(root / level / SPARE_LIST, root / level / f"{level}.v") for level in LEVELS
                   if (root / level / SPARE_LIST).is_file()}
    for level, spares in spare_lists.items():
        progress(f"{level}/{SPARE_LIST}: {len(spares)} spares, "
                 f"{sum(spare['status'] == 'used' for spare in spares)} used")
    progress(f"hashing {len(files)} files under {root}")
    digests = {path.relative_to(root).as_posix(): digest(path) for path in files}

    # Read the commit and the sign-off reports
    commit = git("rev-parse", "HEAD")
    changes = git("status", "--porcelain", "--untracked-files=no")
    reports = {}
    for entry in arguments.reports:
        level, _, name = str(entry).rpartition("=")
        path = Path(name)
        if not path.is_file():
            fail(f"{path} not found")
        report = json.loads(path.read_text())
        level = level or report.get("name")
        if level not in LEVELS or "verdict" not in report:
            fail(f"{path} names no level of this design or has no verdict")
        reports[level] = (path, report, digest(path))
    missing = [level for level in LEVELS if level not in reports]
    if missing:
        fail(f"no sign-off report for {', '.join(missing)}")

    # Find the empty cells of each GDS
    empties = {}
    for level in LEVELS:
        gds = root / level / f"{level}.gds"
        if not gds.is_file():
            fail(f"{gds} not found")
        empties[level] = empty_cells(gds)
        progress(f"{gds}: empty cells {', '.join(empties[level]) or 'none'}")
        unexpected = [name for name in empties[level] if not name.startswith("fake")]
        if unexpected:
            fail(f"{gds} has empty cells that are no kit macro: {', '.join(unexpected)}")

    lines = ["Assens-KSE hand-off set", "=======================", ""]
    lines += ["This file is written by ``make handoff`` (``scripts/handoff_manifest.py``). Do not edit it.", ""]

    lines += ["Source", "------", ""]
    state = "clean" if not changes else "with uncommitted changes to tracked files"
    lines += [f"The set was built from commit ``{commit}``, tree {state}.", ""]
    if changes:
        lines += [".. code-block:: none", ""] + [f"   {line}" for line in changes.splitlines()] + [""]

    # Sign-off runs and whether they read these files
    lines += ["Sign-off", "--------", ""]
    rows = []
    moved = dict(entry.split("=", 1) for entry in arguments.signed)
    for level in LEVELS:
        path, report, report_digest = reports[level]
        signed = report.get("inputs", {})
        same = []
        for name, signed_name in SIGNED_INPUTS[level]:
            signed_name = moved.get(name, signed_name)
            if signed_name not in signed:
                same.append(f"``{name}`` not among its inputs")
            elif signed[signed_name] != digests.get(name):
                same.append(f"``{name}`` differs")
        rows.append([level, f"``{path}``", f"SIGNOFF {report['verdict']}", run_text(report), f"``{report_digest}``",
                     "; ".join(same) or "the same GDS" + (", abstract and timing views of the partition"
                                                          if level == "assens_kse" else "")])
    lines += table(["Level", "Report", "Verdict", "Run", "Report SHA-256", "Files that sign-off read"], rows)

    # Estimates behind the figures
    lines += ["Estimates", "---------", ""]
    for level in LEVELS:
        macro, role = TYPICAL_ONLY[level]
        netlist = root / level / f"{level}.v"
        if not netlist.is_file():
            fail(f"{netlist} not found")
        count = len(re.findall(rf"^\s*{macro}\s", netlist.read_text(), re.MULTILINE))
        if not count:
            fail(f"{netlist} holds no {macro}")
        subject = f"{role}s (``{macro}``) have" if count > 1 else f"{role} (``{macro}``) has"
        their, them = ("their", "them") if count > 1 else ("its", "it")
        figures = reports[level][1].get("figures", {})
        power = figures.get("macro_power_mw")
        power_text = f" Of the level's {figures['power_mw']:.1f} mW, {power:.1f} mW is the macros' power." \
            if power is not None and "power_mw" in figures else ""
        lines += [f"In ``{level}``, {subject} a typical Liberty view only, which serves at SS and FF "
                  f"too. Sign-off derates {their} cell delays by 10% (0.90 early, 1.10 late), so every slack through "
                  f"{them} and {their} power are estimates.{power_text}", ""]
    lines += ["The kit's SRAM and register-file macros have no layout. Each GDS keeps them as empty cells of their "
              "own name, for the macro's layout to be placed in:", ""]
    lines += [f"- ``{level}/{level}.gds``: {', '.join(f'``{name}``' for name in empties[level]) or 'none'}"
              for level in LEVELS]
    lines += [""]

    # Spare cells, where the set lists them
    if spare_lists:
        lines += ["Spare cells", "-----------", ""]
        lines += [f"Each ``{SPARE_LIST}`` lists the level's spare cells with their place. A used spare was taken by "
                  "an ECO and is wired into the logic. A free one has its inputs on its group's tie cells and its "
                  "outputs open.", ""]
        rows = []
        for level, spares in spare_lists.items():
            used = [spare["name"] for spare in spares if spare["status"] == "used"]
            rows.append([level, f"``{level}/{SPARE_LIST}``", str(len({spare['group'] for spare in spares})),
                         str(len(spares)), str(len(used)), str(len(spares) - len(used)),
                         ", ".join(f"``{name}``" for name in used) or "none"])
        lines += table(["Level", "List", "Groups", "Spares", "Used", "Free", "Used spares"], rows)

    # Files
    lines += ["Files", "-----", ""]
    rows = [[f"``{name}``", kind(Path(name)), f"{(root / name).stat().st_size:,}", f"``{value}``"]
            for name, value in digests.items()]
    lines += table(["File", "Contents", "Bytes", "SHA-256"], rows)

    out.write_text("\n".join(lines))
    progress(f"wrote {out}: {len(digests)} files, commit {commit[:12]}, tree {state}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
