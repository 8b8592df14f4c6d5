#!/usr/bin/env python3
# Grade first-pass tables

import argparse
import os
import re
import sys
from pathlib import Path

TITLES = {"kse_partition": "Partition", "assens_kse": "Top"}
FLAVOURS = ("R", "L", "SL")
BEGIN = ".. first-pass tables begin"
END = ".. first-pass tables end"
FIELDS = {"level": 3, "mix": 3, "class": 7, "worst": 10, "end": 5, "cell": 11, "slvt": 6, "start": 7}


def fail(text):
    print(f"first_pass: FAIL: {text}", flush=True)
    sys.exit(1)


def check_log(path, level):
    if not path.exists():
        fail(f"{path} not found")
    text = path.read_text(errors="replace")
    errors = [line for line in text.splitlines() if re.match(r"\[ERROR|Error", line)]
    # The tap cell has no timing, so its warning is the one expected.
    warnings = [line for line in text.splitlines() if re.match(r"\[WARNING|Warning", line)
                and not line.startswith("[WARNING ORD-2011] LEF master TAPCELL_ASAP7_75t_R ")]
    if errors or warnings:
        fail(f"{path}: " + "; ".join((errors + warnings)[:5]))
    if f"first_pass: {level} PASS" not in text:
        fail(f"{path} has no PASS line for {level}")


def read_level(path):
    if not path.exists():
        fail(f"{path} not found")
    level = {"figures": {}, "mix": {}, "classes": {}, "slvt": None}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        kind = fields[0]
        if FIELDS.get(kind) != len(fields):
            fail(f"{path} line {number} not parsed: {line}")
        if kind == "level":
            level["figures"][fields[1]] = fields[2]
        elif kind == "mix":
            level["mix"][fields[1]] = int(fields[2])
        elif kind == "class":
            _, name, title, group, count, failing, worst = fields
            level["classes"][name] = {"title": title, "kind": group, "endpoints": int(count),
                                      "failing": int(failing), "worst": float(worst), "ends": {}, "rows": {},
                                      "slvt": None, "starts": []}
        elif kind == "slvt" and fields[1] == "level":
            level["slvt"] = fields[2:]
        else:
            name = fields[1]
            if name not in level["classes"]:
                fail(f"{path} line {number} names class {name} before its class line")
            entry = level["classes"][name]
            if kind == "worst":
                entry["path"] = dict(zip(("endpoint", "start", "slack", "arrival", "required", "launch", "capture",
                                          "crpr"), fields[2:]))
            elif kind == "end":
                entry["ends"][fields[2]] = (fields[3], float(fields[4]))
            elif kind == "cell":
                entry["rows"].setdefault(fields[2], []).append(fields[4:])
            elif kind == "start":
                entry["starts"].append(fields[2:])
            else:
                entry["slvt"] = fields[2:]
    for key in ("wns", "tns", "endpoints", "failing", "period", "leakage_uw"):
        if key not in level["figures"]:
            fail(f"{path} gives no {key}")
    if not level["mix"] or not any(entry["kind"] == "named" for entry in level["classes"].values()):
        fail(f"{path} gives no cell mix or no class")
    for name, entry in level["classes"].items():
        if "path" not in entry or entry["path"]["endpoint"] not in entry["rows"]:
            fail(f"{path} gives no worst path of class {name}")
    return level


def signed(value):
    return f"{float(value):+.1f}"


def slack_or_word(value):
    return value if value in ("port", "none") else signed(value)


def mix_text(counts):
    total = sum(counts.get(tag, 0) for tag in FLAVOURS)
    if not total:
        return "none"
    return " / ".join(f"{counts.get(tag, 0):,} ({100 * counts.get(tag, 0) / total:.0f} %)" for tag in FLAVOURS)


def cell_counts(rows_by_end, ends):
    cells = {}
    for end in ends:
        for kind, instance, master, tag, *_ in rows_by_end[end]:
            if tag in FLAVOURS:
                cells[instance] = tag
    counts = {}
    for tag in cells.values():
        counts[tag] = counts.get(tag, 0) + 1
    return counts, cells


