#!/usr/bin/env python3
# Hand-off read-back: the set against its manifest, and the figures against sign-off and flat timing

import argparse
import hashlib
import json
import re
import sys
import tomllib
from pathlib import Path

LEVELS = ("kse_partition", "assens_kse")
MODES = ("func", "shift")
CORNERS = ("SS", "FF")

ROOT = Path(__file__).resolve().parent.parent

# Sign-off's figures must be met to this, in ps
SIGNOFF_TOLERANCE = 2.0

# A period must equal its level's to this, in ps; the timer writes four decimals
PERIOD_TOLERANCE = 0.005

# The top on the partitions' views against flat timing, in ps
# Both sides read the same extraction in the same timer, so the gap is the views' own. They leave out the
# partition registers' clock arrivals, which move the flat design's port reference, and lose 4 to 6 ps of
# hold inside a block.
FLAT_MARGIN = {"setup": 12.0, "hold": 21.0}

PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?([\w$]+)\s*;", re.MULTILINE)
DELAY = re.compile(r"^set_(input|output)_delay (.*)\[get_ports \{([^}]+)\}\]\s*$", re.MULTILINE)
SIDE = re.compile(r" -(min|max)\b")
CLOCK = re.compile(r"^create_clock .*\[get_ports \{([^}]+)\}\]", re.MULTILINE)
PERIOD = re.compile(r"^create_clock .*-period ([\d.]+) .*\[get_ports \{([^}]+)\}\]", re.MULTILINE)
BOUND = re.compile(r"^set_max_delay (?=.*-from \[get_clocks \{(\w+)\}\])(?=.*-to \[get_clocks \{(\w+)\}\] ([\d.]+)$)",
                   re.MULTILINE)
ROW = re.compile(r"^\s+\* - ``([^`]+)``$")
DIGEST = re.compile(r"^\s+- ``([0-9a-f]{64})``$")


def progress(text):
    print(f"handoff check: {text}", flush=True)


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


# Clock periods of each level in ps, by port, from the design description that its configuration names
# The first clock of a design description is its core clock.
def level_periods(configs):
    levels = {}
    for config in configs:
        path = config if config.is_absolute() else ROOT / config
        if not path.is_file():
            raise SystemExit(f"handoff check: FAIL: configuration {config} not found")
        design_name = tomllib.loads(path.read_text()).get("design")
        if not design_name:
            raise SystemExit(f"handoff check: FAIL: {config} names no design description")
        design_path = ROOT / design_name
        if not design_path.is_file():
            raise SystemExit(f"handoff check: FAIL: {design_path}, the design description of {config}, not found")
        design = json.loads(design_path.read_text())
        clocks = {clock["port"]: clock["period_ns"] * 1000.0 for clock in design.get("clocks", [])}
        if not clocks:
            raise SystemExit(f"handoff check: FAIL: {design_path} lists no clocks")
        levels[design["top"]] = {"clocks": clocks, "core": design["clocks"][0]["port"], "source": design_name}
    missing = [level for level in LEVELS if level not in levels]
    if missing:
        raise SystemExit(f"handoff check: FAIL: no configuration names a design of {', '.join(missing)}")
    for level in LEVELS:
        figures = ", ".join(f"{port} {period:.2f} ps" for port, period in levels[level]["clocks"].items())
        progress(f"{level} clocks from {levels[level]['source']}: {figures}")
    return levels


# Periods of an SDC against its level's: every clock in the functional mode, and in every mode the bound between
# two clocks, which the constraints set to one core period
def period_faults(path, text, mode, level):
    faults = []
    written = {}
    for period, ports in PERIOD.findall(text):
        for port in ports.split():
            written[port] = float(period)
    bounds = BOUND.findall(re.sub(r"\\\n\s*", " ", text))
    core_port = level["core"]
    core = level["clocks"][core_port]
    if mode == "func":
        for port, period in level["clocks"].items():
            if port not in written:
                faults.append(f"{path} creates no clock on {port}")
            elif abs(written[port] - period) > PERIOD_TOLERANCE:
                faults.append(f"{path}: clock on {port} is {written[port]:.2f} ps, the level's is {period:.2f} ps")
        faults.extend(f"{path}: clock on {port} is not in the level's design description"
                      for port in sorted(set(written) - set(level["clocks"])))
    elif len(level["clocks"]) > 1 and not bounds:
        faults.append(f"{path} bounds no path between two clocks, so its period is not known")
    for source, target, value in bounds:
        if source != target and abs(float(value) - core) > PERIOD_TOLERANCE:
            faults.append(f"{path}: bound from {source} to {target} is {float(value):.2f} ps, "
                          f"one core period ({core_port}) is {core:.2f} ps")
    shown = ", ".join(f"{port} {period:.2f} ps" for port, period in sorted(written.items()))
    progress(f"{path}: clocks {shown or 'none'}, {len(bounds)} bounds between clocks, {len(faults)} period faults")
    return faults


