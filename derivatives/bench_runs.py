#!/usr/bin/env python3
"""Bench runs of a derivative's design description"""

import argparse
import json
import pathlib
import sys


def main():
    parser = argparse.ArgumentParser(description="Point every bench run of a design description at a case folder.")
    parser.add_argument("design", type=pathlib.Path, help="design description, rewritten in place")
    parser.add_argument("--case-root", required=True,
                        help="case folder, from the root of the tree that holds the description")
    parser.add_argument("--seconds", type=int, help="time of all the runs together, if not the description's")
    parser.add_argument("--case", action="append", default=[], metavar="FROM=TO",
                        help="give a run of case FROM the case TO instead, for a case the folder does not hold")
    arguments = parser.parse_args()

    root = arguments.case_root.rstrip("/")
    swaps = dict(pair.split("=", 1) for pair in arguments.case)
    tree = arguments.design.resolve().parent.parent
    if not (tree / root / "ecc_test.hex").is_file():
        sys.exit(f"bench runs: {tree / root} holds no cases")

    design = json.loads(arguments.design.read_text())
    bench = design["bench"]

    # Give every run the root once, and the folder as the bench's only data. A description that already
    # names this root is left as it is, so that the rule can run again on the same copy.
    runs = []
    for plusargs in bench["plusargs"]:
        words = [f"+case={swaps[word[6:]]}" if word.startswith("+case=") and word[6:] in swaps else word
                 for word in plusargs.split()]
        named = [word for word in words if word.startswith("+case_root=")]
        if any(word != f"+case_root={root}" for word in named):
            sys.exit(f"bench runs: {arguments.design} names another case root in '{plusargs}'")
        runs.append(" ".join(words if named else words + [f"+case_root={root}"]))
    bench["plusargs"] = runs
    bench["data"] = [root]
    if arguments.seconds is not None:
        bench["seconds"] = arguments.seconds

    arguments.design.write_text(json.dumps(design, indent=2) + "\n")
    print(f"bench runs: {len(runs)} runs of {arguments.design} take their cases from {root}, "
          f"{bench['seconds']} s in all")


if __name__ == "__main__":
    main()
