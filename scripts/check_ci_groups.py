#!/usr/bin/env python3
"""CI group check"""

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

RULE = re.compile(r"^([^\s#:][^:]*?)\s*:(?![:=])\s*(.*)$")
GROUP_LIST = re.compile(r"^CI_GROUPS :?= (.*)$")


def fail(text):
    print(f"CI GROUPS FAIL: {text}")
    sys.exit(1)


def read_database(root, make_arguments):
    """Rules of make's database: prerequisites, recipe and phony flag of every target, and CI_GROUPS."""
    environment = {key: value for key, value in os.environ.items() if key not in ("MAKEFLAGS", "MFLAGS", "MAKELEVEL")}
    command = [os.environ.get("MAKE", "make"), "--no-print-directory", "-qp", "__none__", *make_arguments]
    print(f"ci groups: reading the database of {' '.join(command)}")
    result = subprocess.run(command, cwd=root, env=environment, capture_output=True, text=True)
    stderr = result.stderr.strip().splitlines()
    unexpected = [line for line in stderr if "No rule to make target '__none__'" not in line]
    if result.returncode != 2 or unexpected or "\n# Finished Make data base" not in result.stdout:
        for line in (unexpected or stderr)[-5:]:
            print(f"  {line}")
        fail(f"cannot read make's database (exit {result.returncode})")

    groups = None
    rules = {}
    section = None
    target = None
    not_target = False
    for line in result.stdout.splitlines():
        if line.startswith("# ") and line[2:] in ("Variables", "Files", "Implicit Rules", "Directories", "VPATH Search Paths"):
            section = line[2:]
            target = None
            continue
        if section == "Variables":
            match = GROUP_LIST.match(line)
            if match:
                groups = match[1].split()
            continue
        if section != "Files":
            continue
        if line == "# Not a target:":
            not_target = True
            continue
        if line.startswith("\t"):
            if target:
                rules[target]["recipe"] = True
            continue
        if line.startswith("#  Phony target") and target:
            rules[target]["phony"] = True
            continue
        if not line or line.startswith("#"):
            if not line:
                target = None
            continue
        match = RULE.match(line)
        if not match:
            fail(f"unparsed line of the database: {line}")
        if not_target:
            not_target = False
            target = None
            continue
        target = match[1]
        prerequisites = match[2].split("|")[0].split()
        rule = rules.setdefault(target, {"prerequisites": [], "recipe": False, "phony": False})
        rule["prerequisites"] += [name for name in prerequisites if name not in rule["prerequisites"]]

    if groups is None:
        fail("make's database holds no CI_GROUPS")
    if "test" not in rules:
        fail("make's database holds no rule for test")
    for name in rules.get(".PHONY", {}).get("prerequisites", []):
        if name in rules:
            rules[name]["phony"] = True
    return groups, rules


def read_entry(root, entry, problems):
    """Group names and targets of the CI entry's table, read as text, since running an older entry would start CI."""
    path = root / entry
    if not path.is_file():
        fail(f"{entry} not found")
    text = path.read_text()
    table = re.search(r"^group_table=\(\n(.*?)^\)$", text, re.M | re.S)
    if not table:
        fail(f"{entry} holds no group_table")
    listed = {}
    for line in table[1].splitlines():
        row = re.match(r'^\s*"([^"]*)"\s*$', line)
        words = row[1].split() if row else []
        if len(words) < 4:
            problems.append(f"unparsed row of the table in {entry}: {line.strip()}")
            continue
        listed[words[0]] = words[3]
    if not listed:
        fail(f"the table in {entry} names no group")
    return listed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--root", default=".", help="folder of the Makefile")
    parser.add_argument("--entry", default=".ci/run", help="CI entry, whose group_table is read")
    parser.add_argument("make_arguments", nargs="*", help="more arguments for make, after --")
    arguments = parser.parse_args()
    root = Path(arguments.root)

    groups, rules = read_database(root, arguments.make_arguments)
    group_targets = {f"ci-{name}": name for name in groups}

    # Take aggregates apart: phony targets named *-ci without a recipe
    def is_aggregate(name):
        rule = rules.get(name)
        return bool(rule) and rule["phony"] and not rule["recipe"] and name.endswith("-ci")

    def leaves(name, via, seen):
        if name in seen:
            return {}
        seen.add(name)
        if name in group_targets or is_aggregate(name):
            found = {}
            for prerequisite in rules[name]["prerequisites"]:
                for leaf, path in leaves(prerequisite, via + [name], seen).items():
                    found.setdefault(leaf, path)
            return found
        return {name: via}

    # Every group of make test has its own rule
    problems = []
    for target, name in group_targets.items():
        if target not in rules:
            problems.append(f"group {name} has no rule {target}")
        elif target not in rules["test"]["prerequisites"]:
            problems.append(f"group {name} is not a prerequisite of make test")

    # Targets of make test, with the aggregate or group that names each
    required = {}
    seen = set()
    for prerequisite in rules["test"]["prerequisites"]:
        for leaf, path in leaves(prerequisite, ["test"], seen).items():
            required.setdefault(leaf, path)
    aggregates = sorted(name for name in rules if is_aggregate(name))
    for name in aggregates:
        if name not in seen:
            problems.append(f"aggregate {name} is not a prerequisite of make test")

    # Groups that hold each target, an aggregate in a group counting once
    holders = {}
    for target, name in group_targets.items():
        if target not in rules:
            continue
        for member in rules[target]["prerequisites"]:
            for leaf in leaves(member, [], set()):
                holders.setdefault(leaf, [])
                if name not in holders[leaf]:
                    holders[leaf].append(name)
    print(f"ci groups: {len(groups)} groups, {len(required)} targets of make test, aggregates {', '.join(aggregates)}")
    for leaf, path in sorted(required.items()):
        named = " > ".join(path[1:] or path)
        count = len(holders.get(leaf, []))
        if count == 0:
            problems.append(f"{leaf} (from {named}) is in no group")
        elif count > 1:
            problems.append(f"{leaf} (from {named}) is in {count} groups: {', '.join(holders[leaf])}")

    # The CI entry runs every group and nothing else
    listed = read_entry(root, arguments.entry, problems)
    print(f"ci groups: {arguments.entry} runs {len(listed)} groups")
    for name in groups:
        if name not in listed:
            problems.append(f"{arguments.entry} does not run group {name}")
        elif listed[name] != f"ci-{name}":
            problems.append(f"{arguments.entry} runs {listed[name]} for group {name}, not ci-{name}")
    for name in listed:
        if name not in groups:
            problems.append(f"{arguments.entry} runs {name}, which is not in CI_GROUPS")

    if problems:
        for problem in problems:
            print(f"ci groups: {problem}")
        fail(f"{len(problems)} problem{'s' if len(problems) > 1 else ''}")
    print(f"CI GROUPS PASS: each of the {len(required)} targets of make test is in exactly one of {len(groups)} groups, "
          f"and {arguments.entry} runs every group")


if __name__ == "__main__":
    main()