# Ports of a level's netlist that lack a min or a max delay in its constraints
def missing_budgets(netlist, sdc):
    ports = {}
    for direction, high, low, name in PORT.findall(netlist):
        if high:
            for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                ports[f"{name}[{bit}]"] = direction
        else:
            ports[name] = direction
    clocks = {name for found in CLOCK.findall(sdc) for name in found.split()}
    given = set()
    for direction, options, names in DELAY.findall(sdc):
        for side in SIDE.findall(options) or ("min", "max"):
            given.update((direction, side, port) for port in names.split())
    return [f"{port} has no {direction} delay -{side}" for port, direction in sorted(ports.items())
            if port not in clocks for side in ("min", "max") if (direction, side, port) not in given]


# Every file of the manifest is there with its digest, and no SDC sources another file or leaves a port out
def files(arguments):
    root = arguments.handoff_dir
    levels = level_periods(arguments.config)
    manifest = root / "MANIFEST.rst"
    if not manifest.is_file():
        progress(f"FAIL: {manifest} not found")
        return 1
    listed = {}
    name = None
    for line in manifest.read_text().splitlines():
        row = ROW.match(line)
        if row:
            name = row.group(1)
            continue
        found = DIGEST.match(line)
        if found and name:
            listed[name] = found.group(1)
            name = None
    if not listed:
        progress(f"FAIL: {manifest} lists no files")
        return 1

    failures = []
    for name, value in listed.items():
        path = root / name
        if not path.is_file():
            failures.append(f"{path} not found")
        elif digest(path) != value:
            failures.append(f"{path} differs from its digest in the manifest")
    for level in LEVELS:
        for mode in MODES:
            path = root / level / f"{level}.{mode}.sdc"
            if f"{level}/{level}.{mode}.sdc" not in listed:
                failures.append(f"{path} is not in the manifest")
            if not path.is_file():
                continue
            text = path.read_text()
            if re.search(r"^\s*source\b", text, re.MULTILINE):
                failures.append(f"{path} sources another file")
            failures.extend(period_faults(path, text, mode, levels[level]))
            netlist = root / level / f"{level}.v"
            if not netlist.is_file():
                continue
            gaps = missing_budgets(netlist.read_text(), text)
            failures.extend(f"{path}: {gap}" for gap in gaps[:10])
            progress(f"{path}: {len(gaps)} port budgets missing")
    progress(f"{len(listed)} files in the manifest, {len(failures)} faults")
    for failure in failures:
        progress(f"FAIL: {failure}")
    return 1 if failures else 0


def read_figures(path):
    figures = {}
    if path.is_file():
        for line in path.read_text().splitlines():
            words = line.split()
            if len(words) == 2:
                try:
                    figures[words[0]] = float(words[1])
                except ValueError:
                    pass
    return figures


def text(value):
    return "-" if value is None else f"{value:+.2f}"


def count(value):
    return "-" if value is None else f"{value:,.0f}"