def delay_share(rows):
    delays = {}
    for kind, instance, master, tag, wire, delay, arrival in rows:
        if kind in ("start", "cell") and tag in FLAVOURS:
            delays[tag] = delays.get(tag, 0.0) + float(delay)
    total = sum(delays.values())
    return ", ".join(f"{tag} {delays[tag]:.0f} ps" for tag in FLAVOURS if tag in delays) + f" of {total:.0f} ps"


def slvt_text(figures, base_leakage):
    if not figures:
        return "none fail"
    count, worst, failing, leakage = figures
    rise = 100 * (float(leakage) - base_leakage) / base_leakage
    return f"{int(count):,} cells: {signed(worst)} ps, {failing} failing, leakage +{rise:.0f} %"


def simple_table(headers, rows):
    widths = [max(len(str(item)) for item in column) for column in zip(headers, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(item).ljust(width) for item, width in zip(headers, widths)).rstrip(), rule]
    lines += ["  ".join(str(item).ljust(width) for item, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule, ""]


def heading(text, mark):
    return [text, mark * len(text), ""]


def short_cell(master):
    return re.sub(r"_ASAP7_75t_(R|L|SL)$", "", master)


def path_rows_table(rows):
    table = []
    for kind, instance, master, tag, wire, delay, arrival in rows:
        role = {"start": "clock to output", "input": "port delay and clock", "cell": "cell", "end": "setup"}[kind]
        if kind == "end" and tag == "port":
            role = "output delay"
        table.append([f"``{instance}``", short_cell(master), tag, wire, delay, arrival, role])
    return simple_table(["Instance", "Cell", "Vt", "Wire (ps)", "Delay (ps)", "Arrival (ps)", "Delay is"], table)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--levels", nargs="+", required=True)
    parser.add_argument("--record", type=Path)
    arguments = parser.parse_args()

    document = []
    summary = []
    levels = {}
    for name in arguments.levels:
        check_log(arguments.out / f"{name}.log", name)
        levels[name] = read_level(arguments.out / f"{name}.tsv")

    # Whole levels
    rows = []
    for name, level in levels.items():
        figures = level["figures"]
        failing_counts = {}
        failing_cells = {}
        for entry in level["classes"].values():
            ends = [end for end, (start, slack) in entry["ends"].items() if slack < 0]
            failing_cells.update(cell_counts(entry["rows"], ends)[1])
        for tag in failing_cells.values():
            failing_counts[tag] = failing_counts.get(tag, 0) + 1
        base_leakage = float(figures["leakage_uw"])
        layout = os.path.relpath(Path(figures["netlist"]).parent)
        rows.append([TITLES.get(name, name), f"``{layout}``", signed(figures["wns"]),
                     figures["tns"], f"{figures['failing']} of {int(figures['endpoints']):,}",
                     mix_text(level["mix"]), mix_text(failing_counts), slvt_text(level["slvt"], base_leakage)])
        summary.append(f"{name}: worst {signed(figures['wns'])} ps, total negative {figures['tns']} ps, "
                       f"{figures['failing']} of {figures['endpoints']} endpoints failing at {figures['period']} ps; "
                       f"cells R / L / SL {mix_text(level['mix'])}; on failing paths {mix_text(failing_counts)}; "
                       f"failing-path cells at SLVT: {slvt_text(level['slvt'], base_leakage)}")
    document += heading("Levels", "-")
    document += simple_table(["Level", "Layout", "Worst (ps)", "TNS (ps)", "Failing endpoints",
                              "All cells R / L / SL", "Cells on failing paths R / L / SL",
                              "Failing-path cells at SLVT"], rows)

    # Classes of each level
    for name, level in levels.items():
        base_leakage = float(level["figures"]["leakage_uw"])
        title = TITLES.get(name, name)
        for kind, label in (("named", "classes"), ("other", "other failing paths")):
            entries = {key: entry for key, entry in level["classes"].items() if entry["kind"] == kind}
            if not entries:
                continue
            rows = []
            for key, entry in entries.items():
                worst_rows = entry["rows"][entry["path"]["endpoint"]]
                worst_counts = cell_counts(entry["rows"], [entry["path"]["endpoint"]])[0]
                ends = [end for end, (start, slack) in entry["ends"].items() if slack < 0]
                class_counts = cell_counts(entry["rows"], ends)[0]
                rows.append([entry["title"], signed(entry["worst"]), f"{entry['failing']} of {entry['endpoints']:,}",
                             mix_text(worst_counts), mix_text(class_counts) if ends else "none fail",
                             slvt_text(entry["slvt"], base_leakage)])
                summary.append(f"{name} {key}: {entry['title']}: worst {signed(entry['worst'])} ps, "
                               f"{entry['failing']} of {entry['endpoints']} failing; worst path "
                               f"{mix_text(worst_counts)} ({delay_share(worst_rows)}); failing-path cells "
                               f"{mix_text(class_counts) if ends else 'none'}; at SLVT {slvt_text(entry['slvt'], base_leakage)}")
            document += heading(f"{title} {label}", "-")
            document += simple_table(["Class" if kind == "named" else "Start to end", "Worst (ps)",
                                      "Failing endpoints", "Worst path R / L / SL", "Failing-path cells R / L / SL",
                                      "Failing-path cells at SLVT"], rows)

            # Failing paths by start group
            rows = [[entry["title"], f"``{group}``", signed(worst), count, slack_or_word(inputs),
                     slack_or_word(scan_inputs)]
                    for entry in entries.values() for group, worst, count, inputs, scan_inputs in entry["starts"]]
            if rows:
                document += ["The failing paths of the table above by start group. The last two columns give the "
                             "worst setup slack into the group's own registers, at their data and their scan "
                             "inputs, which bounds how much earlier their clock may come.", ""]
                document += simple_table(["Class" if kind == "named" else "Start to end", "Start group", "Worst (ps)",
                                          "Failing endpoints", "Into data (ps)", "Into scan (ps)"], rows)

            # Worst path of each class
            for key, entry in entries.items():
                path = entry["path"]
                worst_rows = entry["rows"][path["endpoint"]]
                if path["launch"] == "port":
                    clocks = f"launched from a port, captured on a clock arrival of {path['capture']} ps"
                else:
                    skew = float(path["capture"]) + float(path["crpr"]) - float(path["launch"])
                    clocks = (f"launched on a clock arrival of {path['launch']} ps and captured on one of "
                              f"{path['capture']} ps with {path['crpr']} ps of common path given back, so the capture "
                              f"edge comes {abs(skew):.1f} ps {'late' if skew >= 0 else 'early'}")
                text = (f"``{path['start']}`` to ``{path['endpoint']}``, {signed(path['slack'])} ps, {clocks}. "
                        f"Cell delay by flavour: {delay_share(worst_rows)}.")
                if kind == "named":
                    document += heading(f"Worst path: {entry['title']}", "~")
                    document += [text, ""] + path_rows_table(worst_rows)
                else:
                    chain = ", ".join(f"{short_cell(master)} {tag} {delay}"
                                      for row_kind, instance, master, tag, wire, delay, arrival in worst_rows
                                      if row_kind in ("start", "cell"))
                    document += [f"**{entry['title']}**: {text} Cells and delays (ps): {chain}.", ""]

    tables = "\n".join(document).rstrip() + "\n"
    arguments.out.mkdir(parents=True, exist_ok=True)
    (arguments.out / "tables.rst").write_text(tables)
    (arguments.out / "summary.txt").write_text("\n".join(summary) + "\n")
    print("\n".join(summary))
    print(f"first_pass: tables in {arguments.out / 'tables.rst'}")

    # Put the tables into the record
    if arguments.record:
        if not arguments.record.exists():
            fail(f"{arguments.record} not found")
        text = arguments.record.read_text()
        if text.count(BEGIN) != 1 or text.count(END) != 1 or text.index(BEGIN) > text.index(END):
            fail(f"{arguments.record} does not hold one '{BEGIN}' line before one '{END}' line")
        head, rest = text.split(BEGIN, 1)
        _, tail = rest.split(END, 1)
        arguments.record.write_text(f"{head}{BEGIN}\n\n{tables}\n{END}{tail}")
        print(f"first_pass: tables written into {arguments.record}")
    print("first_pass: PASS")


if __name__ == "__main__":
    main()
