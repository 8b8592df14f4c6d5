#!/usr/bin/env python3
"""ECO report check"""

import argparse
import re
import sys

ROW = re.compile(r"^(\w+)\s+(\w+)\s+(-?\d+\.\d)\s+(-?\d+\.\d)\s+(-?\d+\.\d)\s+(-?\d+\.\d)$")
LIMIT = re.compile(r"^(slew|capacitance|fanout)\s+(\d+)\s+(\d+)$")


def parse(text):
    """Result line, change counts, router count, slack rows and limit rows of the ECO's part of a report."""
    start = text.find("\neco: ")
    if start < 0:
        raise ValueError("no ECO section")
    report = {"result": None, "counts": {}, "router": None, "slack": [], "limits": {}}
    section = "head"
    for line in text[start + 1:].splitlines():
        line = line.rstrip()
        if not line:
            continue
        if line.startswith("eco: "):
            report["result"] = line[5:]
        elif match := re.match(r"^(cells \w+|nets rerouted): (\d+)", line):
            report["counts"][match.group(1)] = int(match.group(2))
        elif match := re.match(r"^router violations: (\d+|not run)$", line):
            report["router"] = match.group(1)
        elif line.startswith("mode "):
            section = "slack"
        elif line.startswith("limit "):
            section = "limits"
        elif section == "slack" and (match := ROW.match(line)):
            mode, corner, *values = match.groups()
            report["slack"].append((mode, corner, *map(float, values)))
        elif section == "limits" and (match := LIMIT.match(line)):
            report["limits"][match.group(1)] = (int(match.group(2)), int(match.group(3)))
        else:
            raise ValueError(f"unparsed line: {line}")
    if report["result"] is None or report["router"] is None:
        raise ValueError("no result or router line")
    if len(report["slack"]) < 4 or len(report["limits"]) != 3:
        raise ValueError(f"{len(report['slack'])} slack rows and {len(report['limits'])} limit rows")
    return report


def judge(report, expect_repair):
    """Faults of a report: open items after the ECO, and before it when a repair was expected."""
    faults = []
    open_before = [row for row in report["slack"] if min(row[2], row[4]) < 0]
    open_before += [name for name, (before, _) in report["limits"].items() if before]
    for mode, corner, _, setup, _, hold in report["slack"]:
        if min(setup, hold) < 0:
            faults.append(f"{mode} {corner} still open after the ECO: setup {setup}, hold {hold} ps")
    for name, (_, after) in report["limits"].items():
        if after:
            faults.append(f"{after} max {name} violations after the ECO")
    if report["router"] not in ("0", "not run"):
        faults.append(f"{report['router']} router violations")
    if expect_repair:
        if not open_before:
            faults.append("the damaged layout had nothing to repair")
        if report["router"] != "0":
            faults.append("the ECO routed nothing")
        if not report["counts"].get("nets rerouted"):
            faults.append("no net was rerouted")
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report")
    parser.add_argument("--expect-repair", action="store_true", help="the layout must have had violations")
    args = parser.parse_args()
    try:
        with open(args.report) as handle:
            report = parse(handle.read())
    except (OSError, ValueError) as error:
        print(f"eco_check: FAIL, {args.report}: {error}")
        return 1
    faults = judge(report, args.expect_repair)
    print(f"eco_check: {args.report}: {report['result']}, router violations {report['router']}, "
          + ", ".join(f"{key} {value}" for key, value in report["counts"].items()))
    for fault in faults:
        print(f"eco_check: {fault}")
    print("eco_check: FAIL" if faults else "eco_check: PASS")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