# The table of every session against sign-off, and the top's against flat timing
def compare(arguments):
    levels = level_periods(arguments.config)
    failures = []
    reports = {}
    for level in LEVELS:
        path = arguments.signoff_dir / level / "report.json"
        if not path.is_file():
            failures.append(f"{path} not found")
            reports[level] = {}
            continue
        reports[level] = json.loads(path.read_text()).get("figures", {})

    rows = []
    measured = {}
    internal = {}
    for level in LEVELS:
        for mode in MODES:
            for corner in CORNERS:
                session = f"{level}_{mode}_{corner}"
                figures = read_figures(arguments.out / f"{session}.figures")
                for side in ("setup", "hold"):
                    key = f"{side}_slack_{mode}_{corner}_ns"
                    signed = reports[level].get(key)
                    signed = None if signed is None else signed * 1000.0
                    read = figures.get(side)
                    measured[(level, mode, corner, side)] = read
                    if level == "kse_partition":
                        internal[(mode, corner, side)] = figures.get(f"{side}_internal")
                    gap = None if signed is None or read is None else read - signed
                    verdict = "ok"
                    if signed is None:
                        verdict = "FAIL"
                        failures.append(f"{level} report.json has no {key}")
                    elif read is None:
                        verdict = "FAIL"
                        failures.append(f"{session} gave no {side} slack")
                    elif abs(gap) > SIGNOFF_TOLERANCE:
                        verdict = "FAIL"
                        failures.append(f"{session} {side} {read:+.2f} ps, sign-off {signed:+.2f} ps")
                    elif read < 0:
                        verdict = "FAIL"
                        failures.append(f"{session} {side} {read:+.2f} ps")

                    # show what the session timed, which the session itself judges
                    registers = figures.get("registers")
                    endpoints = figures.get(f"{side}_endpoints")
                    unclocked = figures.get("unclocked")
                    if registers is None or endpoints is None or unclocked is None:
                        verdict = "FAIL"
                        failures.append(f"{session} gave no count of its registers and {side} endpoints")
                    elif unclocked or endpoints < registers:
                        verdict = "FAIL"
                    rows.append((level, mode, corner, side, text(signed), text(read), text(gap),
                                 count(registers), count(endpoints), count(unclocked), verdict))

    print()
    print(f"Worst slack in ps, read back from the hand-off set with the constraints as written, against sign-off"
          f" (within {SIGNOFF_TOLERANCE:g} ps), and the registers, timed endpoints and unclocked registers:")
    print()
    print("| Level | Mode | Corner | Check | Sign-off | Read back | Gap | Registers | Endpoints | Unclocked | Verdict |")
    print("|---|---|---|---|---|---|---|---|---|---|---|")
    for row in rows:
        print("| " + " | ".join(row) + " |")

    # The top on the partitions' views, with the partition alone, against flat timing
    print()
    print(f"Worst slack in ps of the top on the partitions' views and between the partition's registers alone,"
          f" against flat timing (within {FLAT_MARGIN['setup']:g} ps for setup and {FLAT_MARGIN['hold']:g} ps for hold):")
    print()
    print("| Mode | Corner | Check | Top on views | Partition, registers | Lower | Flat | Gap | Verdict |")
    print("|---|---|---|---|---|---|---|---|---|")
    for mode in MODES:
        for corner in CORNERS:
            flat = read_figures(arguments.flat_dir / f"{mode}_{corner}.figures")
            for side in ("setup", "hold"):
                top = measured.get(("assens_kse", mode, corner, side))
                alone = internal.get((mode, corner, side))
                flat_value = flat.get(f"{side}_wns")
                lower = None if top is None or alone is None else min(top, alone)
                gap = None if lower is None or flat_value is None else flat_value - lower
                verdict = "ok"
                if flat_value is None:
                    verdict = "FAIL"
                    failures.append(f"flat timing gave no {side} slack for {mode} at {corner}"
                                    f" ({arguments.flat_dir / f'{mode}_{corner}.figures'})")
                elif gap is None:
                    verdict = "FAIL"
                elif abs(gap) > FLAT_MARGIN[side]:
                    verdict = "FAIL"
                    failures.append(f"{mode} {corner} {side}: flat {flat_value:+.2f} ps, on views {lower:+.2f} ps")
                print(f"| {mode} | {corner} | {side} | {text(top)} | {text(alone)} | {text(lower)} |"
                      f" {text(flat_value)} | {text(gap)} | {verdict} |")

    # Each functional session's clocks as the timer read them, against the level's design description
    print()
    print(f"Clock periods in ps of each functional session as the timer read them, against the level's design"
          f" description (within {PERIOD_TOLERANCE:g} ps):")
    print()
    print("| Level | Corner | Port | Level's | Read back | Verdict |")
    print("|---|---|---|---|---|---|")
    for level in LEVELS:
        for corner in CORNERS:
            session = f"{level}_func_{corner}"
            figures = read_figures(arguments.out / f"{session}.figures")
            for port, period in levels[level]["clocks"].items():
                read = figures.get(f"period_{port}")
                verdict = "ok"
                if read is None:
                    verdict = "FAIL"
                    failures.append(f"{session} gave no period of the clock on {port}")
                elif abs(read - period) > PERIOD_TOLERANCE:
                    verdict = "FAIL"
                    failures.append(f"{session}: clock on {port} is {read:.2f} ps, the level's is {period:.2f} ps")
                shown = "-" if read is None else f"{read:.2f}"
                print(f"| {level} | {corner} | {port} | {period:.2f} | {shown} | {verdict} |")
    print()
    for failure in failures:
        progress(f"FAIL: {failure}")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(prog="handoff_check.py")
    commands = parser.add_subparsers(dest="command", required=True)
    files_parser = commands.add_parser("files")
    files_parser.add_argument("--handoff-dir", type=Path, required=True)
    files_parser.add_argument("--config", type=Path, nargs="+", required=True)
    compare_parser = commands.add_parser("compare")
    compare_parser.add_argument("--config", type=Path, nargs="+", required=True)
    compare_parser.add_argument("--out", type=Path, required=True)
    compare_parser.add_argument("--signoff-dir", type=Path, required=True)
    compare_parser.add_argument("--flat-dir", type=Path, required=True)
    arguments = parser.parse_args()
    return {"files": files, "compare": compare}[arguments.command](arguments)


if __name__ == "__main__":
    sys.exit(main())
