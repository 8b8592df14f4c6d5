#!/usr/bin/env python3
"""Partition power by group"""

import argparse
import json
import math
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
LOADS = "loads"
PHYSICAL = "physical"
REST = "rest"
INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?=,\s*\.|$)", re.S)
SWITCH = re.compile(r"key switch \d+ started its result (\d+) cycles after the one before")
CASE = re.compile(r"case (\w+) in slot \d+: n (\d+), l (\d+), K (\d+), (\d+) groups")


def fail(text):
    print(f"POWER GROUPS FAIL: {text}")
    sys.exit(1)


def need(path):
    path = Path(path)
    if not path.is_file():
        fail(f"{path} is missing")
    return path


def read_map(path):
    """Group titles in order, and rules of (group, pattern), first match wins."""
    titles = {}
    rules = []
    for number, line in enumerate(need(path).read_text().splitlines(), 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.split(None, 2)
        if words[0] == "group" and len(words) == 3:
            titles[words[1]] = words[2]
        elif words[0] == "rule" and len(words) == 3:
            try:
                rules.append((words[1], re.compile(words[2])))
            except re.error as error:
                fail(f"{path}:{number}: bad pattern: {error}")
        else:
            fail(f"{path}:{number}: unparsed line: {line}")
    for group, _ in rules:
        if group not in titles and group not in (LOADS, PHYSICAL):
            fail(f"{path}: rule for group {group}, which no group line names")
    if REST not in titles:
        fail(f"{path}: no group {REST}")
    return titles, rules


def read_instances(path):
    """Rows of sign-off's instances.tsv as name -> (cell, internal, switching, leakage, total), in watts."""
    text = need(path).read_text()
    if not text.endswith("\n"):
        fail(f"{path} ends inside a line, so it was cut short")
    lines = text.splitlines()
    if not lines or lines[0].split("\t") != HEADER:
        fail(f"{path}: the header is not {' '.join(HEADER)}")
    rows = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(HEADER):
            fail(f"{path}:{number}: {len(fields)} columns, not {len(HEADER)}: {line[:100]}")
        try:
            values = [float(field) for field in fields[2:]]
        except ValueError:
            fail(f"{path}:{number}: unparsed number: {line[:100]}")
        if any(not math.isfinite(value) or value < 0 for value in values):
            fail(f"{path}:{number}: a figure is negative or not finite: {line[:100]}")
        if abs(sum(values[:3]) - values[3]) > 1e-9 + 1e-6 * values[3]:
            fail(f"{path}:{number}: internal, switching and leakage do not add to the total: {line[:100]}")
        if fields[0] in rows:
            fail(f"{path}:{number}: {fields[0]} stands twice")
        rows[fields[0]] = (fields[1], *values)
    if not rows:
        fail(f"{path} holds no instance")
    return rows


def read_directions(lefs):
    """Output pins of every LEF macro."""
    outputs = {}
    for lef in lefs:
        macro = pin = None
        for line in need(lef).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro, pin = words[1], None
                outputs[macro] = set()
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin and words[1] == "OUTPUT":
                outputs[macro].add(pin)
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return outputs


def split_nets(text):
    """Net names of one pin's connection, bit by bit; constants give None."""
    text = text.strip()
    if text.startswith("{"):
        if not text.endswith("}"):
            fail(f"unparsed concatenation: {text[:100]}")
        text = text[1:-1]
    nets = []
    for part in text.split(","):
        part = part.strip()
        if not part:
            continue
        if re.fullmatch(r"\d*'[bh][0-9a-fA-FxzXZ]+", part):
            nets.append(None)
        else:
            nets.append(part.lstrip("\\").strip())
    return nets


def read_netlist(path, outputs):
    """Instances (name -> cell), each net's loads (instance or output port), and each instance's output nets."""
    text = need(path).read_text()
    header = re.search(r"^module\s+\w+\s*\((.*?)\);(.*?)^endmodule", text, re.M | re.S)
    if not header:
        fail(f"{path}: no module")
    body = header[2]
    ports_out = set()
    cells = {}
    loads = defaultdict(list)
    driven = defaultdict(list)
    for statement in body.split(";"):
        statement = " ".join(statement.split())
        if not statement:
            continue
        kind = statement.split()[0]
        if kind in ("input", "wire", "inout"):
            continue
        if kind == "output":
            match = re.fullmatch(r"output\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)", statement)
            if not match:
                fail(f"{path}: unparsed port: {statement[:100]}")
            if match[1] is None:
                ports_out.add(match[3])
            else:
                low, high = sorted((int(match[1]), int(match[2])))
                ports_out.update(f"{match[3]}[{bit}]" for bit in range(low, high + 1))
            continue
        if kind == "assign":
            fail(f"{path}: assign statements are not read: {statement[:100]}")
        match = INSTANCE.match(statement)
        if not match:
            fail(f"{path}: unparsed statement: {statement[:100]}")
        cell, name, pins = match[1], match[2].lstrip("\\"), match[3]
        if cell not in outputs:
            fail(f"{path}: cell {cell} of {name} is in no LEF")
        cells[name] = cell
        for pin, connection in PIN.findall(pins):
            for net in split_nets(connection):
                if net is None:
                    continue
                if pin in outputs[cell]:
                    driven[name].append(net)
                else:
                    loads[net].append(name)
    for port in ports_out:
        loads[port].append(None)
    return cells, loads, driven


def assign(rows, rules, cells, loads, driven):
    """Split each instance's power over the groups; the loads rule splits it over the groups of what it drives."""
    named = {}
    unplaced = []
    for name in rows:
        group = next((group for group, pattern in rules if pattern.fullmatch(name)), None)
        if group is None:
            unplaced.append(name)
        named[name] = group
    if unplaced:
        fail(f"{len(unplaced)} instances match no rule, first {unplaced[0]}")

    missing = [name for name, group in named.items() if group != PHYSICAL and name not in cells]
    if missing:
        fail(f"{len(missing)} instances of the table are not in the netlist, first {missing[0]}")
    extra = [name for name in cells if name not in rows]
    if extra:
        fail(f"{len(extra)} instances of the netlist are not in the table, first {extra[0]}")
    drawing = [name for name, group in named.items() if group == PHYSICAL and rows[name][4] > 0]
    if drawing:
        fail(f"{len(drawing)} physical cells draw power, first {drawing[0]}")

    shares = {}
    open_now = set()
    dangling = []

    def share(name):
        if name is None:
            return {REST: 1.0}
        group = named.get(name)
        if group is None:
            fail(f"a load {name} is in no row of the table")
        if group != LOADS:
            return {group: 1.0}
        if name in shares:
            return shares[name]
        open_now.add(name)
        total = defaultdict(float)
        count = 0
        for net in driven.get(name, []):
            for load in loads.get(net, []):
                if load in open_now:
                    fail(f"{load} drives itself through cells that the loads rule places, so a register is among them")
                for key, part in share(load).items():
                    total[key] += part
                count += 1
        open_now.discard(name)
        if count == 0:
            dangling.append(name)
            result = {REST: 1.0}
        else:
            result = {key: part / count for key, part in total.items()}
        shares[name] = result
        return result

    sys.setrecursionlimit(max(sys.getrecursionlimit(), 20 * len(rows) + 1000))
    power = defaultdict(float)
    by_loads = 0.0
    for name, (cell, internal, switching, leakage, total) in rows.items():
        if named[name] == PHYSICAL:
            continue
        if named[name] == LOADS:
            by_loads += total
        for key, part in share(name).items():
            power[key] += part * total
    return named, power, by_loads, dangling


def read_limits(path):
    """power.macro_mw of a sign-off configuration, following its include."""
    path = need(path)
    try:
        data = tomllib.loads(path.read_text())
    except tomllib.TOMLDecodeError as error:
        fail(f"{path}: {error}")
    macro_mw = dict(data.get("power", {}).get("macro_mw", {}))
    if "include" in data:
        included = read_limits(Path(data["include"]))
        macro_mw = {**included, **macro_mw}
    return macro_mw


def read_report(folder):
    """Power, clock period and the power check's state from sign-off's report.json."""
    path = need(folder / "report.json")
    try:
        report = json.loads(path.read_text())
        figures = report["figures"]
        check = report["checks"]["power"]["status"]
        return figures["power_mw"], figures["period_clk_ns"], figures["workload_ns"], check
    except (json.JSONDecodeError, KeyError, TypeError) as error:
        fail(f"{path}: no power figures ({error})")


def read_workload(folder):
    """Case line and cycles a key switch from the activity run's log."""
    text = need(folder / "activity" / "run.log").read_text()
    case = CASE.search(text)
    cycles = {int(value) for value in SWITCH.findall(text)}
    if not case or len(cycles) != 1:
        fail(f"{folder / 'activity' / 'run.log'}: no case line, or not exactly one key-switch length")
    return case, cycles.pop()


def analyse(label, tsv, config, titles, rules, outputs):
    tsv = Path(tsv)
    folder = tsv.parent.parent
    print(f"power groups: {label}: reading {tsv}")
    rows = read_instances(tsv)
    cells, loads, driven = read_netlist(folder / "layout" / "final.v", outputs)
    named, power, by_loads, dangling = assign(rows, rules, cells, loads, driven)

    # Add sign-off's fixed macro power to the group of each macro
    fixed = 0.0
    for cell, value in read_limits(config).items():
        macros = [name for name, row in rows.items() if row[0] == cell]
        if not macros:
            fail(f"{config} adds {value} mW to {cell}, which {tsv} lacks")
        for name in macros:
            power[named[name]] += value / 1000
            fixed += value / 1000

    report_mw, period_ns, workload_ns, check = read_report(folder)
    if check != "pass":
        fail(f"{folder}/report.json: the power check is '{check}', not pass")
    total_mw = sum(power.values()) * 1000
    if abs(total_mw - report_mw) > 0.001 * report_mw:
        fail(f"{label}: the groups add to {total_mw:.3f} mW, sign-off reports {report_mw:.3f} mW")
    case, cycles = read_workload(folder)
    switch_ns = cycles * period_ns
    print(f"power groups: {label}: case {case[1]}, n {case[2]}, l {case[3]}, K {case[4]}, {case[5]} groups, "
          f"{cycles} cycles ({switch_ns / 1000:.2f} us) a key switch, {workload_ns / 1000:.1f} us simulated")
    print(f"power groups: {label}: {total_mw:.2f} mW, sign-off {report_mw:.2f} mW, "
          f"{fixed * 1000:.2f} mW of it fixed macro power, {by_loads * 1000:.2f} mW placed by loads, "
          f"{len(dangling)} cells drive nothing")
    return {key: value * 1000 for key, value in power.items()}, total_mw, switch_ns


def main():
    parser = argparse.ArgumentParser(description="Power of a partition by group, from sign-off's instances.tsv")
    parser.add_argument("--map", required=True, help="group titles and rules on instance names")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files of every cell and macro")
    parser.add_argument("--run", nargs=3, action="append", required=True, metavar=("LABEL", "TSV", "CONFIG"),
                        help="a run's power/instances.tsv and the sign-off configuration that names its macro_mw")
    args = parser.parse_args()

    titles, rules = read_map(args.map)
    outputs = read_directions(args.lef)
    results = [(label, *analyse(label, tsv, config, titles, rules, outputs)) for label, tsv, config in args.run]

    print()
    head = f"{'group':24}"
    for label, *_ in results:
        head += f" {label + ' mW':>14} {'%':>6} {'nJ/switch':>10}"
    print(head)
    for key, title in titles.items():
        line = f"{title:24}"
        for label, power, total, switch_ns in results:
            value = power.get(key, 0.0)
            line += f" {value:14.3f} {100 * value / total:6.1f} {value * switch_ns / 1000:10.1f}"
        print(line)
    leftover = {key for _, power, _, _ in results for key in power} - set(titles)
    if leftover:
        fail(f"power in groups with no title: {sorted(leftover)}")
    line = f"{'total':24}"
    for label, power, total, switch_ns in results:
        line += f" {total:14.3f} {100.0:6.1f} {total * switch_ns / 1000:10.1f}"
    print(line)
    print("POWER GROUPS PASS: " + ", ".join(f"{label} {total:.2f} mW" for label, _, total, _ in results))


if __name__ == "__main__":
    main()
